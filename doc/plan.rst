Maribo-CABAC design plan
========================

Maribo-CABAC is the residual CABAC encoder of a VVC broadcast encoder chip.
The chip carries two copies, one for each encoding pipeline. The
specification asks for eight wavefront substreams at once, each in its own
engine, 16 bins per core clock cycle at 1.2 GHz, about 82,000 cells and 25
SRAM macros. The block is built with eight engines and 25 macros. It codes
18.11 bins a cycle on the bench's workload at commit 73a4ef6 (bench run
``test=workload``). On typical residual content the RTL of commit 2cd73a8
reaches 16 on the four traces interleaved by work and on two of the five in
strict turn, but the other three strict-turn traces code 14.65 to 15.37
(rate bench at commit 2cd73a8, Design review, Checks of release v2.0, V4).
The engine came out about twice the size first planned, so the block is
about 155,000 cells synthesized rather than 82,000 (see Sizes). What the
block does at its ports is specified in the interface document. This plan
covers how it is built.

Data flow
---------

A beat from the quantizer is registered by the distributor and sent to the
engine that ``s_axis_tdest`` names. Each engine has a queue of two beats.
The stream stalls only while the named engine's queue is full, so the
quantizer keeps the stream moving by interleaving substreams group by group.
Behind its input register the distributor has two skid entries, and each
cycle it issues the oldest of the three beats whose queue has room, so a
beat for an idle engine passes one that waits. This absorbs short
differences between substreams only. A substream with much more work than
the others sets the pace of the whole stream, and the quantizer keeps the
rate by sending each substream's beats in proportion to its work. An engine
takes no beat from its queue while its contexts are initialized or loaded.

An engine turns a coefficient group into bins and codes them. Its words go
through a small word FIFO to the merger, which stores them in the shared
substream buffer (a 32-word queue for each substream, 16 words above eight
engines) and sends them on the output stream. The merger takes one engine
word a cycle round robin, and reads its queues round robin from the
substream after the last one read, so a full queue never blocks another
substream's words. At 16 bins a cycle and at most one bit a bin the words
need a quarter of a write and a quarter of a read a cycle, half of the
buffer's one port. The merger also adds up the bins that the engines code,
for the per-slice budget.

Engine pipeline
~~~~~~~~~~~~~~~

Cycles count from the acceptance of a beat on an idle engine.

=====  ==================  ==================================================
cycle  stage               work
=====  ==================  ==================================================
1      distributor         input register slice, engine select
2      queue, read         group at the head of the beat queue; right
                           group's column word read
3      read, move          below group's row word read, own column word
                           written; the group, its right word, quantization
                           states and signs move from the queue head into
                           the prepared register
4      load                own row word written from a register; the below
                           word is taken from the memory output, and the
                           pass-1 flags and values are worked out, as the
                           group moves on into the group register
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
limit of 12. A group that codes no level only adds its flag to a list that
waits for the group behind it, and a list begun on an idle engine goes on
two cycles after its first flag at the latest, so the first bin of a run of
such groups also leaves within the limit, even when the distributor delivers
the run's first group a cycle late (Design review, Checks of release v2.0,
V6 and V7). The engine codes two
context-coded bins or up to eight bypass bins a cycle, never both in one
cycle.

Binarizer at the coder's rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coder takes at most two context-coded bins or eight bypass bins a cycle,
so the binarizer only has to find that many. It keeps one group in a group
register and walks it, instead of working out every position of every group
in flight. A group stays at the head of the beat queue while the right
group's column word is read (cycle 2) and the below group's row word is read
and its own column word written (cycle 3). The right word is held in a
48-bit register, because the second read replaces it at the memory output.
As the below word is read, the group moves on into a prepared register, and
the queue refills its head for the next cycle, so a waiting group reads its
right word in cycle 4. In that cycle the group that moved on writes its row
word from a register and takes its below word from the memory output, into
the prepared register, or straight into the group register when it moves on
at once. The next group's read changes the output only in cycle 5. When the
prepared register is full and does not empty in cycle 3, the group stays at
the head, writes its row word itself in cycle 4 and waits. Its below word
then stays at the memory output, since no other read comes before it moves
on.

