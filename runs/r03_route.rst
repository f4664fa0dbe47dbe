First pass to GDS
=================

The five-engine block at the frozen RTL (commit 9fcfb36) was taken from
synthesis through scan stitching, the clock trees, global and detailed
routing, a timing ECO on the routed database, fill and the GDS merge with
``make gds`` on 8 threads. The whole flow takes about five minutes. The
figures below are from the flow's own reports on extracted wires (commit
072cc8b); the sign-off run is recorded further down.

Scan
----

22,158 scan flops (22,005 on ``clk``, 153 on ``pclk``) were stitched into 32
chains of 692 and 693 flops, with two lockup latches where chain 15 enters
and leaves the APB flops. The first stitch sorted each column by x before y,
which sent every chain back and forth across its column: the global route
estimate grew from 1.06 to 2.61 million um and 274,966 tracks short. Sorting
along the column gave 1.13 million um and 135 tracks short.

Clock tree
----------

The first tree hung each SRAM's clock pins on the nearest leaf net of
registers. Those pins then saw a 173 ps edge and 440 ps of latency against
293 ps at the flops, and the read paths out of the context banks missed by
97 ps::

  g_engine[0].u_engine.u_coder.bank1.u_macro/rclk  439.88 ps  slew 173.11 ps
  ...range_renorm0[5]$_DFF_P_/D                    -96.52 ps  (after the tree, SS)

Each SRAM now has a BUFx8 of its own, fed from the net that feeds the
nearest leaf buffer, and setup after the tree went to +6.8 ps. The tree
builder reports 323 to 341 ps of latency on ``clk`` with 18 ps of skew, 900
buffers, 76 ps on ``pclk`` and 97 to 99 ps on ``tck``. Those are its own
estimates; the latency on extracted wires is larger (see below).

Routing and the ECO
-------------------

The first routed layout missed setup by 124.7 ps on extracted wires. The
worst path ran from engine 4's queue ready through the distributor to the
enable of engine 0's clock gate, which sits near the root of the tree::

  g_engine[4].u_engine.u_queue.ready$_SDFF_PP0_/CLK   462.43 ps
  g_engine[0].u_engine.u_gate.u_cell/CLK             111.29 ps
  g_engine[0].u_engine.u_gate.u_cell/ENA            -124.68 ps  (slack, SS)

The RTL now opens each engine's gate on a beat that waits for it in the
distributor's registers, which come from flops alone (commit 9fcfb36). The
same layout read -114.6 ps in sign-off's own timing, so the flow's
extraction reads about 10 ps more pessimistic there.

Extracted wires came out about 40 ps slower than the estimates at the tree,
so the repairs before routing aim at a 20 ps margin, and a timing ECO on the
routed database repairs setup and hold on extracted wires and reroutes what
it changed.

.. list-table::
   :header-rows: 1

   * - step
     - cells
     - setup WNS, SS (ps)
     - setup TNS, SS (ps)
     - hold WNS, FF (ps)
   * - placement
     - 126,379
     - -22.7
     - -933.8
     - 5.0 (before the tree)
   * - clock tree
     - 135,674
     - 1.6
     - 0
     - 10.0
   * - global route
     - 136,446
     - -32.4
     - -2,848.7
     - 10.2
   * - detailed route, extracted
     -
     - -74.2
     -
     - 0.5
   * - after the ECO, extracted
     -
     - 4.4
     - 0
     - 8.8

The ECO added 1,993 hold buffers, on top of 3,426 after the tree. The
router ends with no violation, in 16 s on 8 threads, with 880,962 um of
wire. Global routing left 135 gcell edges over their adjusted capacity by
140 tracks, all with free tracks left. SLVT is 13.6% of the cells after
placement, and utilization 61.9%.

Checks of the project
---------------------

``make check-route`` on the final DEF found 877,044 open supply pins on the
first try: the fillers' VDD and VSS. The placement step had marked every
port's net as not to be touched, the supply nets among them, so
``global_connect`` passed them by. Only signal nets are marked now, and the
check passes: 138,367 signal nets routed, every supply pin on its net, no
router violation, and no negative slack.

The scan chain check and the shift simulation pass on the routed netlist (43
rules, 2,102 shift cycles with no wrong or unknown bit). Equivalence checking
of the final netlist against the RTL runs in CI (``make equiv-final``).

The whole sign-off run
----------------------

One whole ``signoff run signoff/maribo_cabac.toml -j 4`` ran on the routed
layout of commit 4ab4e0e (LVT clock tree), in all five modes at SS, TT and
FF, in about 75 minutes. Lines from its report::

  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 48 of 69031 compare points rest on 20000 random cycles
  PASS  lvs          7 of 7 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  slack        105 of 105 items passed
  PASS  electrical   31 of 31 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 77 of the die's 384 windows; --seed draws others
  PASS  routing      6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  structure    6 of 7 items passed
        fail unread_input: 11 unread inputs not listed under [[allow]] what = "unread_input"
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.501 % (at most 2.4), 24.5 mV at g_engine[3].u_engine.u_coder.bank0.u_macro
        fail drop/VSS: 3.9233 % (at most 2.4), 27.5 mV at g_engine[0].u_engine.u_coder.bank0.u_macro

Gate simulation ran every bench run, the BIST pass and the BIST with an
injected fault among them, on the synthesized and the final netlists. The
DRC deck ran on a fifth of the die's windows, as sign-off does for a die of
this size, so the other windows were not checked.

