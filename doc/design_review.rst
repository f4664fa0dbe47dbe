Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below comes with the case that
showed it, the fix that went into the specification, and the test or run
that covers it now. A case whose test has not run yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR1
     - Row 1 of a wavefront slice started from the table while a decoder
       starts from the states saved after row 0's first CTU. Initializing
       on the first group put its first bin near cycle 68.
     - high
     - ``START`` beat ahead of the first group, table initialization by the
       distributor or a ``CONTEXT`` set from the input, ``SAVE`` sends the
       set on the output stream. The 12-cycle limit holds for groups accepted
       while the engine is idle, runs of groups that code no level included
       since the fixes of V6 and V7.
     - bench run ``test=wavefront`` (case ``wavefront``, four rows, decoded
       by the model's decoder in ``tests/test_model.py``); first-bin
       assertion in ``maribo_cabac``, also in cases ``empty_runs`` (V6) and
       ``delayed_runs`` (V7)
   * - DR2
     - One transform block was one packet with no destination, so one engine
       stalled the stream. About 3.5 bins a cycle for 16x16 blocks.
     - high
     - ``s_axis_tdest`` names the substream, substreams interleave group by
       group, and the distributor stalls only while the named queue is full.
     - bench run ``test=workload`` prints ``FIGURE bins_per_cycle``, goal
       ``bench_bins_per_cycle`` of at least 16
   * - DR3
     - Pairing only across banks left the common pairs single. A run of
       zeros in state 0 took 15 cycles for 15 flags.
     - high
     - States updated ahead of the range loop, two bins of one context
       chained, two contexts of one word read once, significance contexts of
       the quantization states in alternate banks.
     - pairing count of the model on the ``workload`` trace
       (``tests/cases/README.rst``), and the workload figure
   * - DR4
     - 4-bit magnitudes broke the Rice parameter. Neighbours (30, 5, 3, 2, 1)
       sum to 21 but to 6 when clipped at 15. Position (3, 3) also needs
       (4, 4) of the group below and to the right.
     - high
     - Magnitudes clipped to 50 or 51 keeping parity, in 6 bits, in two
       border words per group. The row word carries the right group's
       (0, 0), so two reads give all five neighbours.
     - case ``dr4`` in ``tests/cases`` (bench run ``test=extreme``), random
       blocks up to 32767 in the model's tests and the ``extreme`` case
   * - DR5
     - The two-bin range loop was counted at half its depth, about 890 ps in
       LVT at SS against 833 ps.
     - medium
     - LPS ranges precomputed for all eight intervals in the state stage and
       registered, the loop kept to two select, subtract and renormalize
       steps, budgeted in SLVT.
     - placed timing of the range registers at SS in the trial run
       (``runs/``), routed setup and hold in every mode and corner in the
       sign-off run of r03, and the early sign-off check in CI
   * - DR6
     - Toggle handshakes broke when one side reset alone. A core reset after
       an odd number of BIST starts started the March in function.
     - high
     - Four-phase level handshakes whose receiver follows the synchronized
       level during its own reset, the BIST as a level held by a TAP
       instruction, granted only when allowed and the datapath is empty.
     - bench run ``test=dr6``
   * - DR7
     - TAP flops with synchronous reset held unknown values while ``trst_n``
       was low and ``tck`` still, which reached the BIST select and the scan
       signature.
     - high
     - TAP flops cleared asynchronously by ``trst_n``, TAP outputs into the
       core forced to constants in ``test_mode``, BIST compare after the
       bypass mux.
     - bench run ``test=dr7``, also in gate simulation of the synthesized
       and final netlists from three random starts and from all ones (r03);
       a scan capture simulation is not built yet
   * - DR8
     - ``tap_tdo`` launched on the falling edge had 0 ns against a 10 ns
       output delay to the next rising edge.
     - medium
     - The 10 ns budget is set against the falling edge of ``tck``, at which
       the test controller samples.
     - output delay of ``tap_tdo`` against the falling edge in every mode's
       constraints (early sign-off check in CI), and the bench's TAP monitor,
       which fails when ``tap_tdo`` changes on a rising edge
   * - DR9
     - A checkerboard of bumps at 50 um gave 4% to 6% drop at 3 W/mm2
       against 2.4%.
     - medium
     - One bump array at a 50 um pitch, VDD and VSS in a checkerboard
       centred on the die (6 by 4 bumps, 12 for each rail). M8 and M9
       straps of 2.0 um every 6.25 um, in pairs either side of each bump
       column and row, M6 and M7 straps every 2.7 um over each macro, and
       the drop estimated at the floorplan with sign-off's feed points.
     - Sign-off's ``power`` and ``ir`` with that array as feed points (36
       for each rail): 2.22% on VDD and 1.96% on VSS at 179.2 mW (run r13,
       commit 6302c2a). On the release RTL the grid read 2.05% and 1.94%,
       against 2.53% and 2.10% with the release grid. The estimate at the
       floorplan (``make floorplan``) screens each grid change.
   * - DR10
     - The size ceiling of 164,000 cells lets synthesis reach 246,000 before
       the size check fails.
     - medium
     - No change. The ceiling is set on purpose. ``ENGINES`` is set from the
       cell count at the first synthesis, and the runs table tracks the
       count.
     - cell count at the first synthesis with the ``ENGINES`` decision in
       ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A CTU or row without coefficients sends no group, so a save tied to
       "the group that ends a row's first CTU" never happens and a flush
       tied to the last group is never coded.
     - high
     - ``SAVE`` and ``END`` are beat kinds of their own, valid without any
       group, also at once after ``START`` or a context set.
     - case ``wavefront`` (row 1's first CTU empty, row 2's last CTUs empty,
       row 3 empty), bench run ``test=wavefront``
   * - R2
     - Scan capture (``test_mode`` 1, ``scan_en`` 0) is timed in no mode, and
       clk and pclk flops can race when both pulse in one capture.
     - high
     - A fifth timing mode, ``capture`` (``test_mode`` 1, ``scan_en`` 0, at
       the shift rate with hold checked), and the test controller pulses
       ``clk`` and ``pclk`` in separate capture cycles (integration notes).
     - the early sign-off check in CI over all five modes, and setup and
       hold in capture at SS, TT and FF in the sign-off run of r03
   * - R3
     - The reset synchronizer's output falls at any phase of ``clk`` and
       reaches thousands of synchronous resets, so assertion can break setup
       and hold.
     - high
     - Two ordinary flops after each synchronizer drive every synchronous
       reset, so assertion is synchronous too and timed.
     - ``reset_sync``; bench runs ``test=resets`` and ``test=reset_min``
   * - R4
     - The crossing table gave toggles where the text required levels, so a
       second BIST start looked like an abort.
     - medium
     - Configuration is a four-phase level handshake, and the BIST request
       is a held level.
     - bench run ``test=dr6`` (two BIST starts without a reset)
   * - R5
     - The BIST could be granted while an engine still had a group's bins in
       its pipeline.
     - high
     - On a request the input closes, and the grant waits until every
       engine, the merger and the output register are empty. A substream
       open at the grant is reported as lost.
     - bench run ``test=dr6`` (BIST request during the workload)