The prepared register lets the next group's reads overlap the walk of a
short group. A group whose reads are done waits there instead of at the
queue head, and moves into the group register when the walker frees it.

No read needs a word that still waits to be written. A group writes its
column word before it moves on, and the next group's first read is a column
word. A group's below neighbour is the group coded just before it only for
(0, 0) after (0, 1) and for the group after the bottom-right group of a
block, and there the row word is written in the cycle of the later group's
right read at the latest, before its below read.

A group that codes no level (its only bin is ``coded_sub_block_flag`` = 0)
needs no below word and never enters the prepared or group register. It
leaves the queue head as its right word is read (cycle 2) and writes its
row word a cycle later, from the memory output, since that word passes on
the right group's (0, 0). Of the group only the near flag that selects its
context (right or below group coded) is kept, in order, in a list. The
list holds up to seven flags. A list whose first flag arrives while the
prepared and group registers are empty is limited in time instead, as
described below. On typical residual content
about a third of the groups are such, and each used to cost a load and an
op of one bin.

The list rides with the next group into the prepared and group registers.
The walker codes the listed flags first, two an op, since both of their
contexts lie in one word of bank 0 and always pair. An odd last flag is
paired with the group's own ``coded_sub_block_flag`` (= 1) when the group
has one, and the group then goes on with pass 1. For example, behind a
busy engine the flags of three empty groups and the
``coded_sub_block_flag`` of the group behind them take two ops, where each
of the three flags took an op of its own before. A list goes on alone, as
an entry with no group, when it is full, when the head holds no group (an
empty queue, or a ``START``, ``CONTEXT``, ``SAVE`` or ``END`` beat), or
when the head holds a block's first group. Every flag is therefore coded
ahead of whatever follows it in the substream, and the bitstream does not
change. The walker codes a list that goes alone and finishes, and frees the
group register as it starts it.

A list begun on an idle engine is limited for latency. Each cycle that a
list waits delays its first flag by a cycle. The first flag reaches the
queue head in cycle 2, or in cycle 3 when the distributor issues an older
beat for another engine first, and a list that goes on in cycle 5 has its
first flag coded in cycle 12. Such a list therefore goes on in the second
cycle after its first flag at the latest, so it holds at most two flags.
It goes with the group at the head if that group moves in that cycle, and
alone otherwise. For example, take groups that code no level accepted at
edges 0 and 2 and a group with levels at edge 3, with the first delivered a
cycle late. In cycle 5 the list holds two flags while the group with levels
is still being read, so the list goes on alone and its first flag is coded
in cycle 12. Waiting for that group would put it in cycle 13. Behind a busy
engine no first-bin limit applies, so the list keeps its length of seven
there. At commit 1aa7d4f every rate case gave the same figure as at
2cd73a8.

The group register holds the magnitudes (15 bits) and signs of the 16
levels, the right group's column word and the below group's row word, the
quantization state in front of every position, the pass-1 flag of every
position, the packed signs, the group's header fields and the list that
rides with it (up to seven near flags and their count), and the prepared
register holds the same. The states and the packed signs depend only on the
group's own levels and on the state that the previous group left, so they
are computed from the queue head as the group moves on into the prepared
register. The pass-1 flags, the nonzero flags and the pass-1 values of the
magnitudes and neighbour words are worked out from the prepared register as
the group moves into the group register, which keeps the negation of the
levels and the budget's prefix sums off one path.

Two template units fill in the context fields of the group (significance set
and offset, and the gt1, par and gt3 index, 11 bits a position) two
positions a cycle, from the group's first position down, starting in the
cycle after the group is loaded into the group register. Each unit selects
the pass-1 values of the five template neighbours of its position from the
group register first and then adds them once. The walker keeps the scan position
``a`` and the bin slot, and takes the fields of ``a`` and ``a - 1`` from
that register by a one-hot select. It issues the header bins, the last
position suffix, the ``coded_sub_block_flag`` and pass 1 as before, two bins
an op wherever the pairing rule allows, so its ops are the model's pairing
schedule, except that the flags of groups that code no level pair with each
other and with the next group's own flag. It starts a group a cycle after
the load at the earliest and moves at most two positions a cycle, so it
never overtakes the fill. With the units inside the walker's position loop
the loop took 1.34 ns at SS in synthesis.

