Release run r14: the whole sign-off of the mended RTL and grid
==============================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
9e48cde with an empty build folder and an empty home (02:09 to 07:11 on
the machine's clock, 5 hours 2 minutes). The clone sat beside the project's
working copy, so the lock check had the locked limits to compare. The run
rebuilt the block to GDS, wrote and checked the hand-off views, ran the
whole sign-off on four cores and then the project's own scripts. The
machine's memory in use, sampled every 30 s, peaked at 28.0 GB of 47, and
the largest single process reached 19.5 GB (``/usr/bin/time -v``).

Code, constraints and flow of 9e48cde are those of 6302c2a, the layout of
run r13: the commits between them change records, docs and
``tools/README.rst`` only. The rebuilt ``6_final.def`` is byte for byte
that of r13, so r13's pictures show this layout. The GDS files differ in
their bytes; they were not compared shape by shape.

The run ended in ``SIGNOFF PASS``, and ``make signoff`` ended with
``signoff: 13 passed, 0 failed``. ``signoff/pending`` held one row of the
project's own, ``rate_context_mixed``, which sign-off does not judge; the
rate bench that reads it passed with that case below 16 and listed. The
commit is not tagged as a release, because the throughput target stays
missed on typical content (below). ``record`` rewrote
``runs/signoff.csv`` with this run's 17 figures; the file is committed
as the run wrote it.

Sign-off
--------

Summary lines of the run, in the order they ended::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 42 s
  PASS  design       14 of 14 items passed, 44 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 107 s
  PASS  bench        17 of 17 items passed, 111 s
  PASS  equiv        6 of 6 items passed, 472 s
  PASS  coverage     3 of 3 items passed, 496 s
  PASS  lvs          7 of 7 items passed, 1200 s
  PASS  power        5 of 5 items passed, 1684 s
  PASS  placement    4 of 4 items passed, 1741 s
  PASS  gatesim      24 of 24 items passed, 1782 s
  PASS  rtl          7 of 7 items passed, 2480 s
  PASS  crossings    19 of 19 items passed, 2658 s
  PASS  drc          3 of 3 items passed, 3170 s
  PASS  grid         7 of 7 items passed, 3266 s
  PASS  mutants      2 of 2 items passed, 3405 s
  PASS  ir           2 of 2 items passed, 4418 s
  PASS  macros       11 of 11 items passed, 5579 s
  PASS  electrical   31 of 31 items passed, 6272 s
  PASS  parasitics   3 of 3 items passed, 6285 s
  PASS  slack        105 of 105 items passed, 6307 s
  PASS  corners      20 of 20 items passed, 6312 s
  PASS  exceptions   3 of 3 items passed, 15576 s
  PASS  constrained  40 of 40 items passed, 15578 s
  PASS  clocks       55 of 55 items passed, 15578 s
  PASS  sdc          49 of 49 items passed, 15579 s
  PASS  routing      6 of 6 items passed, 16309 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       4 of 4 items passed, 217 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared

Figures of the run: bench 17.61 bins a cycle on ``test=workload``, setup
+5.852 ps at SS (engine 2's bank 1 macro to its coder's ``range_high1``)
and hold +11.532 ps at FF in all 105 ``slack`` items of the five modes,
179.2 mW at TT on the workload, drop 2.2154% on VDD (15.5 mV at engine 7's
magnitude macro) and 1.9587% on VSS, die 50,821 um2 against the goal's
50,821, 160,430 cells synthesized, 260,460 timed endpoints, 26 exceptions
covering 10,744 endpoints. ``mutants`` caught 30 of 30 (all) and 20 of 20
(control), each with one more proved equivalent. ``coverage``: lines
98.3%, branches 98.1%, by the design's own bench alone. ``faults`` 4 of
4.

Notes the run printed, in short: 47 of the rtl check's 78,928 compare
points (the coder's ``range_high1`` bits in engine 0 and others) rest on
20,000 random cycles rather than a full proof; equivalence and the rtl
check compare with ``scan_en`` and ``test_mode`` at 0; the macros' power
and timing views are typical only, so the drop and the paths through them
are estimates; the DRC deck ran on 107 of the die's 532 windows and left
187,054 markers in 16 rules that stock blocks also break, which it does
not judge; LVS traced metal and vias to the cells' pins, as the kit has no
LVS deck; the crossings check lists ``trst_n`` and ``rst_n`` with a reason
and does not verify them; the fault copies lack 45 built files over 1 MB.
``levels`` has no hardened block to judge, the kit has no antenna rules,
and the configuration freezes nothing and lists no rebuilt view.

Project steps
-------------

Every project step of ``make signoff`` passed on the rebuilt layout, with
r13's figures: ``model-test``, ``rate-bench`` (the three cases of that
commit: 16.36, 12.31 listed, 17.00), ``gds``, ``handoff`` (hand-off views
written one corner a run, from an SDC without ``set_driving_cell``),
``check-floorplan`` (114 rules, 0 broken), ``check-route`` (every net
routed, no router violation, flow setup +2.9 ps slow, hold +12.4 ps
fast), ``congestion-tracks`` (119 gcell edges over the adjusted capacity,
each with free tracks), ``scan-shift`` (32 chains of 781 and 782 flops),
``scan-capture`` (signature ``0x2DE8AD0A``), ``four-state`` (2 of 2),
``check-targets`` (SLVT 25.06% of 188,211 cells, utilization 63.73%) and
``check-clock`` (clk 324.1, 253.1 and 215.7 ps at slow, typical and fast;
16 rules).

Rate on typical content: more traces
------------------------------------

The strict-turn figure of 16.36 rested on one trace of the rate generator.
After the run, the generator also wrote the same content and interleave
from seeds 1 to 4 (``context_heavy_1`` to ``context_heavy_4``, commit
947db95). The RTL is that of the run. ``make rate-bench`` gives:

=====================  ============  ===============  ===============================
case                   bins a beat   bins a cycle     groups under eight ops
=====================  ============  ===============  ===============================
``context_heavy``      23.4          16.36            40 of 175
``context_heavy_1``    27.8          16.63            12 of 126
``context_heavy_2``    20.0          13.48 (open)     76 of 248
``context_heavy_3``    22.1          14.13 (open)     48 of 182
``context_heavy_4``    20.7          14.13 (open)     63 of 220
``context_mixed``      18.8          12.31 (open)     (eight different substreams)
``held_words``         33.5          17.00
=====================  ============  ===============  ===============================

The groups under eight ops are counted in the model's pairing schedule with
held words, for one substream of the case. In strict turn an engine is sent
at most one beat in eight cycles, and a group that takes fewer than eight
ops leaves its engine waiting for the next beat unless one is queued; an
engine holds one beat in its queue and one group ahead of its walker. The
three new traces below 16 are listed in ``signoff/pending`` and stay in the
rate bench as misses.

Probes outside the project, on the RTL of the run with the simulator:

* The distributor's skid buffer rewritten for N waiting beats, the oldest
  whose queue has room going first. With N = 2 it gave the RTL's figures
  exactly. With four waiting beats: ``context_mixed`` 13.44, the strict-turn
  traces 16.44, 16.50, 13.39, 14.06 and 14.13. With eight: 14.00, and the
  strict-turn traces no higher. The input's waiting rule limits the
  least-work case a little; it is not what limits the strict-turn traces.
* ``context_mixed`` interleaved by the exact op count of each beat in the
  model's schedule, instead of the quantizer's work measure: 12.93. The
  work measure is not the cause.
* ``context_mixed`` with the shared context initializer's 64 cycles an
  engine counted into each START's work: 12.78. The initializer's order
  is not the cause.
* A monitor of each engine's walker on ``context_mixed``: between its first
  and last op an engine had no beat in 14% to 27% of its cycles (the most
  in engine 0, which starts first), a group it could not yet take in 4% to
  5%, and another beat or a group not yet coded in 3% to 4%.
* Engine beat queues deeper than one beat were tried in the simulator, but
  the engines' clock gate and the bench's latency and gating assertions do
  not allow for them, so their figures are not reported.

An earlier estimate, in run r13's record, that a queue model with one or
two beats an engine reached 15.5 to 16.3 on ``context_mixed``, is not borne
out by these probes.

A clean clone of bda0b46, which adds the rate cases and the documents to
the run's commit, passed all 13 steps of ``.ci/run`` with an empty home in
21 minutes 20 seconds, the rate bench with all seven cases (four below 16
and listed).

Pending after this run
----------------------

* ``rate_context_heavy_2``, ``rate_context_heavy_3``,
  ``rate_context_heavy_4`` and ``rate_context_mixed``: the four rate cases
  below 16 bins a cycle, with the cause above. A mend needs an engine to
  hold more beats ahead of its walker, which the cell ceiling does not
  leave room for beside the held words, or more bins an op on such
  content; neither was made.
* A beat offered in the first cycle that ``s_axis_tready`` is high after a
  core reset, while a BIST request and ``BIST_ALLOW`` are both 1, is lost
  (found in the interface document's probe, not mended).
* No run with sign-off's ``--release`` option was made.
