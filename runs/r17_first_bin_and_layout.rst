Run r17: the first bin after a delayed run of empty groups, and the layout of the mended RTL
==============================================================================================

The flag list of groups that code no level broke the first-bin limit when
the distributor delivered a run's first group a cycle late. We mended the
group read after a test that failed, laid the block out again at commit
07e7296 and ran every sign-off check but the four that read the
constraint audits, in two partial runs beside each other. The whole
sign-off run was not made, so the layout is not signed off.

First bin after a delayed run
-----------------------------

The distributor issues the oldest beat whose queue has room. When an older
beat for another engine leaves the skid buffer in the cycle in which a
group for an idle engine would have entered its queue, that group reaches
the queue head in cycle 3 instead of 2. A list begun on an idle engine
was capped at three flags and could also wait for a group with levels
that was still being read, and each cycle of waiting delays the first bin
by one. With three groups that code no level at input edges 0, 2 and 3,
or two and then a group with levels, the list went on in cycle 6 and its
first flag was coded in cycle 13.

The new latency case ``tests/cases/latency/delayed_runs`` sends 17 runs to
each of four engines, 13 of them behind three to five back-to-back groups
for a second engine, some with gaps of one or two cycles (a new
``short_gap`` field of the case word). On e1b8273, before the mend, the
block's first-bin assertion failed 20 times in the rate bench::

  ERROR: rtl/maribo_cabac.sv:338: [ProcAssertFail] concurrent assertion failed
         Time: 621418  Scope: maribo_cabac_rate_tb.dut.g_latency[7]

five runs on each engine (``zzL``, ``zzzL`` and ``zzzzLL`` with three
groups ahead, ``zzL`` and ``zzzL`` with four). A probe that printed the
distributor's choices (not kept) showed the extra cycle on the first group
of 11 of the 13 delayed runs; with five groups ahead the last one waits
for the second engine's walker and the run passes it.

A list begun while the prepared and group registers are empty now carries
an age from its first flag (1aa7d4f). At age two it takes no more flags and
goes on, with the head group if that group moves in that cycle and alone
otherwise. The first flag reaches the head by cycle 3, since the skid
buffer lets at most one older beat go first, so the list goes by cycle 5
and its first bin by cycle 12. Both latency cases pass, and the rate did
not move:

=====================  ========  =========
case                   73a4ef6   1aa7d4f
=====================  ========  =========
``context_heavy``      17.41     17.41
``context_heavy_1``    17.18     17.18
``context_heavy_2``    14.65     14.65
``context_heavy_3``    14.97     14.97
``context_heavy_4``    15.37     15.37
``context_mixed``      16.07     16.07
``context_mixed_1``    16.13     16.13
``context_mixed_2``    16.14     16.14
``context_mixed_3``    16.38     16.38
``held_words``         17.00     17.00
workload (bench)       18.11     18.11
=====================  ========  =========

Both columns are ``make rate-bench`` (10 passed, the three strict-turn
traces below 16 and listed pending) and sign-off's bench run
``test=workload``, the first from run r15.

Layout
------

The mended RTL synthesizes to 179,619 cells, against 186,617 at 73a4ef6.
Synthesis judges the clock out of reach (its estimate missed 833 ps by
275 ps, against 144 ps before), and then its netlist shifts with small
changes: LVT fell from 20.5% to 12.1% of the cells. The floorplan derived
the die from that netlist at 63% utilization and gave 290.574 by 194.940 um.
Repair grew the cells back, and the floorplan check failed::

  FAIL  cells, taps, macros and halos fill 66.5% of the core, within 3 points of 63.0% (without halos 63.2%)
  FAIL  every row is at least 14.0 um long (13.88 um)

That layout also ended at setup -6.7 ps at SS after the ECO. The ECO's
repair stopped on ten endpoints of the range loop and the held words
(RSZ-0062, "further steps gained less than they cost"). A second repair
round and a looser area ratio in the repair (both tried, neither kept)
changed nothing. Each of those registers kept 53 ps or more on its own
paths out, so the ECO now clocks such a register through one more BUFx4
when its hold keeps 20 ps at FF (ab525c5). Eight registers were skewed and
the flow read +4.9 ps.

The outline is what chip integration plans around, so it now stays at the
one derived at the RTL freeze of 73a4ef6 (449e1d2): 720 rows of 5,397
sites, a die of 293.598 by 196.560 um. On it the ECO's repair meets timing
alone and skews no register.

=============================  ======================  ======================
                               derived outline         frozen outline (kept)
=============================  ======================  ======================
die                            290.574 x 194.940 um    293.598 x 196.560 um
setup at SS, ECO before/after  -45.6 / -6.7 ps         -44.3 / +7.4 ps
same, with the skew step       +4.9 ps (8 registers)   +7.4 ps (none skewed)
hold at FF after the ECO       +12.6 ps                +11.8 ps
floorplan check                2 rules broken          114 rules, none broken
=============================  ======================  ======================

Figures of the kept layout. The flow and CI ran on commit 07e7296, whose
clean clone rebuilt the same ``6_final.def`` (sha256 eb0f6e6c...) as the
working build that the sign-off runs read.

==========================  ==================================================
check                       result
==========================  ==================================================
flow, SS and FF             setup +7.4 ps on the final DEF, TNS 0; hold
                            +11.8 ps at FF, +29.1 ps at SS
