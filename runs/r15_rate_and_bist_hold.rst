Run r15: the input's hold during a BIST, the rate on typical content, and the new layout
=========================================================================================

Run r15 is the RTL work after release run r14 and the layout of its result.
Two defects were mended, each after a test that failed, and the block was
laid out again at commit 434d786 (RTL frozen at 73a4ef6). The whole
sign-off run of this layout has not been made; the sign-off checks that did
run are listed under Layout.

BIST hold after a core reset
----------------------------

With ``BIST_ALLOW`` set and a BIST request held by the TAP, a core reset
released during the March, or after it with the request still high, opened
the input at the fifth ``clk`` edge. The BIST controller leaves reset in
IDLE and only its HOLD state held the input, one edge after the
distributor had registered its ready from the old value. A ``START`` taken
then was open at the rerun's grant and set ``LOST``, and its ``GROUP`` and
``END`` set ``FORMAT_ERROR`` once the request fell.

The extra bench ``maribo_cabac_bist_hold_tb`` (engines 3 and 7, a reset
during and after the March) failed before the mend with 14 errors a run,
among them::

  ERROR s_axis_tready 1 at clk edge 6 after rst_n rose, while the BIST request is high
  ERROR engine 3, core reset during the March (...): STATUS after the substream: 008 reads 0000000c, expected 00000000 (mask 0000020f)

The controller now holds the input from the cycle in which its synchronized
request and ``BIST_ALLOW`` are both 1 (``bist_hold = state[0] | (request &
bist_allow)``), and the bench passes. Sign-off's ``bench`` step runs only
the design's own bench, so the failure showed in ``coverage``, which runs
the extra benches.

Rate on typical residual content
--------------------------------

The cases hold the content that the requirements' rate applies to: a
``START`` (QP 22 to 37, dependent quantization on), twelve luma blocks of
16x16 or 32x32 with levels 1 to 3 that are nonzero with a chance falling
with ``x + y``, and ``END``. ``context_heavy`` and ``_1`` to ``_4`` send one
substream to all eight engines in strict turn, ``context_mixed`` and ``_1``
to ``_3`` send eight different substreams by least work. The three new
by-work traces were added first and failed on the old RTL.

A monitor of each engine's walker (a probe in the simulator, not kept)
sorted every cycle of the measured window into an issued op, a group
register loaded but not yet started, a group still in the neighbour reads,
and no beat at all. On the RTL of e65e6aa the by-work traces issued an op
in only 76 to 78% of the cycles, with 10 to 12% waiting for the neighbour
reads and 6 to 7% for input. Three changes followed, each measured on its
own.

#. The engine queue took three beats instead of one (6d470c7), so a burst
   of short groups finds its beats waiting.
#. A prepared group register between the queue head and the group register
   lets the next group's reads run while a short group is walked, a group
   moves on as its below word is read with its row word written a cycle
   later, and a group that codes no level releases the group register as
   the walker starts it (af14e06).
#. A group that codes no level leaves the head as its right word is read
   and only the near flag of its ``coded_sub_block_flag`` is kept, in a list
   that rides with the next group, so the walker codes these flags two an
   op (94cf5a6). A list begun on an idle engine goes on at three flags,
   which keeps the first bin within 12 cycles (acf4127, after the latency
   case below failed), and the queue went back to two beats, which coded
   the by-work traces as well as three for about 700 fewer cells an
   engine (2cd73a8).

Bins a cycle from 10% to 90% of the bins, ``make rate-bench`` (at the
input):

=================  =======  =======  =======  =======  =======
case               e65e6aa  probe    af14e06  94cf5a6  2cd73a8
=================  =======  =======  =======  =======  =======
context_heavy      16.36    17.33    17.45    17.72    17.41
context_heavy_1    16.63    16.99    17.12    17.26    17.18
context_heavy_2    13.48    14.37    14.50    14.82    14.65
context_heavy_3    14.13    14.69    14.76    15.12    14.97
context_heavy_4    14.13    15.16    15.29    15.68    15.37
context_mixed      12.31    14.94    15.44    16.01    16.07
context_mixed_1    12.67             15.67    16.14    16.13
context_mixed_2    12.51             15.62    16.27    16.14
context_mixed_3    12.84             15.77    16.36    16.38
held_words         17.00             17.00    17.00    17.00
=================  =======  =======  =======  =======  =======

The probe column is a queue of four beats alone on the old front, measured
before 6d470c7 settled on three. The af14e06 column includes the change of
a group with no level leaving the head as its right word is read. The workload run of the bench gives 18.11 at
73a4ef6 (17.61 in r14).

