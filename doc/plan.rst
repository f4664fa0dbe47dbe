Maribo-CABAC design plan
========================

Maribo-CABAC is the residual CABAC encoder of a VVC broadcast encoder chip.
The chip carries two copies, one for each encoding pipeline. The
specification asks for eight wavefront substreams at once, each in its own
engine, 16 bins per core clock cycle at 1.2 GHz, about 82,000 cells and 25
SRAM macros. The block is built with six engines and 19 macros, the most
that fit one sign-off level (see Sizes), and codes 13.24 bins a cycle on the
workload. What the block does at its ports is
specified in the interface document. This plan covers how it is built.

Data flow
---------

A beat from the quantizer is registered by the distributor and sent to the
engine that ``s_axis_tdest`` names. Each engine has a one-entry queue. The
stream stalls only while the named engine's queue is full, so the quantizer
keeps the stream moving by interleaving substreams group by group.

An engine turns a coefficient group into bins and codes them. Its words go
through a small word FIFO to the merger, which stores them in the shared
substream buffer (a 32-word queue for each substream) and sends them on the
output stream. The merger also adds up the bins that the engines code, for
the per-slice budget.

Engine pipeline
~~~~~~~~~~~~~~~

Cycles count from the acceptance of a beat on an idle engine.

=====  ==================  ==================================================
cycle  stage               work
=====  ==================  ==================================================
1      distributor         input register slice, engine select
2      queue, read         one-entry beat queue; right group's column word read
3      read                below group's row word read, own column word written
4      move                own row word written; the group, its neighbour
                           words, quantization states, pass-1 flags and signs
                           move into the group register
5      fill                template units fill the contexts of the first two
                           positions; the walker starts the group
6      walk                two context-coded bins or up to eight bypass bins;
                           op registered
7      context read        one word from each context bank
8      state               forwarding, both bins' updates, LPS ranges
9      range               range update for both bins in series
10     low                 low register, outstanding bits, bit emission
=====  ==================  ==================================================

The first bin of a group leaves the coder in cycle 10, two cycles inside the
limit of 12. The engine codes two context-coded bins or up to eight bypass
bins a cycle, never both in one cycle.

Binarizer at the coder's rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coder takes at most two context-coded bins or eight bypass bins a cycle,
so the binarizer only has to find that many. It keeps one group in a group
register and walks it, instead of working out every position of every group
in flight. A group stays at the head of the beat queue while its neighbour
words are read and its own are written (cycles 2 to 4). The right word is
held in a 48-bit register, because the second read replaces it at the
memory output, and the below word stays at the output, since no other read
comes before the group moves. The group then moves into the group register
and its queue entry is freed. A group that codes no level needs no below
word and is ready a cycle earlier.

The group register holds the magnitudes (15 bits) and signs of the 16
levels, the right group's column word and the below group's row word, the
quantization state in front of every position, the pass-1 flag of every
position, the packed signs and the group's header fields. The states, the
flags and the packed signs depend only on the group's own levels and on the
state that the previous group left, so they are computed from the queue head
as the group moves.

Two template units fill in the context fields of the group (significance
set and offset, and the gt1, par and gt3 index, 11 bits a position) two
positions a cycle, from the group's first position down, starting in the
cycle after the move. Each unit selects the five template neighbours of its
position from the group register first and then adds their pass-1 values
once. The walker keeps the scan position ``a`` and the bin slot, and takes
the fields of ``a`` and ``a - 1`` from that register by a one-hot select. It
issues the header bins, the last position suffix, the
``coded_sub_block_flag`` and pass 1 as before, two bins an op wherever the
pairing rule allows, so its ops are the model's pairing schedule. It starts
a group a cycle after the move at the earliest and moves at most two
positions a cycle, so it never overtakes the fill. With the units inside
the walker's position loop the loop took 1.34 ns at SS in synthesis.

Bypass bins come from a generator that runs beside the walker from the move
of the group. It takes one position with a codeword a cycle, from the
highest down, and skips positions without one. A third template unit adds
the five neighbours' clipped magnitudes of the selected position for its
Rice parameter. The value and codeword stages and the 64-bit ring are as
before, and the walker takes up to eight bins an op from the ring once
pass 1 is done. The group register is given up as soon as the walker is past
pass 1 and the generator has selected its last codeword, so the next group
moves in, and its fill and its generator start, while the walker still takes
the last bypass bins of the group before. Bits are therefore counted for two
groups, by a tag that alternates.