``make check-clock``        clk 340.4 ps at SS (mean 324.2), 267.4 ps at TT,
                            228.8 ps at FF; pclk 119.0 to 127.6 ps and tck
                            98.8 to 104.3 ps at SS
``make port-clocks``        port registers 303.2 to 328.1 ps at SS, 21.0 ps
                            at most from the mean of all registers
``make check-targets``      SLVT 22.26% of 211,996 cells, utilization 63.37%
``make check-floorplan``    114 rules, none broken
``make congestion-tracks``  143 gcell edges over adjusted capacity, all with
                            free tracks
``make scan-chains``        32 chains of 1009 and 1010 flops, 48 rules
``make scan-shift``         every chain, 0 wrong and 0 unknown bits
``make scan-capture``       signature 0x227F5615 for seed 0x9E3779B9
``make handoff``            53 rules, none broken
``make equiv-final``        equivalent, in 97 s
``make four-state``         passes
CI on a clean clone         13 of 13 steps in 31 min 13 s with an empty home,
                            beside the sign-off runs below
==========================  ==================================================

Sign-off
--------

Two partial runs read the working build at once, each with its own output
folder: one with ``slack``, ``electrical``, ``corners`` and
``parasitics`` on two cores, and one with every other check but the
constraint audits on four. ``faults`` needs the hand-off views, which that
build lacked, so it failed there ("the command fails without the fault":
``make check-handoff`` found no views) and was run again from the clean
clone after its ``make handoff``.

The timing run, from its log::

  PASS  electrical   31 of 31 items passed, 10083 s
  PASS  parasitics   3 of 3 items passed, 10093 s
  PASS  slack        105 of 105 items passed, 10109 s
  PASS  corners      20 of 20 items passed, 10117 s
        pass setup/func/SS: 0.010023 ns (at least 0), g_engine[3].u_engine.u_coder.bank1.u_macro/rdata_out[25] to g_engine[3].u_engine.u_coder.range_high1[5]$_DFF_P_/D
        pass hold/func/FF: 0.011082 ns (at least 0), g_engine[2].u_engine.u_coder.low_addend1[2]$_SDFF_PP0_/QN to g_engine[2].u_engine.u_coder.range[1]$_DFFE_PP_/SI

Setup is +10.0 ps at SS in ``func``, ``bist`` and ``tap`` (the flow read
+7.4 ps) and hold +11.1 ps at FF in every mode (the flow read +11.8 ps).
Its 15 analyses ran one at a time, about 10 minutes each, and took 2 hours
48 minutes in all.

The other run, from its log::

  PASS  size         2 of 2 items passed, 63 s
  PASS  equiv        6 of 6 items passed, 351 s
  PASS  coverage     3 of 3 items passed, 1046 s
  PASS  gatesim      24 of 24 items passed, 1235 s
  PASS  mutants      2 of 2 items passed, 1666 s
  PASS  crossings    19 of 19 items passed, 1933 s
  PASS  power        5 of 5 items passed, 2316 s
  PASS  lvs          7 of 7 items passed, 2508 s
  PASS  rtl          7 of 7 items passed, 2577 s
  PASS  ir           2 of 2 items passed, 2990 s
  PASS  drc          3 of 3 items passed, 3939 s
  PASS  routing      6 of 6 items passed, 3982 s
        pass drop/VDD: 1.9836 % (at most 2.4), 13.9 mV at g_engine[5].u_engine.u_coder.bank0.u_macro (80.212, 15.024)
        pass drop/VSS: 1.8714 % (at most 2.4), 13.1 mV at g_engine[7].u_engine.u_coder.bank0.u_macro (223.852, 15.024)
        pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)

The same run also passed ``lock``, ``design``, ``bench`` (17 of 17),
``structure``, ``placement``, ``grid``, ``macros`` and ``goals``. Power
was 185.8 mW on the workload at TT, coverage 98.2% of lines and 97.7% of
branches by the design's own bench, and the deck ran 258 rules on 120 of
the die's 600 windows with 208,441 markers in the 17 rules that stock
blocks also break. Mutant 29 survives as before. In the ``rtl`` check 46
of 100,560 compare points rest on 20,000 random cycles rather than a full
proof (the range registers among them).

The run of ``faults`` from the clean clone::

  PASS  faults       4 of 4 items passed, 285 s

What was not run
----------------

* ``sdc``, ``exceptions``, ``constrained`` and ``clocks`` on the routed
  layout, and therefore no whole run, no verdict and no ``record``.
  These four read sign-off's audit of each mode's constraints at SS, which
  runs after all 15 timing analyses, one audit at a time. One audit of
  ``func`` on r16's layout, started by hand from its own script, took
  1 hour 6 minutes on one core and 6.0 GB, and the analyses take about 10
  minutes each, so those checks alone need about 8 hours, longer than the
  working session that starts them. CI's early check ran ``sdc`` (49 of
  49), ``constrained`` (40 of 40) and ``exceptions`` (3 of 3) on the placed
  DEF of this layout in every mode, with ideal clocks and no parasitics.
* ``runs/signoff.csv`` still holds run r14's figures.
* The rate was measured in the simulator on the RTL only.