Review of the binarizer at the coder's rate
-------------------------------------------

The new engine front end (plan, "Binarizer at the coder's rate") was given to
one reviewer with the requirements and the plan only, before its RTL was run
at the top level. Findings F2 and F5 to F8 asked for behaviour that the
block already had and the plan did not state, so their fix is in the text.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - A sparse group (levels 1 at positions 9 and 4) waits for the bypass
       generator, which was read as taking every position from 15 down, one
       a cycle, so its two sign bins leave in cycle 23 and the engine falls
       to about 1.1 bins a cycle.
     - high
     - The generator takes only positions with a codeword. It now also
       starts on the next group while the walker takes the last bypass bins
       of the one before, with per-group bit counts.
     - binarizer unit bench, sparse blocks: 2.192 bins a cycle, against
       2.190 before the change; bench run ``test=workload``
   * - F2
     - An all-zero group's row word carries the right group's (0, 0). If one
       flag both marked a slot valid and gave the
       ``coded_sub_block_flag`` context, one of the two would be wrong.
     - high
     - The corner's validity is the flag of the group that it belongs to,
       not of the group that stored it, and an all-zero group still writes
       its row word. Stated in the plan.
     - case ``dr4`` and random blocks in the unit bench, against the model
   * - F3
     - The estimate of about 17,000 cells an engine gives 143,900 cells for
       eight engines, against the budget of 13,500 cells an engine.
     - high
     - Not met. Measured at 19,701 cells an engine; with a one-entry queue
       about 17,800. The block was first built with six engines. The planned
       size is now corrected instead (plan, Sizes), and the block is built
       with eight engines, 154,912 cells.
     - synthesis at six, seven and eight engines, run records r06 and r10
   * - F4
     - With two queue entries and the group register, one long group of an
       engine fills its queue and stalls the stream for the other engines.
     - medium
     - Measured: the workload gives 11.43 bins a cycle on five engines
       (11.57 before) and 17.22 on eight (17.47 before). The queue then went
       to one entry for its size, which costs 1.4% on six engines (13.24
       against 13.43). It went to three beats with V4's second fix, where
       the workload gave 18.16 on eight engines (af14e06), and back to two
       at 2cd73a8 (V4).
     - bench run ``test=workload`` at five, six and eight engines, run
       record r06
   * - F5
     - A group behind a ``START`` could be walked while the table is still
       being written into the banks.
     - medium
     - The control passes no group to the binarizer until the initialization
       is done, and the 12-cycle limit applies to groups accepted while the
       engine is idle (interface document). Stated in the plan.
     - bench runs ``test=wavefront`` and ``test=extreme``
   * - F6
     - The right column word is replaced at the memory output by the second
       read and would be lost while the group waits.
     - low
     - A 48-bit register holds it; the below word stays at the output since
       no read comes before the group moves. Stated in the plan. Since V4's
       second fix a group that moves on as its below word is read takes
       that word from the output in the next cycle, before the next
       group's first read returns.
     - assertions in ``cabac_group_read`` that no read comes between the
       second read and the move, and that a row word written after its
       group moved on meets no read but the next group's right read
   * - F7
     - An engine's gated clock would not pass a reset to an idle engine.
     - medium
     - The gate's enable already holds the reset and two cycles after it.
     - four-state check after reset, bench run ``test=resets``
   * - F8
     - A BIST granted with groups waiting would overwrite their words.
     - medium
     - Already fixed by R5: the input closes and the grant waits for every
       engine to drain.
     - bench run ``test=dr6``