The three strict-turn traces stay below 16 and are listed in
``signoff/pending``. The monitor at 2cd73a8 shows the walker busy in 89.5
to 92.1% of their cycles and waiting for input in 4.6 to 6.0%: one
substream on all eight engines means a burst of groups with no level (one
bin a beat) reaches every engine at once, and each engine is sent one beat
in eight cycles. Their ops carry 2.03 to 2.10 bins, so eight engines with no
idle cycle would reach only 16.2 to 16.8. On the by-work traces the walker
is busy 96.8 to 98.6% of the cycles and the ops carry 2.07 to 2.09 bins.

Probes that were not kept:

=============================================  ==============================
probe                                          result
=============================================  ==============================
queues of 2, 3, 4, 6, 8 and 16 beats           strict turn up to +1.1 at the
                                               input, +0.5 on the coders'
                                               own count; by work within 0.1
flag list of seven on an idle engine           latency case fails (below)
flag list of four on an idle engine            latency case fails
model: two held words a bank                   2.08 bins an op on
                                               context_heavy_2 against 2.05
model: no bank conflicts and pairs across      2.17 on context_heavy_2
groups
model: ideal engine, 64-beat queue, strict     16.2 on context_heavy_4
turn
=============================================  ==============================

The rate bench counts bins as the input takes them. With beats queued in
the engines its window figure differs from the coders' own count, which the
monitor gave: 16.34 against 16.07 on ``context_mixed`` and 14.97 against
15.37 on ``context_heavy_4`` at 2cd73a8. The README lists this.

First-bin latency
-----------------

The flag list let a group with no level wait for the group behind it. The
latency case ``tests/cases/latency/empty_runs`` sends runs of 1 to 9 such
groups to an idle engine after a gap of 200 cycles, each followed by a
group with levels, on engines 0 and 1, and the block's own first-bin
assertion judges it. On 94cf5a6 it failed 14 times, once for every run of
three or more on each engine::

  ERROR: rtl/maribo_cabac.sv:338: [ProcAssertFail] concurrent assertion failed

It passes from acf4127 on, and sign-off runs it as an extra bench.

Layout
------

The die follows the synthesized area at 63% utilization, so it grew from
50,821 um2 to 293.598 um by 196.560 um (57,710 um2) with 186,617 cells
synthesized (160,455 at e65e6aa). Seven layouts led to the kept one.

==========================================  =================================  ==================
layout                                      flow after the ECO (before)        note
==========================================  =================================  ==================
three-beat queue, 94cf5a6 (187,292 cells)   setup -49.7 ps (-189.1)            not kept
two-beat queue, 2cd73a8 (182,901 cells)     setup -38.8 ps (-88.5); clk        not kept
                                            insertion 427.1 ps at SS
same, SRAM clock buffer off the clk port    setup -25.8 ps (-110.1); clk       kept (978e819)
                                            insertion 341.9 ps
same, repair margin 50 ps, ECO 10 or 30 ps  setup -32.2 ps (-152.7)            not kept
pass-1 values from the prepared register,   setup +7.4 ps (-100.6), hold       drop 2.4857% on
73a4ef6 (186,617 cells), layout of 244520f  +11.9 ps at FF                     VDD, not kept
end engines 8 um in from the core's east    setup +8.1 ps (-29.5), hold        rows of 6.9 um,
and west edges, 5ed7207                     +11.6 ps at FF; drop 2.09% on VDD  not kept
end engines 15.2 um in, 434d786             setup +9.5 ps (-109.8), hold       kept
                                            +11.9 ps at FF
==========================================  =================================  ==================

The clock insertion had jumped by about 85 ps. The buffer of the substream
buffer's macro took its feed one level above its nearest leaf, which on
this tree was the ``clk`` port's own net, so the port drove the wire to the
macro: 37 fF, a 303 ps edge and every sink later. The macro buffer now never
hangs on a port's net (``flow/cts.tcl``). Raising the repair margins changed
nothing, because the misses were deep logic already in SLVT: of 629
endpoints below zero, 345 were the walker's context fields filled by the
template units, 43 the pass-1 flags of the prepared register and 167 the
coder's range and held words. The template units now take pass-1 values
registered with the group, and the pass-1 flags are worked out from the
prepared register's magnitudes rather than from the head's levels, which
took the flow to +7.4 ps.

Sign-off's drop check on the layout of 244520f then failed::

  FAIL  ir           1 of 2 items passed, 2055 s
        fail drop/VDD: 2.4857 % (at most 2.4), 17.4 mV at g_engine[7].u_engine.u_binarizer.u_magnitude.u_macro (288.328, 15.024)
  figures: power_mw=185.68