The beat queue keeps one entry, since the group register behind it already
holds the next group. An engine therefore holds two groups besides the one
being walked out, against five or more before. On six engines the workload
rate is 13.24 bins a cycle with one entry and 13.43 with two, and the second
entry with its read select costs about 1,600 cells an engine.

Size after the change
~~~~~~~~~~~~~~~~~~~~~

The sizes of one engine at SS, per module as one instance, before the change
(synthesis of commit 920b5b6, five engines) and after the front end alone
(eight engines) are:

==========================  ============  =========  ============  =========
part                        before cells  registers  after cells   registers
==========================  ============  =========  ============  =========
beat queue                  1,123         551        1,138         551
group read and register     1,105         458        2,164         549
template                    4,333         966        (removed)
bin list                    1,028         0          (removed)
scheduler and walker        2,186         414        2,419         248
bypass generator            1,862         245        2,310         245
binarizer top               (in bin list)            721           0
coder with its low stage    4,871         555        5,041         555
packer                      2,855         583        2,693         583
three SRAM wrappers         1,053         207        1,059         207
control and clock gate      1,146         24         2,156         24
engine                      21,562        4,003      19,701        2,962
==========================  ============  =========  ============  =========

The registers fell by a quarter, but the template units, the one-hot
selects and the fill cost nearly as much logic as the 16 parallel template
sums that they replace, because a 16-way select of five neighbours is no
smaller than the adders of every position. Synthesis also moves part of the
units' logic up into the engine's own cells. Eight engines synthesize to
167,359 cells, far beyond the 110,000 that one sign-off level fits. With the
one-entry queue eight engines are 156,184 cells, seven 137,445 and six
116,117. The coder, packer, SRAM wrappers and control are about 10,900
cells of an engine on their own, so the budget of 13,500 cells is out of
reach without changing the coder and the packer. Six engines are the largest
count that fits (runs table, r06).

Two reads per group are enough. Position (3, 3) of a group needs (0, 0) of
the group below and to the right. That group was coded before the group
below, and the group below read it as part of its own template, so the
group below appends it to the row word that it writes. A group then reads
the right group's column word and the below group's row word only.

In an encoder every bin value is known before it is coded, so probability
states do not depend on the range. The state stage therefore updates both
bins' contexts ahead of the range loop, chains two bins of one context
through two updates, and registers the first bin's LPS range for all eight
values of the range's top bits. The second bin's table would not fit in the
state stage, so only its top six probability bits are registered, and the
range stage builds its table while the first bin's step runs. The range stage keeps only two serial steps of an
8:1 select, a 9-bit subtraction, the MPS or LPS choice and the
renormalization shift. The low register and the outstanding bit count are
updated one stage later from registered tuples of range, LPS range, bin and
shift. Bypass bins update the low register by a shift and one product of the
range.

A state written in one cycle reaches the next cycles' bins through
forwarding, never through the SRAM. Write-back is issued one cycle after the
state stage from its output register, and a read on the same edge as a write
returns the old word, so the state stage compares its word addresses with
the two pairs ahead of it and takes the newest match.

Units
-----

Every unit is one SystemVerilog module in ``rtl/``, in a file of its name.

.. list-table::
   :header-rows: 1

   * - module
     - count
     - job
   * - ``maribo_cabac``
     - 1
     - top level, clock and reset distribution, test-mode muxes
   * - ``cabac_distributor``
     - 1
     - input register and skid buffer, engine select, initializer
   * - ``cabac_init_table``
     - 1
     - initial contexts of one word pair from QP and type
   * - ``cabac_engine``
     - ENGINES
     - queue, control, binarizer, coder and packer of one substream
   * - ``cabac_beat_queue``
     - ENGINES
     - one-entry beat queue
   * - ``cabac_binarizer``
     - ENGINES
     - neighbour words, group register, walker and bypass generator (cycles 2 to 6)
   * - ``cabac_coder``
     - ENGINES
     - context banks, state, range and low stages (cycles 7 to 10)
   * - ``cabac_packer``
     - ENGINES
     - bits into 64-bit words, byte alignment, word FIFO
   * - ``cabac_merger``
     - 1
     - word collection, substream buffer, output register, bin count
   * - ``cabac_csr``
     - 1
     - APB registers and the handshakes to and from ``clk``
   * - ``cabac_mbist``
     - 1
     - BIST grant and March C- sequencer
   * - ``cabac_tap``
     - 1
     - IEEE 1149.1 controller, instruction and data registers
   * - ``sram_regfile``
     - 3 ENGINES
     - ``fakeregfile_64x64`` wrapper with test bypass and BIST compare
   * - ``sram_buffer``
     - 1
     - ``fakeram_256x64`` wrapper with test bypass and BIST compare
   * - ``clock_gate``
     - per gated group
     - ``ICGx1_ASAP7_75t_R`` wrapper, test enable on ``scan_en``; layout
       resizes the gate
   * - ``sync_bit``
     - per crossing bit
     - two-stage synchronizer
   * - ``reset_sync``
     - 3
     - reset synchronizer with synchronous assertion and test bypass