Review of the eight-engine plan
-------------------------------

The plan for eight engines and 25 macros was given to one reviewer with the
requirements and the plan only, who worked the cases that change with the
engine count. E2 to E6 describe behaviour that the RTL already has and the
plan did not state, so their fix is in the plan's text.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - One engine with a heavy group paces the whole stream. With beats
       round robin over eight substreams, a 32x32 block of large levels on
       one of them (about 38 cycles a group) and small groups of about six
       cycles on the others gives about 8.9 bins a cycle, where a stream
       that could feed the idle engines would give about 18.
     - high
     - No change to the ports, which the plan fixes. The interface states
       that the quantizer keeps the rate only by sending each substream's
       beats in proportion to its work, and that a substream with much
       more work than the others sets the pace of the stream. The two skid
       entries let beats for other engines pass a blocked one, which
       absorbs short differences only.
     - bench run ``test=workload`` (16.97 bins a cycle, run r10). No run
       measures a skewed trace; listed as a limit of the interface.
   * - E2
     - Beats for engines 3, 3 and 5, engine 5 idle: the second beat for
       engine 3 waits for its queue, and the beat for engine 5 would wait
       behind it and miss the 12-cycle limit.
     - medium
     - The distributor already issues the oldest of its two skid entries
       and its input register whose queue has room, so the beat for engine
       5 passes. Stated in the plan.
     - first-bin assertion in every bench run, whose condition excludes
       only earlier beats for the same engine
   * - E3
     - A ``CONTEXT`` or ``GROUP`` beat right behind a ``START`` could reach
       the banks while the table is still written, up to 512 cycles with
       eight engines initialized in turn.
     - medium
     - The engine takes no beat from its queue until its initialization is
       done, as F5 states. Stated in the plan.
     - bench runs ``test=wavefront`` and ``test=random``; the coder's
       assertion that an external write never meets a context write-back
   * - E4
     - The plan gives no drain order for the merger. Draining in substream
       order would let one full queue stall the input stream while the
       substream ahead of it can never end.
     - medium
     - The merger already reads its queues round robin from the substream
       after the last one read, and takes engine words round robin, and
       every output word carries its substream in ``m_axis_tdest``. Stated
       in the plan.
     - bench runs with output backpressure (``test=random``,
       ``test=extreme``) and ``test=workload``
   * - E5
     - ``ENGINES = 9`` would need 9 x 32 = 288 words of a 256-word buffer.
     - low
     - The merger already uses 16-word queues above eight engines. Stated
       in the plan.
     - elaboration at nine engines in the floorplan trial (run r07); no bench
       run at nine
   * - E6
     - A 64-word register file sees all 256 March addresses, so a compare
       that is not aligned with in-range reads would set false fails or
       skip address 63.
     - medium
     - The wrapper gates its reads and writes to the low quarter and
       compares only two cycles after a read that it issued. Stated in the
       plan.
     - bench runs ``test=bist_pass`` (25 flags clear) and
       ``test=bist_fault``; BIST unit bench
   * - E7
     - The plan's scan examples (986 flops in no chain, lengths up to 693)
       come from earlier layouts and do not match chains of 745 and 746.
     - low
     - Each example names the run it comes from, and the chain figures are
       those of the eight-engine layout.
     - ``make scan-chains`` on the layout of run r10 (48 rules)
   * - E8
     - 154,912 synthesized cells are far above the specification's 82,000
       and above the 110,000 that the requirements expect one sign-off
       level to fit, so the block should drop to five engines.
     - high
     - No change. The specification's cell counts are estimates, the
       engine count is set by the rate, and five engines reach about 11.5
       bins a cycle. Sign-off's size check holds the synthesized count to
       1.5 times the locked ceiling and passes. Each sign-off group's time
       and peak memory were measured at eight engines on this machine.
     - sign-off ``size``; each group's time and memory in run r10

