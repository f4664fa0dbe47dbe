Run r13: four RTL mends, held context words and the 50 um bump array
====================================================================

Release v2.0 (7d6813f) was checked against the requirements, the H.266
clauses that the interface document names, and the documents. Four RTL
defects came out of that, and the drop had been analysed with twice the
specified bumps. Each defect was mended with a test that failed before the
mend, the bump array was modelled at the specified pitch and the grid
strengthened to meet the drop, and the block was laid out again from
commit 6302c2a (RTL of e65e6aa). The project's scripts and sign-off's
function, timing, logic, layout, power, drop and deck checks ran on that
layout, each group on its own. A whole sign-off run was not made.

Mends and the tests that failed before them
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - defect
     - mend
     - test, before and after
   * - every substream ended with one 1 bit too many (START and END gave
       FE C0, H.266 clause 9.3.5 gives FE 80)
     - the terminating op shifts nine bits, and the packer's closing one is
       the flush's last bit
     - every bench run comparing output words: 11 of 12 runs failed
       (``got ... c0fe, expected ... 80fe``), and the model's test rejects
       the old ending; all pass
   * - ``STATUS.BUDGET`` was sticky and cleared by a write of 1
     - each snapshot copies the core's flag, and a write of 1 is ignored
     - ``test=budget``: 5 errors (``after raising the budget to the count:
       STATUS reads 00000001``); passes
   * - a core reset just after the March left RESULT at ``0x00000005``
     - the controller holds pass and the fail map from the rise of done,
       and the TAP copies them once for every rise
     - extra bench ``maribo_cabac_bist_reset_tb``: RESULT ``00000005`` for
       resets 2,577 to 2,624 clk after the grant (48 of 111 offsets); all
       111 read ``00000007``
   * - two context-coded bins in different words of one bank took an op
       each
     - each bank's last-used word is held in the coder, and a pair may use
       it
     - extra bench ``maribo_cabac_rate_tb``, ``context_heavy``: 15.54 bins a
       cycle, below 16; 16.36

The locked bench and expected outputs carry the corrected ending and the
level of ``BUDGET``. With the ending mended alone, the bench passed 11 of
12 runs and ``test=budget`` failed only on ``BUDGET``; with both, 12 of 12.

Rate on context-heavy content
-----------------------------

The rate cases hold typical residual content: twelve luma blocks of 16x16
or 32x32 a substream, a random last position, levels 1 to 3 whose chance
of being nonzero is 60% less 3% a step of x + y (at least 3%). Rates are
taken from 10% to 90% of the bins, with ``make rate-bench``:

============================  =========  ===========  ==============  =====================
RTL                           workload   strict turn  least work      ``held_words``
============================  =========  ===========  ==============  =====================
v2.0 with the three other     16.97      15.54        11.98           (not yet written)
mends
held words (kept)             17.61      16.36        12.31           17.00
held words and mixed ops      17.88      16.53        12.32           not run
(not kept)
============================  =========  ===========  ==============  =====================

The first row's workload figure is r12's on v2.0; its rate cases ran on
v2.0 with the three other mends.

Before the held words, remapping the 128 context words between the banks
was tried in the model: the best map gained under 1% on one engine,
against 5% for a held word in each bank. A mixed op (one context-coded bin and up to
six bypass bins) was built on top. It saved 3% of the ops in the model but
only 0.2 bins a cycle in the RTL, because a mixed op at a group's end leaves
the next group to start a cycle later all the same, and it brought the
first-bin latency to exactly 12 cycles and the flow's setup to -61.1 ps.
It was dropped.

The least-work interleave of eight different substreams stays at 12.31 and
is listed in ``signoff/pending``. An engine buffers one beat and one group,
and its walker has no group in 14 to 16% of its cycles on this content, so
the engine that is sent several small groups in a row holds the input while
the others run dry. A rough queue simulation in Python, outside the
project, with perfect pairing and one or two beats queued an engine reached
only 15.5 to 16.3 on this case. Deeper
beat queues cost 281 flops an engine and entry, which the cell ceiling does
not leave beside the held words.

Sign-off's mutant check on the held-word RTL left two survivors, both in
the scheduler's record of held words and each in one engine only (90: the
bank 0 record's valid inverted; 105: the record never updated). They slowed
``context_heavy`` to 16.04 and 16.22, still above 16. The rate case
``held_words`` was added, two 4x4 chroma blocks in turn on which one
context-coded op in four needs a held word: 17.00 bins a cycle, 15.25 and
15.26 with those mutants. The mutant check then caught 50 of 52 and proved
the other two equivalent.

Layouts
-------

========================  ====================================  =========================
RTL                       flow result after the ECO             note
========================  ====================================  =========================
v2.0 with the three       setup +10.0 ps at SS, hold +11.8 ps   release grid
other mends               at FF
held words alone          setup -26.9 ps (-148.9 before the     release grid, a detailed
                          ECO), hold +9.9 ps                    route far off its global
                                                                route
held words and the three  setup +10.3 ps, hold +12.3 ps         release grid
other mends
held words and mixed ops  setup -61.1 ps, hold +5.7 ps          not kept
6302c2a (final)           setup +2.9 ps (-14.1 before the       new grid
                          ECO), hold +12.4 ps