Unit interfaces
~~~~~~~~~~~~~~~

All core signals are in the ``clk`` domain and active high unless named
``_n``. ``rst`` is the core's synchronous reset from ``reset_sync``.

Distributor to engine ``e`` (the beat bus is shared and registered):

=====================  ===  =================================================
signal                 dir  meaning
=====================  ===  =================================================
``beat_valid[e]``      out  a beat for engine ``e`` on the bus this cycle
``beat_data[255:0]``   out  ``s_axis_tdata`` of the beat
``beat_user[23:0]``    out  ``s_axis_tuser``
``beat_last``          out  ``s_axis_tlast``
``queue_ready[e]``     in   engine ``e``'s queue can take a beat this cycle
``init_req[e]``        in   engine asks for its initial contexts, held to done
``init_qp[e][5:0]``    in   slice QP, valid with ``init_req``
``init_type[e][1:0]``  in   initialization type
``init_we[e]``         out  write one word pair into engine ``e``'s banks
``init_addr[5:0]``     out  word address, shared
``init_data0[63:0]``   out  bank 0 word, shared
``init_data1[63:0]``   out  bank 1 word, shared
``init_done[e]``       out  one-cycle pulse after the 64th pair
=====================  ===  =================================================

``queue_ready[e]`` is a registered signal that is 1 when the queue has a free
entry and no beat for it is on the bus. The distributor sends at most one
beat a cycle. It serves one initialization at a time, in engine order.

Binarizer to coder (the op, registered at the end of cycle 6):

======================  ===================================================
signal                  meaning
======================  ===================================================
``op_valid``            an op for the coder this cycle
``op_kind[1:0]``        0 context-coded, 1 bypass, 2 terminating bin and flush
``op_ctx0[7:0]``        context index of the first bin
``op_bin0``             value of the first bin
``op_pair``             a second context-coded bin follows in the same op
``op_ctx1[7:0]``        context index of the second bin
``op_bin1``             value of the second bin
``op_count[3:0]``       number of bypass bins, 1 to 8
``op_bits[7:0]``        bypass bins, the first in bit ``op_count - 1``
``op_hold``             from the coder: issue no op in the next cycle
======================  ===================================================

The scheduler pairs two consecutive context-coded bins unless they lie in
different words of one bank. Pairing never changes the bitstream. ``op_hold``
comes from the packer's credit and is registered.

Coder and packer ports, besides the op:

=========================  ===  ==============================================
signal                     dir  meaning
=========================  ===  ==============================================
``start``                  in   new substream: range 510, low 0, first bit
``ext_we``                 in   write ``ext_addr`` of both banks
``ext_addr[5:0]``          in   word address for ``ext_we`` and ``save_re``
``ext_data0[63:0]``        in   bank 0 word
``ext_data1[63:0]``        in   bank 1 word
``save_re``                in   read ``ext_addr`` of both banks
``save_data0[63:0]``       out  bank 0 word, the cycle after ``save_re``
``save_data1[63:0]``       out  bank 1 word
``ctx_word_valid``         in   a saved context word for the word FIFO
``ctx_word_data[63:0]``    in   the word
``ctx_word_last``          in   the 128th word
``ctx_word_ready``         out  the FIFO takes the word
``busy``                   out  an op is in cycles 7 to 10 or bits wait in the packer's input
``bins_coded[3:0]``        out  bins coded this cycle
``word_valid``             out  a word for the merger
``word_data[63:0]``        out  eight bytes, first byte in bits 7:0
``word_ctx``               out  a context word
``word_last``              out  last word of a substream or context set
``word_bytes[3:0]``        out  valid bytes, 1 to 8
``word_ready``             in   the merger takes the word
=========================  ===  ==============================================