Bypass bins come from a generator that runs beside the walker from the load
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

The beat queue holds two beats. The head register is the one that the
neighbour words are read for, and one stored beat behind it refills the
head in the cycle after its group moves on. An engine thus holds up to two
beats in its queue, the flags of up to seven groups that code no level, one
prepared group and the group in the group register, besides the group whose
last bypass bins the walker may still take. In strict turn an engine is sent
one beat in eight cycles, and a run of groups that take fewer than eight
cycles each would empty a queue of one and leave the walker waiting for
input. The stored beat lets such a run find its next beat already waiting.

Two beats are enough. Since the list takes empty groups off the head, a
third beat gained nothing on the traces interleaved by work and at most
0.3 bins a cycle on the strict-turn ones, which miss 16 either way, for
about 700 cells an engine (run r15). The stored beat of 281 bits, the
prepared register of 438 bits, the registers of the row word written after
a move, the list with its copies in the group register and the walker, and
the registered pass-1 values add about 900 flops an engine, counted from
their widths.

On typical residual content the block reaches 16 bins a cycle when the
substreams are interleaved by work, but not on three of the five traces in
strict turn. There each engine is sent one beat in eight cycles, and a
burst of groups that code no level, one bin a beat, reaches all eight
engines at once, so the walkers wait for input. The ops on that content
also carry little more than two bins, most often because two bins need
different words of one bank and neither is held, so eight engines would
reach only a little above 16 even if no walker ever waited. A deeper queue
cannot make up for that. The figures, and the model's estimates for other
pairing rules, are in the design review document (Checks of release v2.0,
V4).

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
binarizer top               (bin list)               721           0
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
units' logic up into the engine's own cells. Eight engines synthesized to
167,359 cells with the two-entry queue and 156,184 with one (run r06). The
coder, packer, SRAM wrappers and control are about 10,900 cells of an engine
on their own, so the budget of 13,500 cells is out of reach without
changing the coder and the packer. The planned size is therefore corrected
rather than the function cut (see Sizes).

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

Each bank keeps the last word that its bins used in a held register, which
the state stage writes with the updated word. A bin whose word is held takes
it from the register and does not read the bank, so a pair may need two
words of one bank when one of them is held, and each bank still serves at
most one read a cycle. A held word is written back only when another word
of its bank takes its place, and where an op updates two words of one bank,
the first bin's word goes back and the second bin's is held, so each bank
also takes at most one write a cycle. A start writes the held words back
and empties the registers, and a ``SAVE`` first writes them back and keeps
them, so the banks hold the whole set when they are read out.

On context-heavy content the common sequences that need two words of one
bank are neighbouring significance flags in different words, gt3 followed
by the next position's significance flag, the ``coded_sub_block_flag``
followed by the group's first significance flag, and in quantization state
2 a significance flag next to gt1. The previous bin of that bank usually
used one of the two words, so most of these pairs share a cycle. The
model's schedule of one engine on substreams of the context-heavy content
that ``tests/cases/rate/generate.py`` writes (its ``context_heavy_substream``
with seeds 1 to 4) gives:

====  =====  ==============  ===========  =====================  ============
seed  bins   context coded   ops before   ops with held words    bins a cycle
====  =====  ==============  ===========  =====================  ============
1     3,563  78%             1,746        1,666                  2.04 to 2.14
2     4,995  81%             2,557        2,441                  1.95 to 2.05
3     4,069  78%             2,043        1,938                  1.99 to 2.10
4     4,603  81%             2,361        2,252                  1.95 to 2.04
====  =====  ==============  ===========  =====================  ============

The held words cost about 650 cells an engine in synthesis, and eight
engines synthesize to 160,151 cells against 154,912 before.

A state written in one cycle reaches the next cycles' bins through the held
register or forwarding, never through the SRAM. Write-back is issued one
cycle after the state stage from its output register, and a read on the
same edge as a write returns the old word, so the state stage compares its
read addresses with the words that the two ops ahead write back and takes
the newest match.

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
     - beat queue of two: the head register and one stored beat
   * - ``cabac_binarizer``
     - ENGINES
     - neighbour words, list of empty groups' flags, prepared and group
       registers, walker and bypass generator (cycles 2 to 6)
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