Checks of release v2.0
----------------------

Release v2.0 was checked against the requirements, the H.266 clauses that
the interface document names, and the documents. The defects V1 to V7
were mended in the RTL, V4 only in part, each with a test that failed
before the mend. V6 was found by reading the RTL of the third fix of V4,
and V7 with traffic in which the distributor issues an older waiting beat
first. The held context words of V4 change the coder and scheduler, its
second fix changes the engine's queue and the front of the binarizer, its
third fix changes the front and the walker, and the fixes of V6 and V7
change the front again. None of these changes has had a review of its own.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - V1
     - START and END on one substream gave the bytes FE C0, where
       EncodeFlush (H.266, clause 9.3.5) ends with the alignment one and
       zeros, FE 80. Every substream carried one 1 bit too many, and a
       decoder that checks the stop pattern rejects it.
     - high
     - The terminating op shifts nine bits, and the packer's closing one
       is the flush's last bit. The model appends only zeros, and its
       decoder checks the stop pattern.
     - every bench run that compares output words; ``tests/test_model.py``
       (the old ending is rejected)
   * - V2
     - ``STATUS.BUDGET`` stayed 1 after the budget was raised above the
       count or ``BIN_COUNT`` was cleared, and a write of 1 cleared it.
     - medium
     - Each snapshot copies the core's budget flag into ``BUDGET``, and a
       write to it has no effect.
     - bench run ``test=budget``; CSR unit bench
   * - V3
     - A core reset up to about 50 ns after the March's done left RESULT
       reading done with pass 0, and the rerun's result was never copied.
     - medium
     - The BIST controller holds pass and the fail map from the edge where
       done rises, and the TAP copies them once for every rise of its
       synchronized done.
     - extra bench ``maribo_cabac_bist_reset_tb`` (a minimum core reset
       swept across the end of the March); BIST unit bench
   * - V4
     - Typical residual content (levels 1 to 3, about 80% of the bins
       context coded) falls short of 16 bins a cycle. Eight identical
       substreams in strict turn (``context_heavy``) coded 15.54 (run r13),
       since two context-coded bins in different words of one bank took a
       cycle each. With that mended, on the RTL of e65e6aa, three of five
       strict-turn traces coded 13.48 to 14.13 and eight different
       substreams sent by least work 12.31, since an engine held one beat
       and one group ahead of its walker and ran dry in a run of small
       groups (table below).
     - medium
     - First, each bank's last-used word is held in a register in the
       coder, and a pair may use two words of one bank when one of them
       is held (run r13). Second, at af14e06, the engine's queue went to
       three beats, a prepared group register was placed between the
       queue head and the group register, and a group moves on from the
       head as its below word is read. Third, at 94cf5a6, a group that
       codes no level leaves the head as its right word is read, and only
       its near flag is kept, in a list of up to seven (two cycles at most
       when it begins on an idle engine, see V6 and V7) that rides with the
       next group. The walker codes the listed flags two an op, and an odd
       last flag with that group's own ``coded_sub_block_flag``. A list
       goes on alone when it is full, or when the head holds no group or a
       block's first group. With the list the third beat of the queue no
       longer paid for itself. It cost about 700 cells an engine, the by-work
       traces reached 16 without it, and the strict-turn traces gained up to
       0.3 with it but missed 16 either way. The first layout of the
       three-beat RTL synthesized to 187,292 cells and missed setup by
       49.7 ps after its ECO, so the queue went back to two beats at
       2cd73a8. At 2cd73a8 seven of the ten rate cases reach 16 (all four
       by work, two of five in strict turn, and ``held_words``).
       ``context_heavy_2`` to ``_4`` stay below it and open. There the
       walker is busy in 89.5 to 92.1% of the cycles and waits for input
       in 4.6 to 6.0%, because in strict turn each engine is sent one beat
       in eight cycles and a burst of groups that code no level, one bin a
       beat, reaches all eight engines at once. Their ops carry 2.03 to
       2.10 bins, so eight engines without an idle cycle would reach at
       most 16.2 to 16.8. At 94cf5a6, queues of four and six beats gained
       at most 0.4 at the input and 0.2 on the coders' own count over
       three. By work the walker is busy in 96.8 to 98.6% of the cycles
       and the ops carry 2.07 to 2.09 bins. These counts come from a
       per-cycle monitor, not in the repository, at 2cd73a8, and from the
       reference model. The model's estimates for other pairing rules are
       in the second table below.
     - extra bench ``maribo_cabac_rate_tb`` with the seven cases at or
       above 16, and ``make rate-bench`` for all ten, at 2cd73a8 (run r13
       for the held words)
   * - V5
     - A minimum core reset during the March, or after it with the request
       still high, opened the input at the fifth ``clk`` edge after
       ``rst_n`` rose. A ``START`` taken then was open at the rerun's grant
       and set ``LOST``, and its ``GROUP`` and ``END`` set
       ``FORMAT_ERROR`` after the request fell, so the substream never came
       out.
     - medium
     - The BIST controller holds the input from the cycle in which its
       synchronized request and ``BIST_ALLOW`` are both 1, not only from
       its HOLD state, so the distributor's ready register cannot lag it.
     - extra bench ``maribo_cabac_bist_hold_tb`` (engines 3 and 7, a reset
       during and after the March)
   * - V6
     - A group that codes only ``coded_sub_block_flag`` = 0 waited in the
       list of V4's third fix for the group behind it when that group was
       already in the queue. When three such groups were sent back to back
       to an idle engine and a group with levels of the same block followed
       at once, the first one's bin left the coder in cycle 13 by the
       pipeline's count, against the limit of 12, and with seven in cycle
       17.
     - medium
     - A list begun while the prepared and group registers are empty goes
       on two cycles after its first flag at the latest, or as soon as the
       head holds no group, so its first bin stays within 12 cycles (the
       fix of V7, which replaced a limit of three flags). A list begun
       behind a busy engine still holds up to seven, since no first-bin
       limit applies there.
     - extra bench ``maribo_cabac_rate_tb``, case ``empty_runs`` (runs of
       1 to 9 such groups on engines 0 and 1, each reaching an idle engine
       after a gap of 200 cycles), judged by the first-bin assertion in
       ``maribo_cabac``. It failed 14 times on 94cf5a6, once for each run of
       three or more on each engine, and passes from acf4127.
   * - V7
     - A group that codes no level, accepted for an idle engine in the
       cycle in which the distributor issued an older waiting beat for
       another engine, reached its queue a cycle late. With two more such
       groups behind it, or one more and then a group with levels, the
       list of V6's fix went on in cycle 6, and its first flag was coded
       in cycle 13 against the limit of 12. Such arrivals come from
       ordinary traffic that interleaves the groups of several substreams.
     - medium
     - A list begun while the prepared and group registers are empty goes
       on two cycles after its first flag at the latest, with the group at
       the head if that group moves then and alone otherwise. Its first
       flag reaches the head by cycle 3, since the skid buffer lets at most
       one older beat go first, so its first bin leaves by cycle 12. Every
       rate case gave the same figure at 1aa7d4f as at 2cd73a8.
     - extra bench ``maribo_cabac_rate_tb``, case ``delayed_runs`` (17 runs
       on each of four engines, 13 of them behind back-to-back groups for
       a second engine, some with gaps of one or two cycles), judged by the
       first-bin assertion. It failed 20 times on e1b8273, five runs on
       each engine, and passes at 1aa7d4f.

