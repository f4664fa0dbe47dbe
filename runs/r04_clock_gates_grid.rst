Clock gates, top straps and the second whole sign-off run
=========================================================

The layout of commit 1faaed5 missed two targets: clk insertion delay (412 ps
at SS against 380 ps) and the static drop (3.50% on VDD and 3.92% on VSS
against 2.4%). Both had one cause each that the reports showed plainly, and
one flow run took both from failing to passing (commit 2eced02).

Clock insertion
---------------

The clock path to the latest register at SS, from the routed layout with its
extraction, spent 121 ps in one cell, the engine's clock gate::

  clkbuf_leaf_2_clk/Y (BUFx12f_ASAP7_75t_SL)               26.0   106.3
  g_engine[4].u_engine.u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
                        fanout 4  cap 15.3  slew 235.9    121.3   232.0
  clkbuf_0_g_engine_4__u_engine__0775_/Y (BUFx24_ASAP7_75t_SL)     49.7   283.1
  g_engine[4].u_engine.u_binarizer.u_read.u_s4_gate.u_cell/GCLK
                        (ICGx1_ASAP7_75t_R)                 43.9   330.6
  ...
  g_engine[4].u_engine.u_binarizer.u_read.s4_right[46]$_DFF_P_/CLK  412.2

The RTL's gate wrapper holds the smallest RVT gate, and the tree builder puts
a BUFx24 at the root of each gated net, so the engine's gate drove that
buffer's input and its wire with a 236 ps edge. The buffer after it then
spent another 50 ps on that edge. Every gate (45 of them) is now swapped for
``ICGx4_ASAP7_75t_SL`` before the tree is built, so that the tree builder
balances the gated branches with their final delay. The tree fell from ten
levels to eight.

``make check-clock`` on the routed layout, clk at every register and SRAM
clock pin, with the 5% late derate:

========  ==============  ==============
corner    commit 1faaed5  commit 2eced02
========  ==============  ==============
SS        412.2 ps        321.6 ps
TT        294.5 ps        253.1 ps
FF        232.5 ps        216.8 ps
========  ==============  ==============

The mean arrival at SS fell from 376.7 to 301.5 ps. Setup at SS after the
ECO on extracted wires is +5.1 ps (was +4.7 ps) and hold at FF +6.3 ps (was
+11.6 ps). 45 clock gates in SLVT do not move the SLVT share.

Static drop
-----------

Sign-off's drop analysis (``--only power,ir`` on the layout of commit
1faaed5) put the worst drop at the context banks in the north-west and
south-west corners. Its voltage file, binned over 20 um squares, showed that
the whole of the north and south edges dropped, not only the macros::

  VSS, worst cell drop per 20 um bin (mV), north edge at the top
   23.9  22.8  21.6  16.5  16.1  15.2   9.8   8.1   9.6  15.4  17.5  20.5
   21.2  20.2  15.3  13.8  13.2  10.3   8.7   6.8   8.6  12.0  16.0  16.6
   15.6  13.1   7.8   6.9   6.0   4.1   4.0   4.4   5.7   6.7   9.5  11.4
   ...
   18.7  17.2  10.9   6.3   3.6   3.3   2.7   3.8   6.2   9.5  13.7  14.2

Cells next to the middle bump rows dropped 3 to 7 mV, so the local grid was
not the cause. The edges lie 25 to 34 um from the nearest bump row, and the
current to them ran along M8 and M9 straps of 1.6 um every 10 um, 16% of each
layer per net. The straps are now 2.0 um wide, the widest that M8 allows,
in pairs every 6.25 um (32% per net, 1.125 um between the nets against the
1.0 um that wide wires need). The pitch divides the 50 um bump pitch, so
each 16 um pad now covers two or three straps of its own net, and the feed
points grew from 30 to 45 on VDD and from 24 to 36 on VSS. A feed point on a
strap that the pad only partly covers now sits under the pad's edge.

========  ==============  ==============
rail      commit 1faaed5  commit 2eced02
========  ==============  ==============
VDD       3.50%, 24.5 mV  2.08%, 14.6 mV
VSS       3.92%, 27.4 mV  2.31%, 16.2 mV
========  ==============  ==============

Both worst points are still at engine 0's first context bank in the
north-west corner. The power that the drop rests on is 116.2 mW, with the
macros at the specification's figures, so the drop is an estimate.

Port registers
--------------

Sign-off counts the stream ports' budgets from the mean clock arrival of all
registers and holds the registers on port paths within 5% of the period
(41.7 ps) of that mean. The whole run of commit 4ab4e0e (LVT tree) failed
that check in ``func``, ``bist`` and ``tap``, with 365 of its 425 port
registers outside the bound and the farthest 93.5 ps from the mean at SS and
58.3 ps at TT. The port registers (273 input beat registers in the distributor and
88 output and tag registers in the merger) sit behind no clock gate, while
most registers sit behind one or two, so the port registers arrive early.