The engine's control takes beats from its queue. A ``GROUP`` goes to the
binarizer. ``START``, ``CONTEXT``, ``SAVE`` and ``END`` wait until the
binarizer and coder are empty, then ``START`` resets the coder and requests
initialization, ``CONTEXT`` writes its four words in two cycles, ``SAVE``
reads both banks and sends 128 words, and ``END`` issues the terminating op.

Engine to merger and core status: ``word_*`` as above, ``bins_coded[3:0]``,
``drained`` (queue, binarizer, coder and word FIFO empty and no context
operation running), ``open`` (a substream has started and not ended).

BIST bus from ``cabac_mbist`` to every wrapper, registered and shared:

======================  =================================================
signal                  meaning
======================  =================================================
``bist_en``             the BIST owns the macros, functional ports ignored
``bist_we``             write the pattern at ``bist_addr``
``bist_re``             read ``bist_addr``
``bist_addr[7:0]``      address; a 64-word macro ignores operations at 64 and above
``bist_data``           pattern bit, written to all 64 bits
``bist_cmp``            compare the read data this cycle
``bist_expect``         expected bit for all 64 bits
``bist_clear``          clear the fail flag
``bist_fail``           from each wrapper, the sticky fail flag
======================  =================================================

The wrapper compares after its test-mode bypass mux. ``bist_cmp`` is two
cycles after the ``bist_re`` that it checks: one for the macro and one for
the compare register.

Memories
--------

========================  =====================  ==========  =========================
memory                    macro                  count at 6  contents
========================  =====================  ==========  =========================
context bank 0 and 1      ``fakeregfile_64x64``  12          128 contexts each, two a word
magnitudes                ``fakeregfile_64x64``  6           32 slots of two border words
substream buffer          ``fakeram_256x64``     1           32 words for each substream
========================  =====================  ==========  =========================

Both macros read synchronously. The read data of a 64x64 register file
appears after the read edge and holds until the next read. A read and a write
of one address on one edge return the old word. ``fakeram_256x64`` has one
port and does one read or one write a cycle.

