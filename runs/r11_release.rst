Release run r11: eight engines, not signed off
===============================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
cc8bb13 with an empty build folder (20:53 to 01:39 on the machine's
clock, 4 hours 46 minutes). It rebuilt the eight-engine block to GDS (layout D of r10),
ran the whole sign-off on four cores, wrote and checked the hand-off views
and ran the project's own scripts. The machine's memory in use, sampled
every 30 s, peaked at 28.3 GB of 47, and the largest single process
reached 19.5 GB (``/usr/bin/time -v``).

The run ended in ``SIGNOFF FAIL``: 27 checks passed and one failed,
``faults``, at 3 of 4 items. No check of the design failed. So this run
signs nothing off, and there is no v2.0 tag. v1.0 stays at 55e74cf.

Sign-off
--------

Summary lines of the run, in the order they ended::

  PASS  size         2 of 2 items passed, 52 s
  PASS  design       14 of 14 items passed, 82 s
  PASS  bench        17 of 17 items passed, 96 s
  PASS  structure    7 of 7 items passed, 132 s
  PASS  coverage     3 of 3 items passed, 198 s
  PASS  grid         7 of 7 items passed, 306 s
  PASS  placement    4 of 4 items passed, 316 s
  PASS  equiv        6 of 6 items passed, 528 s
  PASS  gatesim      24 of 24 items passed, 1904 s
  PASS  crossings    19 of 19 items passed, 2041 s
  PASS  rtl          7 of 7 items passed, 2111 s
  PASS  lvs          7 of 7 items passed, 2186 s
  PASS  power        5 of 5 items passed, 3501 s
  PASS  drc          3 of 3 items passed, 3562 s
  PASS  mutants      2 of 2 items passed, 3870 s
  PASS  macros       11 of 11 items passed, 5300 s
  PASS  ir           2 of 2 items passed, 5447 s
  PASS  parasitics   3 of 3 items passed, 6027 s
  PASS  electrical   31 of 31 items passed, 6027 s
  PASS  slack        105 of 105 items passed, 6044 s
  PASS  corners      20 of 20 items passed, 6046 s
  PASS  routing      6 of 6 items passed, 12125 s
  PASS  exceptions   3 of 3 items passed, 15231 s
  PASS  constrained  40 of 40 items passed, 15232 s
  PASS  clocks       55 of 55 items passed, 15233 s
  PASS  sdc          49 of 49 items passed, 15234 s
  PASS  goals        2 of 2 items passed, 0 s
  ERROR faults       3 of 4 items passed, 234 s
        error handoff_lef_pin_missing: the command fails without the
        fault: make[2]: *** [Makefile:237: check-handoff] Error 1
  SIGNOFF FAIL maribo_cabac (not signed off): 27 passed; failed: faults;
  not applicable: lock, frozen, antenna, rebuilt, levels, record

``record`` wrote 17 figures to ``runs/signoff.csv``, which is committed
with this record. ``levels`` has no hardened block to judge, and the kit
has no antenna rules.

The faults failure
~~~~~~~~~~~~~~~~~~

The ``handoff_lef_pin_missing`` fault removes a pin from the hand-off
abstract in a copy of the build and expects ``make check-handoff`` to fail
on it. Sign-off first runs that command on a clean copy, where it must
pass. In this run it did not: ``make signoff`` ran the sign-off before
``make handoff``, so the copy had no hand-off views and the check failed
on 14 missing files. In r10 the same fault passed, because the group ran
on a build that already held the views. This is a fault of the project's
step order, not of the design or of the check.

Commit f95db0c makes ``make signoff`` write the hand-off views before the
sign-off run. On a clean clone of f95db0c, ``make gds handoff`` rebuilt
the same layout (``6_final.def`` and ``6_final.v`` are byte for byte those
of this run), and ``signoff run --only faults`` with its own output folder
then passed 4 of 4 items in 196 s. No whole run was made on f95db0c: one
takes over four hours, and it did not fit in the session after this one.