``make port-clocks`` (``scripts/port_clocks.tcl``) traces the registers
that the stream ports reach through logic alone and reads the latest clk
arrival at their clock pins at SS, with the extraction and the 5% late
derate, against the mean over all 22,024 clk registers. It finds the 361
port registers:

==========================  ===========  ===========  ===========
                            2eced02      876f233      ac722f5
extra buffer                none         BUFx4        BUFx12f
==========================  ===========  ===========  ===========
port registers (ps)         264.7–285.1  297.9–320.1  280.5–306.1
mean of all registers (ps)  301.6        302.9        303.2
largest distance (ps)       36.9         17.2         22.8
==========================  ===========  ===========  ===========

On the layout of commit ac722f5 the target prints::

  port registers           361 (281 after the inputs, 1 before the outputs, 79 both)
  port register arrival    280.5 to 306.1 ps
  mean of all registers    303.2 ps
  largest distance         22.8 ps, u_distributor.port_beat[129]$_DFF_P_

The first two columns come from the uncommitted script that this target
replaces, which gave the same figures for ac722f5. Their layouts were not
rebuilt, so the target has not been run on them. Sign-off's own port skew
item, over its 425 port registers, read 21.4 ps on 876f233 and 20.2 ps on
ac722f5 (below).

36.9 ps passes 41.7 ps only narrowly, so each leaf net that clocks port
registers now gets one buffer in front of them (17 buffers, commit 876f233,
then a stronger one in ac722f5, see below).
Setup at SS after the ECO is +4.8 ps and hold at FF +10.0 ps, and
``make check-clock`` reads 322.7 ps at SS, 253.7 ps at TT and 217.3 ps at
FF. SLVT is 17.3% of the 131,026 cells and utilization 63.2%
(``make check-targets``).

The whole sign-off run
----------------------

One whole ``signoff run signoff/maribo_cabac.toml -j 4 --record`` ran on the
layout of commit 876f233, in all five modes at SS, TT and FF, in about
1 h 55 min. It wrote ``runs/signoff.csv``. Lines from its report::

  PASS  equiv        6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  crossings    19 of 19 items passed
  PASS  power        5 of 5 items passed
  PASS  rtl          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  electrical   31 of 31 items passed
  PASS  slack        105 of 105 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  clocks       50 of 55 items passed
        fail slew/func/TT: 62.273 ps (at most 60), u_distributor.port_beat[220]$_DFF_P_/CLK; 51 of 22234 pins over
  PASS  constrained  40 of 40 items passed
  PASS  sdc          49 of 49 items passed
  OPEN  goals        0 of 1 items passed
        fail bench_bins_per_cycle: 11.57 (at least 16)
  SIGNOFF FAIL maribo_cabac (not signed off): 26 passed; failed: clocks; open: goals

The slew item failed alike in all five modes. Port skew passed everywhere,
the farthest port register 21.4 ps from the mean at SS (at most 41.7)::

  pass port_skew/func/SS/clk 0.021421 ns (at most 0.041665), u_merger.count[1][3]$_SDFF_PP0_/CLK at 0.2608, mean 0.2822; 0 of 425 port registers over

The slow edge was our own: the BUFx4 in front of the port registers drove up
to 20 of them with their wire. That buffer is now a BUFx12f (commit
ac722f5).

The final layout
----------------

On the layout of commit ac722f5 the flow's extraction reads setup +5.0 ps at
SS and hold +11.2 ps at FF, and the router ends with no violation. Sign-off
ran again with ``--only clocks,slack,electrical,routing,power,ir --record``,
which renews those checks' figures in ``runs/signoff.csv``::

  PASS  power        5 of 5 items passed
  PASS  ir           2 of 2 items passed
  PASS  electrical   31 of 31 items passed
  PASS  slack        105 of 105 items passed
  PASS  routing      6 of 6 items passed
  PASS  clocks       55 of 55 items passed
  pass slew/func/TT 39.828 ps (at most 60), g_engine[3].u_engine.u_binarizer.u_template.s6_gtx[24]$_DFF_P_/CLK; 0 of 22234 pins over
  pass port_skew/func/SS/clk 0.02022 ns (at most 0.041665), u_merger.count[1][3]$_SDFF_PP0_/CLK at 0.2623, mean 0.2825; 0 of 425 port registers over

The drop is unchanged at 2.08% on VDD and 2.31% on VSS. The project's own
checks on that layout:

=========================  ==================================================
check                      result
=========================  ==================================================
``make check-clock``       clk 322.2 ps at SS, 253.5 ps at TT, 217.2 ps at FF
``make check-targets``     SLVT 16.3% of 130,323 cells, utilization 63.0%
``make ci``                11 steps passed, 0 failed, in 19 minutes
=========================  ==================================================

DRC, LVS, equivalence in sign-off and gate simulation were not run again on
this layout. It differs from 876f233 in 17 clock buffers and the repairs
after them, and CI's equivalence check, scan shift simulation and routing
rules pass on it.