The wider die puts the centred bump array 21.8 um in from the east and
west edges, while the end engines' macros stood against the edges, 16 um
outside the outer bump columns. The floorplan's estimate (2.44% on VDD,
2.57% on VSS) put its four worst spots on the corner macros. Halving the
resistance of M8 and M9 in the estimate took it to 1.56%, so the top mesh
carries most of the drop, but its straps already have the layers' largest
width (2.0 um) and the 1.0 um spacing that such straps need. The estimate
of the other ideas:

=========================================  ======================
change                                     estimate, VDD and VSS
=========================================  ======================
none                                       2.44%, 2.57%
M8 and M9 straps 2.0 um every 5.0 um       2.04%, 1.93%, but
                                           0.5 um spacing breaks
                                           the 1.0 um rule
M8 and M9 straps 2.0 um every 6.0 um       2.66%, 2.40%
M8 and M9 straps 1.5 um every 5.0 um       2.86%, 2.79%
macro straps on M7 0.544 um wide           2.36%, 2.46%
bump array moved 8 um in x, y or both      worse rail 2.60% to 2.90%
end engines 8 um in from the edges         2.04%, 2.14%
end engines 14 um in from the edges        1.94%, 1.91%
end engines 15.2 um in from the edges      1.94%, 1.94% (kept)
=========================================  ======================

At 8 um (5ed7207) sign-off's check read 2.0873% on VDD and 2.0123% on VSS
at 185.3 mW, but CI's floorplan check failed, because the strip between the
core edge and the end macros' halos held rows of 6.9 um, and rows under
14 um beside a macro get no taps::

  FAIL  every row is at least 14.0 um long (6.91 um)

The inset is now derived like the pin channels, the minimum row length plus
the halo and two sites (15.188 um), and each row keeps a middle gap of
22.0 um against the 20 um that the floorplan needs.

Figures of the kept layout (commit 434d786), and of the layouts of 5ed7207
and 244520f where a check ran only there:

==========================  ==================================================
check                       result
==========================  ==================================================
flow, SS and FF             setup +8.5 ps on the final DEF, TNS 0; hold
                            +11.9 ps at FF
``make check-clock``        clk 324.0 ps at SS, 254.8 ps at TT, 218.8 ps at
                            FF (mean 310.7 ps at SS); pclk 93.2 to 100.8 ps
                            and tck 102.0 to 108.7 ps at SS
``make check-targets``      SLVT 22.86% of 213,656 cells, utilization 63.84%
``make check-floorplan``    114 rules, none broken
``make scan-chains``        32 chains of 1009 and 1010 flops
``make scan-capture``       signature 0xFDEFCB71 for seed 0x9E3779B9
global route                78 edges over adjusted capacity
sign-off function           lock, design, bench (17 of 17), coverage (lines
                            98.2%, branches 97.7%), mutants 29 of 30 with one
                            equivalent and 20 of 20 (RTL of 73a4ef6)
CI on a clean clone         13 of 13 steps in 29 min 10 s with an empty home;
                            its final DEF is byte for byte the one above
sign-off power and ir       185.8 mW; drop 2.0053% on VDD at engine 5's
                            context bank 0 (80.2, 15.0 um), 1.8639% on VSS at
                            engine 7's, against 2.4%
sign-off on 5ed7207         power 185.3 mW, drop 2.0873% on VDD and 2.0123%
                            on VSS
sign-off on 244520f         size 186,590 cells, equiv 6 of 6, gatesim 24 of
                            24, lvs 7 of 7, routing 6 of 6, drc 258 rules
                            with no marker; power 185.7 mW and drop 2.4857%
                            on VDD (failed, mended by 5ed7207)
sign-off timing on 244520f  started with the groups above, not ended at
                            this landing
==========================  ==================================================

Mutant 29 of this draw survives: a constant bit of the bypass generator's
selected magnitude when no position is selected. Reading the RTL, only the
sign stage takes that value then, and it does not use it, so no test at
the ports can show it; sign-off's proof did not decide it within its time.

What was not run
----------------

The whole sign-off run of the kept layout (``make signoff``) was not made.
On the layout of 434d786 only sign-off's power and drop checks ran, beside
the flow, CI and the project's scripts. The gate simulations, equivalence,
size, LVS, DRC and routing checks ran only on the layout of 244520f, whose
RTL is the same, and sign-off's timing of the five modes had not ended on
it at this landing. The RTL, structure, crossings, placement, macros, grid,
faults and goals checks of sign-off did not run on either layout. The rate
was measured in the simulator only, on the RTL. A whole run with
``--record`` from a clean clone is the next step.