The rate cases of V4 give these bins a cycle at the input, from 10% to 90%
of the bins. The ``context_heavy`` traces arrive in strict turn and the
``context_mixed`` traces by least work. The first column was measured on
the RTL of e65e6aa (release run r14 at 9e48cde, and ``make rate-bench`` on
that RTL for the traces added after it), the second with ``make
rate-bench`` and the bench run ``test=workload`` at af14e06, the third
with ``make rate-bench`` at 94cf5a6 (three beats and the list), and the
fourth with ``make rate-bench`` at 2cd73a8 (two beats and the list). No
workload figure was taken at 94cf5a6 or 2cd73a8.

Because the engine queues let acceptance run a few beats ahead of coding,
the figure at the input is not the coders' own rate. A probe that counted
the bins as the coders code them read ``context_mixed`` at 16.34 against
16.07 at the input at 2cd73a8, and ``context_heavy_4`` at 14.97 against
15.37. At 94cf5a6 the two counts differed by up to 0.7 bins a cycle, and
the four ``context_mixed`` cases coded 16.19 to 16.42 on the coders'
count. The bench does not report the coders' count, and this weakness is
not mended.

======================  ========  ========  ========  ========
case                    e65e6aa   af14e06   94cf5a6   2cd73a8
======================  ========  ========  ========  ========
workload                17.61     18.16     (none)    (none)
``held_words``          17.00     17.00     17.00     17.00
``context_heavy``       16.36     17.45     17.72     17.41
``context_heavy_1``     16.63     17.12     17.26     17.18
``context_heavy_2``     13.48     14.50     14.82     14.65
``context_heavy_3``     14.13     14.76     15.12     14.97
``context_heavy_4``     14.13     15.29     15.68     15.37
``context_mixed``       12.31     15.44     16.01     16.07
``context_mixed_1``     12.67     15.67     16.14     16.13
``context_mixed_2``     12.51     15.62     16.27     16.14
``context_mixed_3``     12.84     15.77     16.36     16.38
======================  ========  ========  ========  ========

The model's pairing schedule at af14e06 gives these bins an op for the
pairing rule of the RTL of that commit and for two changes that are not
made:

=====================================================  ===================  =================
pairing                                                ``context_heavy_2``  ``context_mixed``
=====================================================  ===================  =================
one held word a bank (the RTL of af14e06)              2.05                 2.06
two held words a bank                                  2.08                 2.09
no bank conflicts, and pairs across group boundaries   2.17                 2.18
=====================================================  ===================  =================
