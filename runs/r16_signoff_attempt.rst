Run r16: a whole sign-off run of the layout of 434d786, stopped unfinished
==========================================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
372260d with an empty build folder and an empty home, beside the project's
working copy, from 14:34 on the machine's clock. The code, constraints and
flow of 372260d are those of 434d786, the layout of run r15: the commit
between them changes records, documents and pictures only. The run rebuilt
the block to GDS, and its ``6_final.def`` is byte for
byte that of r15's clean-clone CI run. It wrote and checked the hand-off
views and started ``signoff run`` on four cores at 14:43.

The run was stopped by hand at 20:36, 5 hours 53 minutes into the sign-off
run, with 22 checks passed, 3 not applicable and none failed. The four checks that read the
constraint audit (``sdc``, ``exceptions``, ``constrained`` and
``clocks``), and ``routing``, ``faults``, ``goals`` and ``record``, had
not ended, and the project steps after the sign-off run did not start. It
was stopped because, at the rate measured below, it would not have ended
before the working session that started it, and the session's end ends
every run. No verdict line was printed, ``report.json`` was not written,
and ``runs/signoff.csv`` was not rewritten: it still holds run r14's
figures.

Summary lines of the run, in the order they ended (times from the start of
the sign-off run)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 66 s
  PASS  design       14 of 14 items passed, 66 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 138 s
  PASS  bench        17 of 17 items passed, 252 s
  PASS  equiv        6 of 6 items passed, 433 s
  PASS  coverage     3 of 3 items passed, 677 s
  PASS  gatesim      24 of 24 items passed, 1042 s
  PASS  mutants      2 of 2 items passed, 1470 s
  PASS  lvs          7 of 7 items passed, 1619 s
  PASS  placement    4 of 4 items passed, 1957 s
  PASS  rtl          7 of 7 items passed, 2455 s
  PASS  crossings    19 of 19 items passed, 2900 s
  PASS  drc          3 of 3 items passed, 2981 s
  PASS  power        5 of 5 items passed, 6569 s
  PASS  grid         7 of 7 items passed, 10723 s
  PASS  electrical   31 of 31 items passed, 11318 s
  PASS  parasitics   3 of 3 items passed, 11322 s
  PASS  slack        105 of 105 items passed, 11342 s
  PASS  corners      20 of 20 items passed, 11347 s
  PASS  macros       11 of 11 items passed, 15988 s
  PASS  ir           2 of 2 items passed, 20178 s

Figures read from the run's reports (not from a ``report.json``, which
the stopped run did not write):

* ``slack``: setup +14.7 ps at SS in ``func``, ``bist`` and ``tap`` (engine
  1's binarizer, from its read stage's ``g_own_value[39]`` to the
  scheduler's ``ctx_gtx[71]``), and hold +11.5 ps at FF in all five modes
  (engine 5's coder, ``state_far0`` to ``state_held1``). The flow's own
  timing of the same DEF read setup +8.5 ps and hold +11.9 ps (run r15).
* ``ir``: drop 2.01% on VDD (14.0 mV) and 1.86% on VSS (13.0 mV), with a
  total power of 0.186 W in the drop analysis, against 2.4%.
* ``coverage``: lines 98.2% and branches 97.7% by the design's own bench
  alone. ``mutants``: 93.3% of the ``all`` draw and 90.0% of the
  ``control`` draw by the design's own bench alone, with survivor 29 (the
  bypass generator's constant bit, listed in the README).
* ``drc``: the deck ran on 120 of the die's 600 windows and left 201,188
  markers in 17 rules that stock blocks also break, which it does not
  judge. ``rtl``: 53 of 100,647 compare points rest on 20,000 random cycles
  rather than a full proof.
* The machine's memory in use, sampled every 30 s, peaked at 27.0 GB of 47.

The project steps before the sign-off run passed: ``model-test``, both
generators' ``--check``, ``rate-bench`` (10 passed, 0 failed: 17.41,
17.18, 16.07, 16.13, 16.14, 16.38 and 17.00, and the three strict-turn
traces at 14.65, 14.97 and 15.37, below 16 and listed in
``signoff/pending``), ``gds`` and ``handoff`` (53 rules, 0 broken).

Why the run is longer than a session
-------------------------------------

Sign-off ran its 15 timing analyses (five modes at three corners) one at a
time, about 10 minutes each, from 15:04 to 17:18. It then audited the
constraints of each mode at SS, again one at a time: ``shift`` from 17:57
to 19:09 (72 minutes) and ``func`` from 19:10 to 20:20 (70 minutes);
``tap`` had run 16 minutes when the run was stopped, and ``bist`` and
``capture`` were still to come. While an analysis or an audit ran, the
other checks waited: the VSS drop analysis, written at 17:57, ran only
after the ``func`` audit. At that rate the sign-off run would have ended
at about 00:00, some 9.5 hours after its start, before the project steps
that follow it.

In release run r14 (160,430 cells synthesized) the same audits ended
2 hours 34 minutes after the timing analyses, all five together, and the
whole ``make signoff`` took 5 hours 2 minutes. Here, at 186,617 cells, two
audits alone took 2 hours 22 minutes. The audit files list 66,689 timed points and 64,528 data
pins in ``func``.

A probe after the run was stopped: ``signoff run --only slack,sdc -j 12``
on the same build ran its timing analyses one at a time as well (one
analysis process in its first nine minutes, with 42 GB of memory free), so more cores do
not shorten this part of the run. The probe was stopped after that.

What was not run
----------------

* ``sdc``, ``exceptions``, ``constrained`` and ``clocks`` (the audits of
  ``tap``, ``bist`` and ``capture`` did not end), ``routing`` (one of its
  tiles had not run), ``faults``, ``goals`` and ``record``.
* The project steps after the sign-off run: ``check-floorplan``,
  ``check-route``, ``congestion-tracks``, ``scan-shift``, ``scan-capture``,
  ``four-state``, ``check-targets`` and ``check-clock``. Each passed on the
  same DEF in r15's clean-clone CI run or in r15's own runs.
* No verdict, so the layout of 434d786 is not signed off.
