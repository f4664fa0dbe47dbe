Run r10: eight engines, and the cost of sign-off at that size
=============================================================

The block was built again with eight engines and 25 macros. With the
one-entry beat queue the workload run measures 16.97 bins a cycle (17.22
with the second entry, which was not brought back). The first layout was
taken to GDS, and each sign-off group was run on it with ``--only`` and an
output folder of its own, to measure its wall time and peak memory before
any whole run at this size. The groups that failed were mended at their
cause, and the fixes were tried on new layouts in scratch worktrees.

Layouts
-------

========  ========================  =======================================
layout    commit                    flow result
========  ========================  =======================================
A         5b65d74                   setup +10.1 ps at SS after the ECO,
                                    hold +12.5 ps at FF; first GDS
B         bc57c8d                   setup -34.7 ps at SS after the ECO
                                    (-75.9 before), hold +7.8 ps at FF
C         bc57c8d, M7 every 5.4 um  setup +8.9 ps after the ECO (-53.6
                                    before), hold +9.9 ps at FF
D         a97e348 (B with the SRAM  setup +9.9 ps after the ECO (-45.6
          clock buffers one level   before), hold +12.4 ps at FF
          up, and C's grid)
E         D with M5 macro straps    setup -24.6 ps after the ECO (-101.8
          of 0.408 um               before), hold +10.3 ps at FF
========  ========================  =======================================

Layout A came from the RTL whose clock gate assertion still had a signal
assigned from the distributor's flops, which synthesis saw. B's netlist
differs only in names and order, yet the ECO left it 35 ps short, so a
single flow result says little about the margin. Synthesis gives 154,912
cells and placement 179,577 (B), with 23,853 scan flops in 32 chains of
745 and 746.

Sign-off groups on layouts A and B
----------------------------------

The function group ran on layout A and the RTL of commit 5b65d74, the
others on layout B. Each group ran alone with ``-j 4`` (``decks`` with ``-j 2``), side by side
with at most three others. Wall time and the largest single process come
from ``/usr/bin/time -v``. The machine's total memory in use, sampled every
20 s, peaked at 39.8 GB (of 47) at 16:53, while ``timing``, ``rtl``,
``power,ir`` and ``decks`` ran together. r09's times are those of the whole
run at six engines, where the checks share four workers.

=========================  =========  ===============  ==============  ===============
group                      wall       largest process  result          r09, per check
=========================  =========  ===============  ==============  ===============
function (design, bench,   15 min     3.9 GB           pass; mutants   gatesim 50 min,
coverage, gatesim,                                     with survivors  mutants 72 min
mutants)                                               9 and 108
logic (size, equiv,        6 min      2.5 GB           rtl error,      rtl 26 min,
structure, crossings,                                  crossings fail  crossings 23 min
rtl)                                                   (see below)
rtl, crossings again       24 min     8.0 GB           pass, pass
timing                     3 h 45 min 6.5 GB           slack fail      slack 54 min,
                                                       (see below),    clocks 149 min
                                                       the rest pass
layout (placement,         33 min     10.0 GB          ir fail (old    ir 33 min
macros, grid, routing,                                 feed points)
power, ir)
power and ir again         23 min     4.4 GB           pass            
decks (drc, lvs)           42 min     10.0 GB          pass            drc 63 min,
                                                                       lvs 10 min
faults                     6 min      2.7 GB           pass, 4 of 4    
=========================  =========  ===============  ==============  ===============

No check hit its time-out, so ``patience`` stays at 3. Every group runs on
this machine at eight engines. The slowest part is the timing group's
audits (clocks, sdc, constrained, exceptions), one session for each mode
and corner, which ended after 13,507 s (3 h 45 min from the group's start).
A whole run at eight engines therefore takes at least about four hours,
against r09's 2 hours 45 minutes. The clocks check passes all 55 items on
layout B, with 19.2 ps of port skew at SS against 41.7 ps, 46.5 ps of clock
skew and a 39.4 ps clock edge. Four groups side by side once brought the
machine to 46.3 GB of 47, so a whole run is made alone.

The project's own checks passed on these layouts: the floorplan rules (114
of 114), the routing rules and the SLVT and utilization targets (21.3% and
63.1%) on A; the chain rules (48 of 48), the clk insertion (304.1, 235.2
and 198.9 ps at SS, TT and FF), the scan shift and capture simulations
(signature ``0x74AF42AA``), equivalence of the final netlist (115 s) and
the free-track reading of all 166 congested gcell edges on B. Faults ran on
a copy of B with its hand-off views.

On layout A, ``make module-centres`` puts the distributor's cells at
(66.5, 93.8) um, the merger's at (181.6, 82.2) um, the registers' at
(135.2, 6.6) um on the south edge, and the BIST controller's and the TAP's
near the die's centre, at (148.4, 80.0) and (147.8, 69.8) um. ``make
channel-fill`` finds cells on 37% to 62% of the rows in the eight
context-bank pin channels, 1,632 um2 in 3,160 um2 of rows.

Failures and fixes
------------------

rtl: the reader stopped on the new clock gate assertion, whose signal was
assigned from the distributor's internal flops outside the assertion. The
RTL reader drops assertions but not such a signal. The assertion now holds
the whole expression (commit bc57c8d), and rtl passes 7 of 7 in 1,429 s.

crossings, on layout A::

  fail synchroniser/u_csr.config_ack*: ... stage 1 of 2 (u_csr.u_pclk_sync.stage1[2])
  must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_1,
  u_csr.u_pclk_sync.stage2[2]

The APB flop group ended on a synchronizer's first stage, whose output then
fed the lockup latch back to ``clk``. The stitching rule for first stages
only looked at a chain's end, and its name match never worked on bracketed
names. Stitching now moves a first stage away from a chain end or a lockup
latch (commit 4ac4f7b), and the chain check has a rule for it, which fails
on A's netlist and passes after the fix. crossings passes 19 of 19 on B.

slack, on layout B::

  fail setup/func/SS: -0.032358 ns (at least 0),
  g_engine[4].u_engine.u_coder.bank1.u_macro/rdata_out[53] to
  g_engine[4].u_engine.u_coder.range_high1[5]$_DFF_P_/D;
  415 of 49467 endpoints miss, by 3.092 ns in all

The same path fails in bist and tap mode. Its bank is clocked at 277.6 ps
and the capturing register at 222.2 ps, so the read starts 55 ps late. The
macro's BUFx8 hung at the leaves' level drives 50 fF of clock pins with a
77 ps edge and 59.5 ps of delay, where a leaf BUFx4 takes 39 ps. The macro
buffers now hang one level higher (commit f4b9301). On layout D the worst
setup path in the flow is a register path in the bypass generator, and no
macro path is among the worst.

ir: the first run still had the six-engine feed points (45 and 36) and read
3.36% on VDD and 4.42% on VSS in the north-east corner, where those points
left out the bumps of the larger die. With feed points written from the
eight-engine DEF (20 bumps a rail, 60 points each) it passes::

  pass drop/VDD: 2.3853 % (at most 2.4), 16.7 mV at
       g_engine[7].u_engine.u_binarizer.u_magnitude.u_macro (266.188, 15.024)
  pass drop/VSS: 2.0906 % (at most 2.4), 14.6 mV at
       g_engine[4].u_engine.u_coder.bank0.u_macro (5.26, 15.024)

at 178.7 mW on the workload, against 137.0 mW and 2.30% at six engines.
VDD is above the six-engine figure with almost no margin left. The drop
concentrates at the macros: the macro rows read 8 to 17 mV and the logic
between them 3 to 5 mV. The east column is worst on VDD because the die
ends at 271.5 um and the next VDD bump column, at 275 um, lies outside it.
A 64x64 macro draws 1.2 mW over 234 um2, and with M7 straps every 10.8 um
an 8.36 um wide macro has at most one M7 strap of each net above it, so
its current runs sideways along the thin M6 straps. The M7 straps now
stand every 5.4 um. On layout C this reads::

  pass drop/VDD: 2.3336 % (at most 2.4), 16.3 mV at
       g_engine[7].u_engine.u_binarizer.u_magnitude.u_macro (266.188, 15.024)
  pass drop/VSS: 1.8947 % (at most 2.4), 13.3 mV at
       g_engine[4].u_engine.u_coder.bank0.u_macro (5.26, 15.024)

===============================  ==================  ==================
grid                             VDD                 VSS
===============================  ==================  ==================
M7 every 10.8 um (layout B)      2.39%, 16.7 mV      2.09%, 14.6 mV
M7 every 5.4 um (layout C)       2.33%, 16.3 mV      1.89%, 13.3 mV
===============================  ==================  ==================

VDD stays above the six-engine block's 2.30%. Most of what is left lies
between the macro's own connection and the east edge, not in M7. Layout E
tried M5 macro straps of 0.408 um instead of 0.12 um, and its routed
timing fell to -101.8 ps before the ECO and -24.6 ps after it, so it was
not kept and its drop was not measured. The spread between layouts A and B,
whose netlists differ only in names, is 45 ps after the ECO, so one layout
does not show what the wider straps cost.

Mutants
-------

The function group drew its mutants again at eight engines. Two survive:

* 9: ``op_pair && !op_ctx1[0]`` stuck at 1 in engine 4's coder, which reads
  context bank 0 in more cycles than needed. We expect the extra read to
  change only the bank's held output between ops that do not use it. This
  was not shown, and no test was written for it.
* 108: the ``skid_valid[1]`` term of engine 5's ``beat_waiting`` stuck at 1,
  which keeps that engine's clock gate open while it sleeps. The new
  assertion on every engine's clock gate (commit bc57c8d) fails every bench
  run of a copy with engine 5's ``beat_waiting`` held at 1, at 126 ns.
  Sign-off's mutant check simulates the RTL without its assertions, so the
  mutant still survives there.

Not run
-------

Layout D
--------

Layout D is what the committed flow builds. A clean-clone CI run on
commit 3bc4738 built it again with the same figures (-45.6 ps before the
ECO, +9.9 ps after it) and passed all 12 of its steps in 22.5 minutes.
Sign-off's slack check alone passes on it::

  PASS  slack        105 of 105 items passed, 4860 s

with setup +18.1 ps at SS in func, bist and tap mode and hold +12.0 ps at
FF. The paths of the TAP and the BIST controller, placed near the die's
centre, are among those 105 items.

The layout, logic and decks groups then ran on layout D as well, side by
side, and pass: placement, macros, grid, routing, power and ir (25 min),
size, structure, equiv, crossings and rtl (26 min), and DRC and LVS
(44 min)::

  PASS  ir           2 of 2 items passed, 1519 s
  PASS  rtl          7 of 7 items passed, 1515 s
  PASS  crossings    19 of 19 items passed, 416 s
  PASS  lvs          7 of 7 items passed, 373 s
  PASS  drc          3 of 3 items passed, 2666 s

with 180,484 placed cells, 63.6% utilization, 178.7 mW, and a drop of
2.33% on VDD and 1.90% on VSS.

No whole sign-off run was made at eight engines, and no release run. On
layout D the clocks, sdc, constrained and exceptions checks and the
function group did not run, and the clocks check was stopped unfinished
to keep the machine's memory free.