========================  ====================================  =========================

The mends add 5,543 cells (160,455 synthesized against 154,912 at v2.0),
most of them the held words. The die follows the synthesized area at 63% utilization, so it grows
to 275.184 um by 184.680 um (50,821 um2), the new RTL freeze's area in the
plan. Two layouts whose RTL differs only by the three small mends read
37 ps apart, as the flow's spread between near-equal netlists was before.

Bumps and grid
--------------

The bumps had been modelled as one 50 um grid for each rail, offset by
25 um, so 40 bumps stood 25 um apart. The array now has a 50 um pitch
whatever the net, VDD and VSS in a checkerboard centred on the die, six
columns and four rows, 12 bumps a rail, 36 feed points a rail. The grid
attempts ran on layouts of the release RTL:

====================================================  ==========  ==========  ========
grid                                                  VDD         VSS         setup
====================================================  ==========  ==========  ========
release grid, doubled bump map (r12)                  2.33%       1.90%       +18.1 ps
release grid, 50 um array                             2.53%       2.10%
M8 and M9 strap pairs either side of each bump        2.42%       1.99%
column and row
and M6 and M7 straps of 0.288 um every 2.7 um over    2.05%       1.94%       +6.6 ps
each macro (kept)                                                             (sign-off)
the same straps at 0.544 um                           1.91%                   -29 ps
                                                      (estimate)              (flow)
final layout, commit 6302c2a                          2.22%       1.96%       see below
====================================================  ==========  ==========  ========

The drop gathers at the macros: a 64x64 macro draws 4.9 to 5.5 mW with
the specification's 1.2 mW on top of its Liberty power, about twenty times
the logic's power on its area, and under the core's straps alone it had one
or two M7 straps of each net above it. The worst point is engine 7's
magnitude macro in the south-east corner in every attempt. On the final
die, 3.7 um wider, the array's east column sits about 2 um further from
that macro, and with the new RTL's 179.2 mW the drop reads 2.22% against
2.05% on the release RTL.

Sign-off on the final layout
----------------------------

::

  PASS  lock         3 of 3 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        17 of 17 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  power        5 of 5 items passed, 1160 s
  PASS  ir           2 of 2 items passed, 1724 s
  ir drop/VDD pass 2.2154 % (at most 2.4), 15.5 mV at
     g_engine[7].u_engine.u_binarizer.u_magnitude.u_macro (269.914, 15.024)
  ir drop/VSS pass 1.9587 % (at most 2.4), 13.7 mV at clkbuf_macro_9 (263.844, 181.44)
  power total pass 179.2 mW on the run test=workload, mode func, corner TT
  PASS  size         2 of 2 items passed, 55 s
  PASS  placement    4 of 4 items passed, 110 s
  PASS  structure    7 of 7 items passed, 116 s
  PASS  equiv        6 of 6 items passed, 218 s
  PASS  grid         7 of 7 items passed, 389 s
  PASS  crossings    19 of 19 items passed, 542 s
  PASS  macros       11 of 11 items passed, 564 s
  PASS  routing      6 of 6 items passed, 1406 s
  PASS  lvs          7 of 7 items passed, 382 s
  PASS  drc          3 of 3 items passed, 1834 s
  PASS  electrical   31 of 31 items passed, 4750 s
  PASS  slack        105 of 105 items passed, 4759 s
  figures: period_ns=0.8333 setup_slack_ns=0.005852 hold_slack_ns=0.011532

Project steps on the final layout, all passing: ``check-route`` (0
broken), ``check-targets`` (SLVT 25.06% of 188,211 cells, utilization
63.73%), ``check-floorplan`` (114 rules), ``congestion-tracks`` (119 edges
over the adjusted capacity, each with free tracks), ``rate-bench``,
``four-state``, ``scan-shift`` (32 chains of 781 and 782 flops),
``scan-capture`` (signature ``0x2DE8AD0A``), ``equiv-final`` (equivalent
in 122 s), ``check-clock`` (clk 324.1, 253.1 and 215.7 ps at SS, TT and
FF) and ``port-clocks`` (stream port registers within 12.6 ps of the mean).

A clean clone of 6302c2a, run as CI runs it with an empty home on
6 threads, passed all 13 steps of ``make ci`` in 26 minutes 41 seconds.
Its early sign-off check on the placed DEF passed the constraint checks
(``exceptions`` 3 of 3, ``constrained`` 40 of 40, ``sdc`` 49 of 49).

DRC ran its deck on 107 of the die's 532 windows, and left 187,054
markers in 16 rules that stock blocks also break, which it does not judge.
In the run of the logic and layout checks, ``goals`` passed the die area
(50,821 um2) and stopped with an error on the throughput goal, because that
run had no bench to measure it. The bench measured 17.61 in the function
checks.

Not run on this layout: the hand-off views and their check, and in
sign-off gate simulation, the RTL check, antenna, clocks, the constraint
checks on the routed layout, faults and record.

On a layout of the release RTL with the new grid, sign-off's ``routing``
(6 of 6), ``grid`` (7 of 7) and ``drc`` (3 of 3) passed, and ``slack``
passed 105 of 105 with setup +6.6 ps at SS and hold +10.3 ps at FF.
The next release run is the sign-off of this RTL and grid.
