Release run r12: eight engines, signed off (v2.0)
=================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
7d6813f with an empty build folder (02:28 to 06:56 on the machine's
clock, 4 hours 28 minutes). The clone sat beside the project's working
copy, so the lock check had the locked limits to compare. The run rebuilt
the eight-engine block to GDS (layout D: ``6_final.def`` and ``6_final.v``
are byte for byte those of r11 and r10), wrote and checked the hand-off
views, ran the whole sign-off on four cores and then the project's own
scripts. The machine's memory in use, sampled every 30 s, peaked at
28.6 GB of 47, and the largest single process reached 19.5 GB
(``/usr/bin/time -v``).

The run ended in ``SIGNOFF PASS`` with ``signoff/pending`` empty, and
``make signoff`` ended with ``signoff: 12 passed, 0 failed``. Commit
7d6813f is release v2.0, tagged in the working copy and named with its
commit in the README's release list, since the published main branch does
not carry tags. v1.0 stays at 55e74cf.

Code, constraints and flow of 7d6813f are those of f95db0c, which mended
the step order that failed r11's ``faults`` check; the commits after it
change records and docs only.

Sign-off
--------

Summary lines of the run, in the order they ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 48 s
  PASS  design       14 of 14 items passed, 96 s
  PASS  bench        17 of 17 items passed, 96 s
  PASS  structure    7 of 7 items passed, 118 s
  PASS  coverage     3 of 3 items passed, 184 s
  PASS  equiv        6 of 6 items passed, 537 s
  PASS  grid         7 of 7 items passed, 1486 s
  PASS  rtl          7 of 7 items passed, 1762 s
  PASS  gatesim      24 of 24 items passed, 2218 s
  PASS  power        5 of 5 items passed, 2278 s
  PASS  lvs          7 of 7 items passed, 2901 s
  PASS  crossings    19 of 19 items passed, 3050 s
  PASS  drc          3 of 3 items passed, 3195 s
  PASS  macros       11 of 11 items passed, 3279 s
  PASS  placement    4 of 4 items passed, 3489 s
  PASS  mutants      2 of 2 items passed, 3601 s
  PASS  ir           2 of 2 items passed, 4807 s
  PASS  routing      6 of 6 items passed, 6062 s
  PASS  parasitics   3 of 3 items passed, 6066 s
  PASS  electrical   31 of 31 items passed, 6068 s
  PASS  slack        105 of 105 items passed, 6083 s
  PASS  corners      20 of 20 items passed, 6083 s
  PASS  exceptions   3 of 3 items passed, 14440 s
  PASS  constrained  40 of 40 items passed, 14440 s
  PASS  clocks       55 of 55 items passed, 14441 s
  PASS  sdc          49 of 49 items passed, 14442 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       4 of 4 items passed, 177 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS maribo_cabac: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, record

``levels`` has no hardened block to judge, the kit has no antenna rules,
the configuration freezes nothing and lists no rebuilt view. ``record``
wrote the same 17 figures as r11 to ``runs/signoff.csv``; the file is
unchanged. The run was made with ``--record`` as the release command of
the issue names it, not with sign-off's ``--release`` option. Its
documented difference, that an open item fails, has nothing to act on
here: ``signoff/pending`` is empty and no fault or bench is marked for
release runs only. A run with ``--release`` was not made.

Notes the run printed, in short: 45 of the rtl check's 75,274 compare
points (the coder's ``range_high1`` bits in engine 0 and others) rest on
20,000 random cycles rather than a full proof; equivalence compares with
``scan_en`` and ``test_mode`` at 0; the macros' power and timing views are
typical only, so the drop and the paths through them are estimates; the
DRC deck ran on 107 of the die's 532 windows; LVS traced metal and vias to
the cells' pins, as the kit has no LVS deck; the fault copies lack 45 built
files over 1 MB, which the faults do not need.

Figures
-------

All figures are those of this run on commit 7d6813f, layout D. They equal
r11's, since the layout is the same.

=================================  ==========================================
figure                             value
=================================  ==========================================
setup WNS at SS (sign-off)         +18.1 ps, TNS 0, in all five modes
hold WNS at FF (sign-off)          +12.0 ps
flow's own timing after the ECO    setup +9.9 ps at SS, hold +12.4 ps at FF
DRC, LVS                           pass, 0 router violations
global route                       124 edges over adjusted capacity, each
                                   with free tracks left
area                               154,887 cells synthesized, 180,484
                                   placed, die 49,400 um2 (goal 49,399.93),
                                   63.60% utilization
SLVT                               25.08% of the cells
clk insertion (check-clock)        324.3 ps at SS, 253.4 ps at TT,
                                   215.8 ps at FF (at most 380)
clock skew, port skew, slew        42.5 ps, 16.9 ps (at most 41.7),
                                   40.9 ps (at most 60)
power and drop                     178.7 mW on the workload, 2.33% on VDD
                                   (engine 7's magnitude macro), 1.90% on
                                   VSS (at most 2.4%)
scan                               32 chains of 745 and 746 flops, lockup
                                   latches at both clock changes, capture
                                   signature ``0xEC7D4BA0``
hand-off                           53 rules, 0 broken
workload                           16.97 bins a cycle (goal 16)
=================================  ==========================================

The project's own steps
-----------------------

``make signoff`` ran, in order: the model tests, GDS, the hand-off views
and their check (53 rules, 0 broken), the sign-off run, the floorplan and
scan rules (114 rules), the routing rules (setup +9.9 ps at SS, hold
+12.4 ps at FF in the flow's timing), the congestion tracks (every edge
over capacity has free tracks left), the scan shift simulation and the
chain rules (48 rules), the scan capture simulation (signature
``0xEC7D4BA0``), the four-state check, the SLVT and utilization targets
and the clk insertion delay (16 rules). All 12 passed.

Mutants
-------

The same two mutants survive as in r10 and r11, and the check passes its
bars with them:

* 9: ``op_pair && !op_ctx1[0]`` stuck at 1 in engine 4's coder
  (``read0``). Bank 0 is then read for every context op; the word passes
  the update stage unchanged and is written back to its own address. We
  expect this to change no output; it was not proved.
* 108: the ``skid_valid[1]`` term of engine 5's ``beat_waiting`` stuck at
  1, which keeps that engine's clock gate open while it sleeps. The RTL
  assertion on the clock gates catches it in the bench's runs, but the
  mutant check simulates without assertions.

Both change only the block's inside, which sign-off's bench may not reach,
so no port-level test sees them. They stay listed as weaknesses of the
bench.

A clean-clone CI run on 7d6813f (``.ci/run`` with an empty home) passed
12 of 12 steps after the release run.

Not run
-------

* A sign-off run with ``--release`` (see above).
* The bench's skewed-substream case of design review E1: no run measures
  one heavy substream pacing the stream.
* Timing with SRAM views other than typical: the kit's macros have none.