``queue_ready[e]`` is registered from the fill level that the cycle's push
and pop leave, so it is 1 when the queue has room for one more beat. The
distributor sends at most one beat a cycle. It serves one initialization at
a time, in engine order.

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
different words of one bank, neither of which is held for that bank. It
keeps the held word of each bank from the ops that it issues, exactly as the
coder does. Bins of the last position prefixes never share an op with the
first bin of pass 1. Pairing never changes the bitstream. ``op_hold`` comes
from the packer's credit and is registered.

Coder and packer ports, besides the op:

=========================  ===  ==============================================
signal                     dir  meaning
=========================  ===  ==============================================
``start``                  in   new substream: range 510, low 0, first bit
``ext_we``                 in   write ``ext_addr`` of both banks
``ext_addr[5:0]``          in   word address for ``ext_we`` and ``save_re``
``ext_data0[63:0]``        in   bank 0 word
``ext_data1[63:0]``        in   bank 1 word
``flush``                  in   write the held words back to their banks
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
flushes the held words, reads both banks two cycles later and sends 128
words, and ``END`` issues the terminating op.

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
the compare register. A 64-word wrapper compares only where it issued the
read itself two cycles before, so the March's upper three quarters neither
set nor skip a compare in it. All 25 macros run the March together, 10
operations on each of 256 addresses, about 2.1 us at the core clock.

Memories
--------

========================  =====================  ==========  =========================
memory                    macro                  count at 8  contents
========================  =====================  ==========  =========================
context bank 0 and 1      ``fakeregfile_64x64``  16          128 contexts each, two a word
magnitudes                ``fakeregfile_64x64``  8           32 slots of two border words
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
``pclk`` flops (two, both in chain 15, on the first eight-engine layout,
run r10). The order is cut into 32 chains of 745 and 746 flops, chain N
from ``scan_in[N]`` to ``scan_out[N]``. A synchronizer's first stage that
would end a chain or feed a lockup latch trades places with the nearest
flop of its clock before it, because the latch or the scan output would
be a second load beside its second stage.
Each SDFHx flop has only QN, so the bit inverts at every flop.

Scan checks
~~~~~~~~~~~

``make scan-chains`` traces the 32 chains of the routed DEF (or of the placed
one before routing) from ``scan_in[N]`` to ``scan_out[N]`` and checks that
every scan flop sits in exactly one chain, that the lengths lie within 1%,
that a lockup latch on the launching clock stands at each change between
``clk`` and ``pclk`` and nowhere else, that no chain ends on a synchronizer's
first stage or on a ``pclk`` flop, that no first stage feeds a lockup
latch, and that every SE pin reaches ``scan_en`` through a buffer tree
of at most 64 pins a net. It writes the chain and BIST description
``scan_chains.json`` for the chip's test controller. The chains come from
the DEF. The TAP's codes and register lengths, the BIST register bits and
the March length are read from the RTL, and the fail flag order is found by
tracing each SRAM wrapper's fail flop to the TAP's result register, so
nothing in it depends on the engine count. ``make scan-shift`` then
simulates a flush and an LFSR load and unload on the netlist, at 100 MHz with
``test_mode`` and ``scan_en`` at 1, and compares every scan output bit with
the description.

A copy of the placed five-engine DEF of run r05 in which flop 300 of chain 5
takes its SI from flop 100 of chain 20 breaks four chain rules (chain 5
open, chain 20 forked, 986 flops in no chain, lengths 100 to 693), and its
shift simulation ends with
SCAN SHIFT FAIL (chain 5 matches no length, 724 bits wrong). The layout of
commit d3cd555, whose chain 19 ends on ``u_csr.rdata_q[10]``, breaks the
rule on the last flop's clock. The first eight-engine layout (commit
5b65d74), in which ``u_csr.u_pclk_sync.stage1[2]`` feeds the lockup latch
of chain 15, breaks the rule that no first stage feeds a lockup latch,
and sign-off's crossings check failed the same synchronizer (run r10). The simulation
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

