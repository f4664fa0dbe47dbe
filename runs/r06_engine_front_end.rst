Engine front end at the coder's rate
====================================

The workload measured 11.57 bins a cycle on five engines against the goal of
16, and five engines were all that fit because one engine synthesized to
21,562 cells at SS against the plan's 9,000. This run looked for the cells,
rebuilt the binarizer at the coder's rate (commit 9c9b7e3), and measured it
at eight engines and at five. It is the first attempt at the engine's size.

Where the cells went
--------------------

Synthesis of commit 920b5b6 (five engines), the flow's
``1_synth_summary.rpt`` and its register record, one engine, each module as
one instance:

==========================  ======  =========
part                        cells   registers
==========================  ======  =========
beat queue                  1,123   551
group read                  1,105   458
template                    4,333   966
bin list                    1,028   0
scheduler                   2,186   414
bypass generator            1,862   245
coder with its low stage    4,871   555
packer                      2,855   583
three SRAM wrappers         1,053   207
control and clock gates     1,146   24
engine                      21,562  4,003
==========================  ======  =========

Half the engine was the binarizer (10,514 cells). Every group in flight was
held four times over: in the group read stage, in the template's input and
output registers and in the scheduler's group register, 2,083 register bits
between the queue and the coder, and the template worked out all 16
positions of a group at once. ASAP7's flops have an inverting output only, so
each register bit costs a flop and an inverter.

Change
------

The group now waits at the queue head while its neighbour words are read and
written, and then moves into one group register (549 register bits with the
right word and the coded flags). Two template units fill in the contexts of
two positions a cycle, and the walker and the bypass generator read the group
register. The plan's section "Binarizer at the coder's rate" describes it.

Two intermediate versions failed and were changed before the commit:

* With the template units inside the walker, the walker's position register
  fed the units, whose fields chose the next position. Synthesis at SS gave
  the loop 1,336 ps against 833 ps (``position[11]`` to ``position[10]``,
  slack -543 ps). The units now fill an 11-bit field register one cycle
  ahead of the walker.
* With that register, the walker could not start a group until the cycle
  after its move, which cost one cycle a group: the unit bench fell from
  3.733 to 3.599 bins a cycle on dense blocks and from 2.191 to 2.065 on
  sparse ones. The group register is now given up as soon as the walker is
  past pass 1 and the generator has selected its last codeword, so the next
  group moves in while the last bypass bins of the one before go out, and
  the ring counts bits for two groups again.

Results
-------

Every bench run passes at five engines on the RTL (sign-off's ``bench``,
16 of 16 items, and ``coverage``, 3 of 3). The binarizer unit bench checks
every bin against the model and the op count against the model's pairing
schedule, which is met exactly.

====================================  ==============  ==============
figure                                commit 920b5b6  commit 9c9b7e3
====================================  ==============  ==============
engine cells at SS                    21,562          19,701
engine registers                      4,003           2,962
block cells, eight engines            183,345 (r01)   167,359
block cells, five engines             116,118         106,342
unit bench, dense blocks              3.731           3.732
unit bench, sparse blocks             2.190           2.192
unit bench, patchy blocks             1.724           1.694
workload, five engines                11.57           11.43
workload, eight engines               17.47 (r01)     17.22
first op after presentation (unit)    6 cycles        5 cycles
placed setup WNS at SS, five engines  -4.7 (r02)      +1.8 ps
====================================  ==============  ==============

Bins a cycle are ``FIGURE`` lines of the bench. The eight-engine workload is
the case that ``tests/cases/generate.py`` writes with ``ENGINES = 8``, which
is byte for byte the eight-substream case of commit 330d4ca; it ran on a
copy of the repository with the RTL's default set to eight.

After the change the engine's parts are (eight-engine synthesis):

==========================  ======  =========
part                        cells   registers
==========================  ======  =========
beat queue                  1,138   551
group read and register     2,164   549
walker with the fill        2,419   248
bypass generator            2,310   245
binarizer top               721     0
coder with its low stage    5,041   555
packer                      2,693   583
three SRAM wrappers         1,059   207
control and clock gates     2,156   24
engine                      19,701  2,962
==========================  ======  =========

The registers fell by a quarter, but the cells only by 9%. The three
template units each select five neighbours out of 16 positions, which costs
about as much as the adders of all 16 positions did, and the one-hot selects
of the walker's fields stayed. Synthesis also puts part of the walker's logic
in the engine's own cells, which grew from 1,146 to 2,156.

Two more attempts
-----------------

Eight engines needed about 12,500 cells an engine at most. Two further
changes were tried on the attempt above, each measured by synthesis at six,
seven and eight engines and by the workload on six:

* The beat queue keeps one entry instead of two (commit 54f4bdc). With the
  group register behind it, an engine still holds two groups. The second
  entry and its 281-bit read select were about 1,600 cells an engine,
  because every group signal that the front end reads passed through that
  select. The workload on six engines fell from 13.43 to 13.24 bins a cycle.
