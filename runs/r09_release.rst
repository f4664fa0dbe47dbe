Release run r09
===============

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
156b75c with an empty build folder (10:38 to 13:23 on the machine's clock,
2 hours 45 minutes). It rebuilt the six-engine block to GDS, ran the whole
sign-off on four cores, wrote and checked the hand-off views and ran the
project's own scripts. The sign-off's figures were recorded into
``runs/signoff.csv``, which is committed after it.

Sign-off
--------

Every check passed. The only open item is the throughput goal, which stays
in ``signoff/pending``. Summary lines of the run::

  PASS  rtl          7 of 7 items passed, 1547 s
  PASS  gatesim      24 of 24 items passed, 3019 s
  PASS  slack        105 of 105 items passed, 3246 s
  PASS  drc          3 of 3 items passed, 3762 s
  PASS  lvs          7 of 7 items passed, 596 s
  PASS  crossings    19 of 19 items passed, 1366 s
  PASS  mutants      2 of 2 items passed, 4302 s
  PASS  clocks       55 of 55 items passed, 8917 s
  PASS  ir           2 of 2 items passed, 1978 s
  OPEN  goals        1 of 2 items passed, 0 s
        fail bench_bins_per_cycle: 13.24 (at least 16) [open: ...]
  SIGNOFF OPEN maribo_cabac (not signed off): 27 passed; open: goals;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` ended with ``signoff: 11 passed, 0 failed``.

=================================  ==========================================
figure                             value
=================================  ==========================================
setup WNS at SS (sign-off)         +15.5 ps, TNS 0
hold WNS at FF (sign-off)          +9.0 ps
DRC, LVS                           pass, 0 router violations
global route                       118 edges over adjusted capacity; whether
                                   each had free tracks was not read
area                               118,802 cells synthesized, 134,905
                                   placed, die 38,064 um2 (goal 38,064.3),
                                   62.93% utilization
SLVT                               23.81% of the cells
clk insertion (check-clock)        300.2 ps at SS, 236.5 ps at TT,
                                   203.1 ps at FF
clock skew, port skew, slew        48.9 ps, 23.7 ps, 43.0 ps
power and drop                     137.0 mW on the workload, 2.06% on VDD,
                                   2.30% on VSS (at most 2.4%)
scan                               32 chains of 572 and 573 flops, one
                                   lockup latch, capture signature
                                   ``0x68BACAD7``
hand-off                           53 rules, 0 broken
workload                           13.24 bins a cycle (goal 16, open)
=================================  ==========================================

The rtl check's note says that 36 of its 57,974 compare points (the coder's
``range_high1`` bits in engine 0 and others) rest on 20,000 random cycles
rather than a full proof. The drop and the paths through the macros are
estimates, because the SRAM views are typical only and have no power of
their own.

Changes since r08
-----------------

Three changes were made on main between the two release runs.

* RTL, commit d3cd555. The walker and the bypass generator wire their
  template neighbourhoods once, and the walker selects its context fields in
  one ``always_comb``, so sign-off's RTL reader no longer copies whole-group
  vectors into every function call (4.8 GB and 3.4 GB before, 145 MB and
  226 MB after). The benches give the same results. The RTL is frozen at this
  commit, with 118,821 synthesized cells and a die of 238.140 um by
  159.840 um (38,064 um2, plan "Die area at RTL freeze"), which is now the
  ``die_area_um2`` goal.
* Bench, commit c67dde3. The run ``test=final_group`` sends every engine two
  substreams whose final group is exactly one packer step of 20 bits, each
  followed by another substream. It catches r08's survivor 4 (the packer's
  ``step`` inverted in the final-token term of ``load``), which left the
  engine unable to load the next substream's first token.
* Scan stitching, commit 156b75c. On the new layout chain 19 ended on the
  APB flop ``u_csr.rdata_q[10]``, and sign-off's crossings check failed on
  its ``scan_out`` port, which is timed against ``clk`` (a trial release run
  on c67dde3, stopped after that check). The APB flop group now starts a
  chain wherever it would end one, and ``make scan-chains`` has a rule that
  every chain ends on a ``clk`` flop. The rule failed on the layout of
  d3cd555 and passes on this one.

Mutants
-------

The check passed its bars with three survivors noted. Survivor 4 of r08 is
caught by ``test=final_group``. Survivor 8 is the one argued in r06.

Survivor 30 inverts bit 5 of the zero that the bypass generator's magnitude
select starts from. That value reaches ``g1_abs`` only when no position is
selected, which is the sign item of a group. For a sign item the codeword
and its length are taken from the sign chunk and the sign count alone, so
the changed ``g1_value`` and ``g2_value`` are never used. We know of no input
that shows it.

Survivor 101 (102 in r08) holds engine 5's ``beat_waiting`` at 1, which only
keeps that engine's clock gate open while it is asleep. An asleep engine has
no beat, group or token, so we expect its registers to keep their values
when clocked and the outputs not to change. This was not checked register
by register. The check's own proof that a
power-saving enable changes no output did not finish on the whole block.
No bench run can see it, since the bench reads only the block's ports.

Both stay listed here as weaknesses of the bench. No better test was
written for them.

Not run
-------

The trial release run on c67dde3 was stopped after its crossings check
failed, so it has no record of its own. A clean-clone CI run was started on
commit e541224 (docs only after 156b75c) after this run.