The engine did not reach that estimate. The specification's 82,000 cells
assumed about 9,000 cells an engine, and after three attempts at its size
one engine is about 17,800 cells at SS (run r06, by part in the table under
Size after the change). The coder, packer, SRAM wrappers and control alone
are about 10,900. Only eight engines reach the 16 bins a cycle, so the
planned size is corrected and the function kept:

==========================  ==========================================
item                        planned size at eight engines
==========================  ==========================================
one engine                  about 17,800 cells
shared units                about 11,000 cells (merger, distributor,
                            registers, TAP, BIST, resets)
synthesized                 154,912 cells, 26,507 um2 with the macros
placed, after scan and      about 183,000 cells (first eight-engine
tree                        layout, run r10)
macros                      25 (24 ``fakeregfile_64x64``, one
                            ``fakeram_256x64``)
==========================  ==========================================

The size check of sign-off allows 1.5 times the planned 164,000 cells, so
the synthesized count stays well inside it. The engine queue, the prepared
group register and the flag list of the current RTL (design review V4)
take it to 186,617 cells (Die area at RTL freeze). Sign-off at this size takes
longer than at six engines, and each group's time and peak memory are
measured on the first eight-engine layout (run r10).

Die area at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL of the five-engine block was first frozen at commit 9fcfb36 (die
37,584 um2). The freeze was lifted for the engine's size and declared again
at commit 5cb62f4 with six engines (die 37,576 um2), and at commit d3cd555
after the walker and bypass generator were rewritten so that sign-off's
RTL reader could take them (die 38,064 um2). It was lifted once more for
the engine count alone, with the workload's 13.24 bins a cycle on six
engines as the reason, and the RTL was frozen at commit 5b65d74 with eight
engines (die 49,400 um2). The freeze was lifted again for four defects found
after release v2.0 (the substream's last bit, ``STATUS.BUDGET``, the BIST
result after a core reset and the pairing of context-coded bins), and the
RTL was frozen at commit e65e6aa (die 50,821 um2). It was lifted once more
for the input's hold after a core reset during a BIST (design review V5)
and for the rate on typical residual content (design review V4), and the
RTL is frozen at commit 73a4ef6, from which the figures below come.

Its synthesis gives 186,617 cells. With every flop counted at the size of
its scan twin the cells take 27,231 um2, the taps 284 um2, the 25 macros
6,320 um2 and their halos 1,835 um2, so

``core area = 35,671 um2 / 0.63 = 56,620 um2``, ``width = sqrt(1.5 x 56,620) = 291.4 um``,
``height = 194.3 um``.

The core is snapped to 720 rows of 5,397 sites (291.438 um by 194.400 um),
and a margin of 1.08 um on each side gives a die of 293.598 um by
196.560 um, or 57,710 um2. Sign-off holds the die to that figure as a goal.

The outline then stays fixed, because chip integration plans around it. The
mend of the first-bin latency (design review V7) changed the RTL after this
freeze, and its synthesis gives 179,619 cells, which would derive a core of
714 rows of 5,341 sites. The floorplan reports that figure and keeps the
frozen 720 rows of 5,397 sites.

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

The eight engines sit in two rows of four. Each engine's three macros stand against
the north or south core edge, above or below the engine's logic. The end
engines of each row stand 15.2 um in from the east and west core edges,
which leaves rows of the minimum length beside their halos and brings the
corner macros closer to the outer columns of bumps. The centred bump array
stands about 22 um in from those edges, and against the edges the corner
macros had the block's worst drop (run r15). The macro
pins all lie on one long side, so the two context banks stand mirrored (MY
and R0) with their pins facing each other across a channel of at least 6 um,
where the context store's forwarding and write-back logic sits. The
magnitude macro stands next to them with its pins toward the template logic.
The centre band carries the 256-bit group trunk from the distributor at the
west edge and the engines' words to the merger at the east end, where the
substream buffer stands against the east edge with its pins facing the
merger. The registers sit in the middle of the south edge beside the APB
pins. The BIST controller and the TAP are not held there. The placer puts
the controller near the die's centre (its cells centre on (148, 80) um on
layout A of run r10, and the TAP's on (148, 70) um), because its
operation, address, data and compare signals go to all 25 macro wrappers,
from the north-west to the south-east corner. From the centre the farthest
wrapper is about 240 um away along the wires, against about 300 um from
the middle of the south edge. The TAP follows it, since its data registers
hold the BIST request and result, and its pins sit 70 um away with 10 ns
budgets on a 20 ns ``tck``. Their paths are timed in sign-off's ``bist`` and
``tap`` modes, which pass at SS, TT and FF on layout D of run r10. Each macro has a halo, and soft placement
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
one BUFx8 beside its clock pins, fed from the net one level above the
nearest leaf buffer of its old clock net. The buffer drives the macro's
clock pins more slowly than a leaf drives its registers, and fed at the
leaves' level it clocked a context bank 55 ps after the registers that
capture its read data, which cost the bank-to-range paths their setup
margin on the first eight-engine layout (run r10). A macro hung straight on a leaf net of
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
pins, and each macro has its own M6 and M7 straps, twice as many as the
core's. Supply enters from bumps at a 50 um pitch over the block, and each
bump feeds the M9 straps of its net under its 16 um pad.