The magnitude slot of group ``(gx, gy)`` is ``8 (gy & 3) + gx``. Groups on
the anti-diagonals ``d + 1`` and ``d + 2`` of the group scan are the only ones
that a group on ``d`` reads. A group four rows below shares the slot but lies
on ``d + 4``, so it is no longer needed when the slot is rewritten. Word
``2 slot`` is the column word (columns 0 and 1, rows 0 to 3, ``x`` fastest
inside a row) and ``2 slot + 1`` the row word (rows 0 and 1, columns 0 to 3,
then the right group's (0, 0)). A magnitude is ``min(A, 50 + (A & 1))`` in 6
bits. The clip keeps the parity that ``P`` needs and changes no Rice
parameter, because any neighbour above 49 already drives the clipped sum to
30 or 31, which both give ``k = 3``.

A slot's words are valid only for groups of the current block that were
coded. The binarizer keeps one flag for each of the 64 groups of a block,
cleared by a first group, for the slot validity and for the
``coded_sub_block_flag`` context.

Clocks and resets
-----------------

=================  =============================================================
crossing           scheme
=================  =============================================================
pclk to clk        configuration: four-phase level handshake, data held until acknowledged
clk to pclk        status and bin count: four-phase handshake with a held snapshot
tck to clk         BIST request: held level, two-stage synchronizer
clk to tck         BIST done: two-stage synchronizer; result and granted qualified by done
=================  =============================================================

Every ``clk`` and ``pclk`` flop except those of the reset synchronizers has a
synchronous reset or none, because ASAP7's scan flops have no asynchronous
reset. Each ``reset_sync`` has two stages cleared asynchronously by its pin,
then two ordinary flops of its domain, so that reset assertion reaches every
flop on one edge and setup and hold of the reset network are timed. The TAP's
flops are ``DFFASRHQNx1`` cleared by ``trst_n``, because IEEE 1149.1 requires
the reset without ``tck``.

During its own reset, each handshake receiver copies the synchronized request
level into its edge detector, so a reset on one side alone creates no edge.

Modes
-----

===========  ==========================  ==================================  =================================================
mode         clocks                      case analysis                       what it times
===========  ==========================  ==================================  =================================================
``func``     clk 833.3 ps, pclk 10 ns,   ``test_mode`` 0, ``scan_en`` 0,     function, APB and TAP
             tck 20 ns                   BIST select 0
``shift``    clk 10 ns, pclk 10 ns,      ``test_mode`` 1, ``scan_en`` 1      scan chains, lockup latches, hold on scan paths
             tck 20 ns
``bist``     clk 833.3 ps, pclk 10 ns,   ``test_mode`` 0, ``scan_en`` 0,     BIST through the wrappers at speed
             tck 20 ns                   BIST select 1
``tap``      clk 833.3 ps, pclk 10 ns,   ``test_mode`` 0, ``scan_en`` 0      TAP instructions and data registers
             tck 20 ns
``capture``  clk 10 ns, pclk 10 ns,      ``test_mode`` 1, ``scan_en`` 0      scan capture, hold of the bypass registers' paths
             tck 20 ns
===========  ==========================  ==================================  =================================================

Test
----

Full scan on 32 chains of equal length within 1%, stitched by placement.
Clock gates take ``scan_en`` on their test enable. In ``test_mode`` each SRAM
wrapper replaces the read data by a bypass register that captures the write
data, the reset synchronizers pass the reset pins straight through, and the
TAP's request into the core is held at 0, so no chain output can go unknown.
The BIST compare reads after the bypass mux. The TAP's flops stay out of the
chains.

The chains are stitched after the first global placement. The core is cut
into 64 columns, and the order runs down one column and up the next from
the west edge, so each chain covers about two columns. The 153 APB flops go
in as one group after the core flop nearest their centre. Where the group
would reach the end of a chain, it starts the next chain instead, because
the scan outputs are timed against ``clk`` in every mode and a chain ending
on a ``pclk`` flop would make a crossing at its port. A DLLx1 lockup latch on
the launching flop's clock stands at each change between ``clk`` and
``pclk`` flops (one, in chain 20, on the six-engine layout of commit
156b75c). The order is cut into 32 chains of 572 and 573 flops, chain N
from ``scan_in[N]`` to ``scan_out[N]``, and a chain that would end on a
synchronizer's first stage swaps its last two flops.
Each SDFHx flop has only QN, so the bit inverts at every flop.

Scan checks
~~~~~~~~~~~

``make scan-chains`` traces the 32 chains of the routed DEF (or of the placed
one before routing) from ``scan_in[N]`` to ``scan_out[N]`` and checks that
every scan flop sits in exactly one chain, that the lengths lie within 1%,
that a lockup latch on the launching clock stands at each change between
``clk`` and ``pclk`` and nowhere else, that no chain ends on a synchronizer's
first stage or on a ``pclk`` flop, and that every SE pin reaches ``scan_en`` through a buffer tree
of at most 64 pins a net. It writes the chain and BIST description
``scan_chains.json`` for the chip's test controller. The chains come from
the DEF. The TAP's codes and register lengths, the BIST register bits and
the March length are read from the RTL, and the fail flag order is found by
tracing each SRAM wrapper's fail flop to the TAP's result register, so
nothing in it depends on the engine count. ``make scan-shift`` then
simulates a flush and an LFSR load and unload on the netlist, at 100 MHz with
``test_mode`` and ``scan_en`` at 1, and compares every scan output bit with
the description.

A copy of the placed DEF in which flop 300 of chain 5 takes its SI from flop
100 of chain 20 breaks four chain rules (chain 5 open, chain 20 forked, 986
flops in no chain, lengths 100 to 693), and its shift simulation ends with
SCAN SHIFT FAIL (chain 5 matches no length, 724 bits wrong). The layout of
commit d3cd555, whose chain 19 ends on ``u_csr.rdata_q[10]``, breaks the
rule on the last flop's clock. The simulation
runs without delays, so a missing lockup latch, hold on the scan paths and an
SE pin on the wrong static net are left to the chain check and the shift
mode's timing.

``make scan-capture`` simulates one pseudo-random pattern on the final
netlist in four states. After the setup sequence of the description every
chain flop is unknown. All 32 chains are loaded in parallel from a 32-bit
LFSR (x^32 + x^22 + x^2 + x + 1, seed ``0x9E3779B9``) for twice the longest
chain, and every output bit of the second half must equal the bit loaded
one chain length earlier with the chain's parity. Then ``scan_en`` falls and
``clk`` and ``pclk`` each capture once, in separate cycles, and all chains
are unloaded into a 32-bit signature register with the same polynomial. The
run fails on any unknown unloaded bit, on a chain that does not shift its
load through unchanged, and when a capture pulse changes no flop of its
clock. The signature of a passing run goes into the description. The
chip's controller corrects chosen bits of its generator, which the
simulation leaves out.

A copy of the netlist in which the bypass register of one SRAM wrapper no
longer reaches the read data (``SCAN_CAPTURE_CUT=u_merger.u_buffer``) ends
with SCAN CAPTURE FAIL, with 66 unknown bits in chains 19 and 30 (run r05).

Sizes
-----

The size follows from the bin rate. One engine codes two context-coded bins
a cycle, or up to eight bypass bins, and the model's pairing schedule on the
workload trace gives about 2.6 bins a cycle for each engine before the
bubbles between groups. Eight engines therefore leave room above the 16 bins
a cycle that the block must sustain. The sizing parameter ``ENGINES`` can
move from 5 to 9 after the first synthesis, and the cell count, not the bin
rate, decides it.

The macros take a fixed area. A ``fakeregfile_64x64`` is 8.36 um by 28.0 um
(234 um2) and the ``fakeram_256x64`` 16.72 um by 42.0 um (702 um2), so 24
register files and the buffer take 6,320 um2. With a cell area ``A`` from the
first synthesis, the core must hold ``A`` plus the macros at 63%, and the
1.5:1 outline gives the core's width and height:

``core area = (A + 6,320 um2) / 0.63``, ``width = sqrt(1.5 core area)``,
``height = width / 1.5``.

The plan's estimate of 10,000 um2 of cells gives a core of about 197 um by
131 um. The figures of the first synthesis and the outline derived from
them are in the runs table.

Die area at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL of the five-engine block was first frozen at commit 9fcfb36 (die
37,584 um2). The freeze was lifted for the engine's size and declared again
at commit 5cb62f4, with six engines (116,117 cells, die 236.682 um by
158.760 um, 37,576 um2). Sign-off's rtl check could not read that RTL (its
reader ran out of memory in the release run r08), and the walker and bypass
generator were rewritten so that their template neighbourhoods are wired once.
The RTL is frozen again at commit d3cd555. Its synthesis gives 118,821
cells. With every flop counted at the size of its scan twin the cells take
16,875 um2, the taps 193 um2, the 19 macros 4,916 um2 and their halos
1,404 um2, so