The unread inputs are the byte lane bits of the APB address, ``apb_penable``,
the reserved ``s_axis_tuser[23:17]`` and ``s_axis_tlast``, which the
specification now states the block does not read. They are listed under
``[[allow]]`` with their reasons; this was not run again.

The drop misses at the SRAMs on the west edge. The first VDD bump column is
20 um and the first VSS column 45 um from that edge, and each SRAM reaches
the grid only through the thin M5 straps over its M4 pins. The estimate at
the floorplan spread the power evenly and read 1.73%. A macro grid of wider
straps over the SRAMs is the next fix.

A first sign-off run of the earlier layout (commit b15f330) had also found
``rst_n`` driving logic without its port buffer, after a repair had rebuilt
the buffer; the nets between ports and their buffers are now kept.

Clock insertion
---------------

``make check-clock`` on the LVT tree read, at every register and SRAM clock
pin on ``clk``, with 5% late derate::

  clk  SS  22039 sinks  min 160.1  mean 438.4  max 469.4 ps  FAIL
  clk  TT  22039 sinks  min 121.6  mean 310.1  max 330.3 ps
  clk  FF  22039 sinks  min  99.6  mean 239.0  max 256.8 ps

Three trials of the tree followed, each through the whole flow, and the
flow's clock report (latest register, SS, derated) read:

=====================================  ==========  =============
tree                                   insertion   setup at SS
=====================================  ==========  =============
LVT, leaves at 37.5 ps                 458 ps      +4.4 ps
SLVT, leaves at 37.5 ps                422 ps      +4.5 ps
SLVT, clock routing on M6 and M7 only  429 ps      -63.5 ps
SLVT, leaves at 55 ps                  393 ps      +4.7 ps
SLVT, leaves at 65 ps                  420 ps      +4.8 ps
=====================================  ==========  =============

The flow now builds the SLVT tree with leaves at 55 ps (commit 96d0f4a). On
that layout sign-off's slack, electrical and routing checks pass in every
mode and corner (105 of 105 slack items), and ``make check-clock`` reads::

  clk  SS  22039 sinks  max 412.2 ps  FAIL
  clk  TT  22039 sinks  min 104.1  mean 271.9  max 294.5 ps
  clk  FF  22039 sinks  min  88.2  mean 215.9  max 232.5 ps

Sign-off's clocks check on that layout had not finished when its run was
stopped, so it is not recorded. The insertion delay still misses
380 ps and stays listed; a tree of fewer levels from the south pin to the
north SRAMs is the next step.

Mutant survivors
----------------

The mutant check (``signoff run signoff/maribo_cabac.toml --only mutants
-j 4``) ran at commit 1faaed5 and again at commit 1cb47ec, which added two
bench sequences. From the second run's report::

  PASS  mutants      2 of 2 items passed, 487 s
        all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
        control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - 1faaed5
     - 1cb47ec
   * - 9
     - engine 4's ``s4_tag`` inverted (group read)
     - survived
     - survived
   * - 10
     - ``op_pair && !op_ctx1[0]`` stuck at 1 in engine 4's ``read0`` (coder)
     - survived
     - survived
   * - 16
     - bit 0 of the engine number compared with ``skid_dest[0]`` in engine
       4's ``beat_waiting`` (distributor)
     - survived
     - caught by run ``wavefront``
   * - 104
     - ``~config_req & ~config_ack_sync`` stuck at 1 in ``config_start``
       (registers)
     - survived
     - caught by run ``dr6``

Survivor 16 was argued unreachable before, because a beat was thought to
wait in the skid buffer only while its engine's queue is full. That was
wrong. A beat that reaches the port in the cycle that the only skid entry
leaves is kept there for one cycle although its own queue has room, and its
engine may be asleep. With the mutant, engine 4 then stays gated while its
queue takes the beat, and the beat is lost. The wavefront run now sends a
``START`` to each engine in turn in the middle of another engine's context
set, which pops a beat every two cycles and so keeps the skid buffer in
that pattern. On the mutant the run stops with no progress on ``tdest`` 4.

Survivor 104 starts a configuration handshake on the write alone, so a core
register write that follows another with no idle cycle raises its request
while the first acknowledge is still on its way back. The dr6 run now sends
two such writes and requires the second to wait longer than a write from
idle. In that run the RTL takes 3 wait states from idle and 4 for the
second write, and the mutant 3 for both. The core still takes the value in
both, so only the wait shows the difference.

Survivors 9 and 10 stay, and we know of no input that shows them. The tag
of survivor 9 only tells apart the two groups that the bypass generator and
the scheduler may hold at once. Every later copy of it comes from
``s4_tag``, and each use compares two copies or picks one of the two
per-tag counters, which reset to the same values. The mutant swaps the
roles of the two counters and changes no output in any cycle. Survivor 10
makes engine 4's coder read bank 0, and write the word back two cycles
later, for every context-coded op, also when both bins sit in bank 1. Such
an op changes nothing in its bank 0 word, and the forwarding from the two
ops ahead covers the extra writes as well, so the word goes back as the
bank holds it. Only bits 63:56 are written as 0, and nothing reads them
(``SAVE`` sends them as 0). The check proves neither within its time and
sets aside extra reads but not extra writes, so both remain listed.

At commit 1cb47ec the bench's eleven runs take 4.0 s together (3.7 s at
1faaed5), and coverage (``--only coverage``) reads 98.3% of lines and 98.0%
of branches. Gate simulation was not run again with the new sequences.