The pitch is the distance between neighbouring bumps whatever their net,
so each rail has half of the array. VDD and VSS alternate in a
checkerboard. A rail's bumps then form a square lattice turned by 45
degrees with 70.7 um between neighbours, and away from the edges no point
is more than 50 um from a bump of either rail. Alternate rows would leave
100 um between a rail's rows, and with four rows one rail's bumps would
all lie over the north macros and the other's over the south ones, so
that the north macros would be 37 to 65 um from the nearest VDD bump.

The array is centred on the die. Six columns and four rows then fit with
their pads inside the 275.2 um by 184.7 um die, at
(12.592 + 50i, 17.340 + 50j) um from its lower left corner, VDD where
i + j is even, so each rail has 12 bumps. The rows at 17 and 167 um lie
over the macro rows along the south and north edges, so every macro has
bumps of both rails on its own row. No macro's centre is more than 53 um
and no point of the die more than 65 um from a bump of each rail. Any other
alignment fits only 15 to 20 bumps over the die. An array that has VSS on
the south-west bump instead serves the grid equally well, since the grid
is symmetric in the two nets.

The static drop must stay within 3% per rail at 1.25 times the sustained
workload's power. The drop is linear in the current, so that is 2.4% at the
workload's power, which is the figure that sign-off measures. The
specification gives each 64x64 macro 1.2 mW and the 256x64 macro 3.5 mW
for the analysis, and sign-off adds these to each macro's own Liberty
power at the workload's activity. A 64x64 macro then draws 4.9 to 5.5 mW
and the substream buffer 6.9 mW, 133 mW of the workload's 178.5 mW. That is
about twenty times the logic's power on the same area, and the drop
gathers at the macros.

The M8 and M9 straps are 2.0 um wide, the widest that the rules allow on
either layer, in pairs every 6.25 um, so each net covers 32% of both
layers. The two straps of a pair stand a quarter pitch either side of every
bump column and row, and every pad covers two straps of its own net and
part of a third, 36 feed points for each rail. The straps of the core are
0.12 um on M5, 0.288 um on M6 and 0.544 um on M7, in pairs every 5.4 um.
Under these straps alone an 8.36 um wide macro had one or two M7 straps of
each net above it, and its current ran along the M6 straps to them. The
drop was then 2.42% on VDD and 1.99% on VSS (release RTL, run r13),
the worst point being engine 7's magnitude macro in the south-east corner,
51 um from the nearest VDD bump. Each macro therefore has M6 and M7 straps
of its own, 0.288 um wide in pairs every 2.7 um. That gives four times the
M6 to M7 crossings over a macro, while M7 keeps the core's share of the
tracks and M6 takes twice its share. On the release RTL that gave 2.05% on
VDD at the same macro and 1.94% on VSS at 178.5 mW, and on the current RTL
2.22% and 1.96% at 179.2 mW (run r13, commit 6302c2a). Straps of
0.544 um on both layers over the macros read 1.91% in the estimate, but
that layout ended 29 ps short of setup after the ECO, so it was not kept.

The drop is estimated at the floorplan (``2_4_ir.rpt``) with the feed
points and macro power that sign-off uses, and the rest of the workload's
power spread evenly over the rows. On the release grid and the two grids
above, the estimate read from 1% below to 12% above sign-off's figure.