``core area = 23,388 um2 / 0.63 = 37,124 um2``, ``width = sqrt(1.5 x 37,124) = 236.0 um``,
``height = 157.3 um``.

The core is snapped to 584 rows of 4,370 sites (235.980 um by 157.680 um),
and a margin of 1.08 um on each side gives a die of 238.140 um by 159.840 um,
or 38,064 um2. Sign-off holds the die to that figure as a goal.

Floorplan
---------

The outline is a 1.5:1 rectangle. The input stream enters on the west edge,
the output stream leaves on the east edge, APB, TAP, clocks and resets are on
the south edge and the scan ports on the north edge. Signals route on M1 to
M7, and M8 and M9 carry power alone.

::

             north: scan_in, scan_out, scan_en, test_mode
   +-------------------------------------------------------------+
   |  [c0|c1 m]      [c0|c1 m]      [c0|c1 m]      [c0|c1 m]      |
   |     E0             E1             E2             E3          |
 W |  DIST ====== group trunk east, words east ====== MERGE [BUF] | E
   |     E4             E5             E6             E7          |
   |  [c0|c1 m]      [c0|c1 m]  CSR TAP MBIST  [c0|c1 m] [c0|c1 m] |
   +-------------------------------------------------------------+
          south: apb_*, tap_*, clk, pclk, tck, resets

