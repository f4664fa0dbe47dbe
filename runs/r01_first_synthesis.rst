First synthesis and the engine count
====================================

The first synthesis of the whole block, with eight engines, gave 219,549
cells (37,719 registers, 35,345 um2 of cells) at the slow corner, on the RTL
of commit 6b8e4e4. The plan had estimated about 82,000 cells and 10,000 um2
for the block, so one engine came out near 26,000 cells against the plan's
9,000.

Most of an engine is the binarizer, which handles a whole group in each of
cycles 3 to 7 so that a group's first bin is coded by cycle 11 and two
context-coded bins can be paired in every cycle. Registers dominate: ASAP7's
flip-flops have an inverting output only, so every register is a flop and an
inverter. Clock-gating the binarizer's stage registers, holding a group's
levels in one register through two cycles and a narrower context format took
the binarizer from 14,900 to 11,256 cells. The packer's word queue went from
eight entries to two. Synthesis of commit 1ddbf18 then gave:

=======  ========  =========  ===========  =========================
ENGINES  cells     registers  cell area    clock estimate at synthesis
=======  ========  =========  ===========  =========================
8        183,345   34,437     31,220 um2   833 ps missed by 63 ps
5        115,547   22,203     19,985 um2   833 ps missed by 42 ps
=======  ========  =========  ===========  =========================

Each engine adds about 22,600 cells. Within the accepted range of 5 to 9, five
engines come nearest 82,000 cells, and at about 116,000 synthesized cells the
block is also at the size that a whole sign-off run fits on the machine. We
therefore build the block with ``ENGINES = 5``. The merger refuses a value
outside 5 to 9, so no smaller build was tried.

Five engines cannot sustain 16 bins a cycle. The workload measured 17.47 bins
a cycle with eight engines on the RTL of commit e655b89, which is about 2.2
bins a cycle for each engine, so five engines reach about 11. The goal
``bench_bins_per_cycle`` stays open in ``signoff/pending`` until the engine is
brought near the plan's 9,000 cells, which would let eight engines fit the
same size.

The 16 macros of a five-engine block take 4,213 um2 (15 register files and
the substream buffer), so the core must hold about 24,200 um2 at 63%, a core
near 38,400 um2, or 240 um by 160 um at 1.5:1, before scan and repair add
their share.