The lock check
~~~~~~~~~~~~~~

The clean clone sat outside the project's folder, so ``lock`` found no
locked limits to compare and reported N/A. ``signoff lock`` and
``signoff run --only lock`` on the same commit, in the working copy,
passed (2 of 2 items). The next release run is cloned where the lock
check has something to compare.

Figures
-------

All figures are those of this run on commit cc8bb13, layout D.

=================================  ==========================================
figure                             value
=================================  ==========================================
setup WNS at SS (sign-off)         +18.1 ps, TNS 0, in all five modes
hold WNS at FF (sign-off)          +12.0 ps
flow's own timing after the ECO    setup +9.9 ps at SS, hold +12.4 ps at FF
DRC, LVS                           pass, 0 router violations
global route                       124 edges over adjusted capacity, each
                                   with free tracks left
area                               154,887 cells synthesized (the size
                                   check counts 1.544e5, buffers and
                                   ties aside), 180,484 placed, die 49,400 um2
                                   (goal 49,399.93), 63.60% utilization
SLVT                               25.08% of the cells
clk insertion (check-clock)        324.3 ps at SS, 253.4 ps at TT,
                                   215.8 ps at FF (at most 380)
clock skew, port skew, slew        42.5 ps, 16.9 ps (at most 41.7),
                                   40.9 ps (at most 60)
power and drop                     178.7 mW on the workload, 2.33% on VDD,
                                   1.90% on VSS (at most 2.4%)
scan                               32 chains of 745 and 746 flops, lockup
                                   latches at both clock changes, capture
                                   signature ``0xEC7D4BA0``
hand-off                           53 rules, 0 broken
workload                           16.97 bins a cycle (goal 16)
=================================  ==========================================

The rtl check's note says that 45 of its 75,274 compare points (the
coder's ``range_high1`` bits in engine 0 and others) rest on 20,000 random
cycles rather than a full proof. The drop and the paths through the macros
are estimates, because the SRAM views are typical only and have no power
of their own. The capture signature differs from layout B's
``0x74AF42AA`` because the chain order follows placement.

The project's own steps
-----------------------

``make signoff`` ended with ``signoff: 11 passed, 1 failed``
(``failed: signoff-run``). Apart from the sign-off run,
every step passed: the model tests, GDS, the hand-off views and their
check (53 rules), the floorplan and scan rules (114), the routing rules
(setup +9.9 ps at SS, hold +12.4 ps at FF in the flow's timing), the
congestion tracks, the scan shift and capture simulations, the four-state
check (2 of 2), the SLVT and utilization targets and the clk insertion
delay.

Mutants
-------

The same two mutants survive as in r10, and the check passes its bars
with them:

* 9: ``op_pair && !op_ctx1[0]`` stuck at 1 in engine 4's coder. Bank 0 is
  then read for every context op. Its word goes through the update stage
  unchanged, since no bin of that op is in bank 0, and is written back to
  the address it came from, after the same forwarding as any other write.
  We expect this to change no output; it was not proved.
* 108: the ``skid_valid[1]`` term of engine 5's ``beat_waiting`` stuck at
  1, which keeps that engine's clock gate open while it sleeps. The RTL
  assertion on the clock gates catches it in every bench run, but the
  mutant check simulates without assertions.

Both change only what the block does inside, and sign-off's bench may not
reach inside the design, so no port-level test can see them. Sign-off's
analysis that sets such a mutant aside (reads that no output uses, a
power-saving enable) did not finish on this design. Both stay listed as
weaknesses of the bench.

A clean-clone CI run on f95db0c (``.ci/run`` with an empty home) passed
12 of 12 steps and built the same layout (setup +9.9 ps at SS in the
flow's timing).

Not run
-------

* A whole sign-off run on f95db0c. Only its ``faults`` check was run.
* The bench's skewed-substream case of design review E1: no run measures
  one heavy substream pacing the stream.