With eight engines they sit in two rows of four. The block is built with
six (see Sizes), three along the north edge and three along the south edge,
with the registers, TAP and BIST controller near the middle of the south
edge. Each engine's three macros stand against
the north or south core edge, above or below the engine's logic. The macro
pins all lie on one long side, so the two context banks stand mirrored (MY
and R0) with their pins facing each other across a channel of at least 6 um,
where the context store's forwarding and write-back logic sits. The
magnitude macro stands next to them with its pins toward the template logic.
The centre band carries the 256-bit group trunk from the distributor at the
west edge and the engines' words to the merger at the east end, where the
substream buffer stands against the east edge with its pins facing the
merger. The registers, TAP and BIST controller sit near the middle of the
south edge beside their pins. Each macro has a halo, and soft placement
blockages keep the mouths of the pin channels free of unrelated logic, so
that the bypass registers, BIST muxes and hold buffers can sit next to the
pins. M5 to M7 cross the macros, whose obstructions end at M4.

Clock tree
----------

One tree for ``clk`` starts at its south pin and carries every flop and the
clock pins of all the macros, with insertion delay of at most 380 ps at every
corner, because the neighbours balance their trees to this block. The macros'
clock pins join the register tree rather than a separate macro tree, so the
macro paths see the same latency as the flops around them. ``pclk`` and
``tck`` are small trees near the south edge.

The tree builder would put the macros on a macro tree of their own, so their
clock pins are taken off before the tree is built. Afterwards each macro gets
one BUFx8 beside its clock pins, fed from the net that feeds the nearest leaf
buffer of its old clock net. A macro hung straight on a leaf net of
registers saw a slow edge (173 ps) and 146 ps more delay than the flops
around it, which cost the read paths 97 ps. The tree is built from SLVT
buffers with its wires estimated on M5, where it is routed, leaves aimed at
a 55 ps edge at SS, and its skew bounded to 40 ps so that the port
registers' mean arrival stays put.

The RTL's clock gate wrapper holds the smallest gate. Behind an engine's gate
the tree builder puts a root buffer that fans out to the whole engine, and
the smallest gate drove it with a 236 ps edge and 121 ps of delay at SS. The
layout therefore resizes every clock gate to ``ICGx4_ASAP7_75t_SL`` before
the tree is built, so that the gated branches are balanced with their final
delay.

The stream ports' budgets count from the mean clock arrival of all
registers, and the registers on those ports must arrive within 5% of the
period (41.7 ps) of that mean. Most registers sit behind a clock gate, the
361 port registers (the distributor's input beat and the merger's output
registers) behind none, so after the tree they arrived 28 ps early on
average and up to 37 ps early at SS. Each leaf net that clocks port
registers therefore gets one more BUFx12f in front of them, which brings
them within 23 ps of the mean at SS (run r04).

Engine clock gates sit near the root of the tree, about 220 ps ahead of the
registers that they clock, so their enable must come from flops. Each engine's
gate opens on a beat that waits for the engine in the distributor's registers,
whether or not its queue takes the beat in that cycle.

Power
-----

The grid has M1 rails, straps on M5 to M7 and wide M8 and M9 straps that
carry power alone. Macros connect through M5 straps across their M4 supply
pins. Supply enters from bumps over the block. Each rail's bumps lie on a
50 um grid of their own, VDD at (25 + 50i, 25 + 50j) um from the die's lower
left corner and VSS at (50 + 50i, 25 + 50j) um, and each bump feeds the M9
straps under its 16 um pad.

The static drop must stay within 3% per rail at 1.25 times the sustained
workload's power. The drop is linear in the current, so that is 2.4% at the
workload's power, which is the figure that sign-off measures. For the
analysis each 64x64 macro draws 1.2 mW and the 256x64 macro 3.5 mW. At the 3
to 4 W/mm2 that a block of this density reaches, straps as wide as ASAP7's
stock grid read near the limit, so the M8 and M9 straps are sized for
3.5 W/mm2 and the drop is estimated at the floorplan before placement.

The M8 and M9 straps are 2.0 um wide, the widest that M8 allows, in pairs
every 6.25 um. That leaves 1.125 um between a VDD and a VSS strap, above the
1.0 um that wires of this width need, and each net covers 32% of both
layers. The pitch divides the bump pitch, so every 16 um pad covers two or
three straps of its own net. The first layout, with 1.6 um straps every
10 um, dropped 3.5% on VDD and 3.9% on VSS at the macros in the north-west
and south-west corners, and its cells along the north and south edges
dropped 16 to 24 mV, against 3 to 7 mV near the middle bump rows (run r04).