* The SRAM wrappers' scan bypass reads the write data through a mux in
  test mode instead of holding it in a 64-bit register. That saves about
  172 cells a wrapper. It was not kept: it changes no engine count, and it
  changes how the scan capture observes the macros' write data, which the
  capture simulation and review finding DR7 rest on.

=========================================  =======  =======  =======
synthesized cells at SS                    6        7        8
=========================================  =======  =======  =======
front end at the coder's rate              124,902           167,359
and one queue entry                        116,117  137,445  156,184
and the bypass as a mux (not kept)         111,960  130,174  145,787
=========================================  =======  =======  =======

Decision
--------

None of the three brings eight engines within the 110,000 cells that one
sign-off level fits, and seven engines are 137,445 cells. The block is
therefore built with the largest count that fits, six engines and 19
macros, at 116,117 cells, the size of the five-engine block before. The
workload, written for six substreams, measures 13.24 bins a cycle, and the
goal ``bench_bins_per_cycle`` stays in ``signoff/pending`` with that figure.

No run measured the limit of 110,000 cells on this design. The release run
r08 seemed to confirm it when sign-off's RTL reader ran out of memory, but
the cause was the walker and bypass generator as they were then written.
Run r10 builds the block with eight engines and measures each sign-off
group's time and peak memory at that size.
The coder, packer, SRAM wrappers and control are about 10,900 cells of an
engine on their own, so the budget of about 13,500 cells an engine cannot be
reached without changing the coder and the packer, which this change kept.

Layout
------

Six engines stand in two rows of three, with the same macro rules as
before. The RTL is frozen again at commit 5cb62f4, and its die is 236.682 um
by 158.760 um (37,576 um2, plan). The first flow run on it closed the
routed ECO at +4.0 ps of setup at SS, but the final extraction after fill
read -0.2 ps, so the ECO's setup margin went from 5 to 10 ps. The second
run:

=============================  ==================
figure                         value
=============================  ==================
synthesized cells              116,117
cells after routing            133,831 with fill, 128,150 placed
utilization                    63.08% of 36,726 um2
SLVT                           23.17% of the cells
setup WNS at SS, ECO before    -57.5 ps (coder's range loop)
setup WNS at SS, final         +9.5 ps
hold WNS at FF, final          +9.3 ps
router violations              0
=============================  ==================

The floorplan, routing, target, scan shift and four-state checks pass on it.

Mutant survivors
----------------

On the RTL of this change the mutant check noted two survivors. Survivor 90
(control) holds ``g_first`` at 1 in engine 3's walker where it marks the
inferred significance flags, so a group that is not first takes the position
named by its ``last_scan`` field as inferred. The field is only read in a
first group, and every case sends 0 there, where positions 1 to 15 never
match and position 0 is handled apart. The random, extreme, dr4 and wavefront
runs of the bench now put a random value from 1 to 15 in that field of every
GROUP beat that is not first (commit cc6f288). The same runs fill bits 63:56
of each loaded context word with random bytes (commit 838c662), which the
block must also ignore and must send as 0 when the set is saved again.

We made the mutation by hand in engine 3 of a scratch copy of the RTL, for
positions 1 to 15 only as sign-off does. With the earlier bench the random
(seed 2), extreme and wavefront runs pass on that copy. With the new bench
random and extreme fail on the data words of ``tdest`` 3, and wavefront
passes because engine 3 codes no group in it. A hand mutation of all 16
positions is caught by the earlier bench as well, because every group that is
not first then infers its first position. Every bench run passes on the RTL.

Sign-off's ``design``, ``bench`` and ``mutants`` checks ran on the five-engine
RTL of commit 47950c4 with these two bench changes, with two cores::

  PASS  bench        16 of 16 items passed, 40 s
  PASS  mutants      2 of 2 items passed, 784 s
        note: survivor 8 (all): rtl/cabac_coder.sv:110: 'op_pair && !op_ctx1[0]' stuck at 1, in the logic of g_engine[4].u_engine.u_coder.read0

and its mutant list reads ``all`` 29 of 30 caught (96.7%) and ``control`` 20
of 20 caught with one proved equivalent.

=========  ==========================================  ==========  =======================
survivor   change                                      earlier     bench with the changes
                                                       bench
=========  ==========================================  ==========  =======================
90         ``g_first`` stuck at 1 in engine 3's        survived    caught by run extreme
           inferred flags (walker)
8          ``op_pair && !op_ctx1[0]`` stuck at 1 in    survived    survived
           engine 4's ``read0`` (coder)
=========  ==========================================  ==========  =======================

Survivor 8 is the one that run r03 lists as survivor 10, and the coder's
logic has not changed since then. Every context-coded op then reads bank 0
and writes the word back two cycles later. When both bins sit in bank 1 the
word is unchanged, and the forwarding from the two ops ahead covers these
writes as it covers the others, so bank 0 keeps its contents. The only
difference is that bits 63:56 of the rewritten word become 0. With the new
bench a loaded word can carry other values there, but ``SAVE`` sends those
bits as 0 from either bank and nothing else reads them. We know of no input
that shows the mutant, so it stays listed.

Coverage and gate simulation were not run again with the new bench, and
commit cc6f288 was not run on its own.
