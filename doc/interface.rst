Maribo-CABAC interface
======================

Maribo-CABAC turns quantized coefficient groups into the CABAC residual
bitstream of up to eight wavefront substreams. Groups arrive on a 256-bit
AXI4-Stream from the quantizer, coded words leave on a 64-bit AXI4-Stream to
the slice packer, registers sit on APB, and the memory BIST is run through an
IEEE 1149.1 test access port. This document specifies everything that is
visible at the ports and registers. A testbench written from it alone must be
able to predict every output word.

Ports
-----

All stream ports are sampled and driven on the rising edge of ``clk``. APB is
on ``pclk`` and the TAP on ``tck``. The three clocks are mutually
asynchronous.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``tck``
     - in
     - 1
     -
     - TAP clock, 50 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - input beat accepted when high with ``s_axis_tvalid``
   * - ``s_axis_tdata``
     - in
     - 256
     - clk
     - 16 levels, a start word or four context words
   * - ``s_axis_tdest``
     - in
     - 4
     - clk
     - substream, equal to the engine index
   * - ``s_axis_tuser``
     - in
     - 24
     - clk
     - beat kind and group metadata
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - last group of a transform block, or last beat of a context set
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - output word valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - output word taken when high with ``m_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 64
     - clk
     - eight bytes of a substream or one saved context word
   * - ``m_axis_tkeep``
     - out
     - 8
     - clk
     - valid bytes, low bytes first
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - last word of a substream or of a context set
   * - ``m_axis_tdest``
     - out
     - 4
     - clk
     - substream
   * - ``m_axis_tuser``
     - out
     - 1
     - clk
     - 0 for substream data, 1 for a saved context word
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1 and 0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB control; ``apb_penable`` is not read, since every transfer starts
       from ``apb_psel`` and is answered once
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, zero outside a read's access phase
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - access phase ends
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - access refused, valid with ``apb_pready``
   * - ``apb_irq``
     - out
     - 1
     - pclk
     - interrupt, active high level
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1 each
     - tck
     - IEEE 1149.1 mode select and data in, sampled on the rising edge
   * - ``tap_tdo``
     - out
     - 1
     - tck
     - IEEE 1149.1 data out, changes on the falling edge
   * - ``scan_in``
     - in
     - 32
     - clk, pclk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - clk, pclk
     - scan chain outputs, low until the chains are stitched
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in function
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode, 0 in function

The block has one parameter, ``ENGINES`` (5 to 9, built with 8). It sets the
number of substreams and the reset value of the ``ENGINES`` register. The port
widths do not depend on it.

Input stream
------------

Every beat carries one of five kinds in ``s_axis_tuser[2:0]``.

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - beats
     - meaning
   * - 0
     - ``GROUP``
     - 1
     - one 4x4 coefficient group of a transform block
   * - 1
     - ``START``
     - 1
     - start of a substream, with the slice QP and initialization type
   * - 2
     - ``CONTEXT``
     - 32
     - a context set to load in place of the initial contexts
   * - 3
     - ``SAVE``
     - 1
     - send the current context set on the output stream
   * - 4
     - ``END``
     - 1
     - code the terminating bin, flush and close the substream

Kinds 5 to 7 are reserved. A reserved beat is accepted, dropped and sets
``STATUS.FORMAT_ERROR``.

``GROUP`` metadata in ``s_axis_tuser``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - kind
     - 0
   * - 3
     - first
     - first group of the block in coding order, which holds the last significant coefficient
   * - 7:4
     - last_scan
     - scan index (0 to 15) of the last significant coefficient inside this group, read only when first is 1
   * - 10:8
     - group_x
     - group column inside the block
   * - 13:11
     - group_y
     - group row inside the block
   * - 15:14
     - size
     - log2 of the block width minus 2 (0 is 4x4, 3 is 32x32); blocks are square
   * - 16
     - chroma
     - 0 for luma, 1 for chroma contexts
   * - 23:17
     -
     - reserved, 0

Level ``k`` of the group (0 to 15) is ``s_axis_tdata[16k+15:16k]``, a two's
complement value in -32767 to 32767, at position ``x = k % 4``, ``y = k / 4``
inside the group (raster order, not scan order). ``s_axis_tlast`` is 1 on the
group at ``group_x = group_y = 0`` and 0 on every other group. The quantizer
sends ``s_axis_tlast`` as stated here, but the block does not read it,
because the beat kinds already frame groups, context sets and substreams.

``START`` carries the slice QP in ``s_axis_tdata[5:0]``, the initialization
type (0 to 2) in ``s_axis_tdata[7:6]`` and the dependent quantization enable
in ``s_axis_tdata[8]``. Type 3 is taken as 2. The other bits of
``s_axis_tdata`` and ``s_axis_tuser[23:3]`` are 0. ``SAVE``, ``END`` and
``START`` carry ``s_axis_tlast = 1``.

``CONTEXT`` beat ``b`` (0 to 31) of a set carries context words ``4b`` to
``4b+3``, word ``4b+i`` in ``s_axis_tdata[64i+63:64i]``. Beat 31 carries
``s_axis_tlast = 1`` and the others 0.

Arrival order
~~~~~~~~~~~~~

Beats of one substream (one ``s_axis_tdest``) are coded in arrival order.
Beats of different substreams may be interleaved in any order, one beat at a
time. Inside one substream the quantizer must keep this order:

1. ``START``, optionally followed at once by the 32 beats of one ``CONTEXT``
   set. Without a set the engine starts from the initialization table.
2. Transform blocks, in any number, each sent as all of its groups from the
   first (the one that holds the last significant coefficient) down to group
   (0, 0) in reverse diagonal scan order over the groups. Groups between them
   that hold only zeros are sent too.
3. ``SAVE`` in any place between two blocks, also at once after ``START`` or
   after a context set, and at most once between two ``START`` beats.
4. ``END`` between two blocks, also at once after ``START``, ``SAVE`` or a
   context set. The next beat for that substream must be a ``START``.

A CTU or a whole row without coefficients therefore sends no groups at all.
The save point and the end of a row do not depend on groups. A beat that
breaks this order (a ``GROUP``, ``SAVE`` or ``END`` with no open substream,
a ``CONTEXT`` beat that does not follow ``START`` or another ``CONTEXT``
beat, a ``CONTEXT`` set of more or fewer than 32 beats, or a ``START``
inside an open substream) sets ``STATUS.FORMAT_ERROR``. A set that is cut
short is flagged when the next ``GROUP``, ``SAVE`` or ``END`` arrives. A
second ``SAVE`` between two ``START`` beats and groups out of order are not
flagged. After any break of the order the substream's output is undefined
until a ``START`` finds the substream closed. A
``START`` inside an open substream restarts it and leaves it open, so the
quantizer recovers with ``END`` and then ``START``. Levels at scan positions
above ``last_scan`` of a first group must be zero.

A beat whose ``s_axis_tdest`` is ``ENGINES`` or above is accepted, dropped,
and sets ``STATUS.DEST_ERROR``.

Flow control
~~~~~~~~~~~~

``s_axis_tready`` falls only while the engine that the waiting beat names
has no room in its queue, during a core reset, and from the moment a BIST
request meets ``BIST_ALLOW`` until the request falls. A core reset that ends
with the request and ``BIST_ALLOW`` both 1 therefore leaves the input closed
until the request falls. Each engine's queue takes up to two beats, and
behind it the engine holds one prepared group besides the groups that it
codes. A group that codes only ``coded_sub_block_flag`` = 0 leaves the queue
as soon as it reaches the head, so a run of such groups does not fill the
queue. Such a group waits a cycle at the head only when seven such flags
already wait for the group after them, or when the first of them reached an
idle engine two cycles before. The block holds up to two waiting beats.
While one waits, ``s_axis_tready`` is 1 in every other cycle, and beats for
engines whose queues have room pass it. A second beat that must wait holds
``s_axis_tready`` at 0 until one of the two has entered its queue. One
substream can therefore stall the stream, and the quantizer keeps the others
moving by interleaving them group by group. A substream with much more work
than the others, such as a block of large levels on one substream while the
rest send sparse blocks, sets the pace of the whole stream.

A quantizer measures the work of a beat as its context-coded bins over 2,
plus its bypass and terminating bins over 8, plus 1, and the work of a
substream as the sum over its beats. Eight substreams, one for each engine,
can arrive beat by beat in strict turn, or by work, with each beat going to
the substream that has been sent the least work so far. The block sustains
16 bins a cycle on typical residual content (levels 1 to 3 whose chance of
being nonzero falls with frequency, about 80% of the bins context coded)
interleaved by work, and on the bench's workload (levels up to 60, 55% of
the bins context coded) in strict turn. In strict turn on typical
residual content it falls short where bursts of groups that code no level
reach every engine at once. Such a group codes one bin, and an engine is
sent only one beat in eight cycles, so the engines wait for input. Even an
engine that never waits codes little more than two bins a cycle on that
content, so the margin above 16 is small. This is a defect of the block and
is listed in the README.

``m_axis_tvalid`` never waits for ``m_axis_tready``, and
``m_axis_tdata``, ``tkeep``, ``tlast``, ``tdest`` and ``tuser`` stay unchanged
while ``m_axis_tvalid`` is high and ``m_axis_tready`` is low.

Output stream
-------------

Each substream appears on the output stream as a sequence of data words
(``m_axis_tuser = 0``) carrying its bitstream, bytes in order from
``m_axis_tdata[7:0]`` upwards and bits of each byte from the most significant
down. Every data word has all eight bytes valid (``tkeep = 0xFF``) except the
last of the substream, which has ``tlast = 1`` and ``tkeep`` with its low
``n`` bits set for ``n`` valid bytes (1 to 8). The word order of one
substream is the bitstream order. Words of different substreams are
interleaved in an order that depends on timing, so a checker compares the
stream of each ``m_axis_tdest`` separately.

A ``SAVE`` sends the substream's current context set as 128 words with
``m_axis_tuser = 1``, in context word order, the last with ``tlast = 1``,
all with ``tkeep = 0xFF``. The contexts are those after every bin of the
beats ahead of the ``SAVE``. The set's words keep their own order. Their order
against the data words of the same substream is free, because the data words
form a separate sequence.

Substream bitstream
-------------------

A substream is the arithmetic-coded sequence of the bins of its groups, in
arrival order, followed at ``END`` by a terminating bin of value 1, the flush
and byte alignment. The arithmetic coder, probability estimation and
initialization are those of the H.266/VVC specification, clause 9.3 (CABAC
parsing process), as restated below. The binarization follows the VVC
regular residual coding syntax with the differences listed at the end of
this section.

Coding of one group
~~~~~~~~~~~~~~~~~~~

Positions inside a group follow the up-right diagonal scan. Scan index ``n``
gives the position ``(x, y)``:

==  =====  ==  =====  ==  =====  ==  =====
n   (x,y)  n   (x,y)  n   (x,y)  n   (x,y)
==  =====  ==  =====  ==  =====  ==  =====
0   (0,0)  4   (1,1)  8   (2,1)  12  (3,1)
1   (0,1)  5   (2,0)  9   (3,0)  13  (2,3)
2   (1,0)  6   (0,3)  10  (1,3)  14  (3,2)
3   (0,2)  7   (1,2)  11  (2,2)  15  (3,3)
==  =====  ==  =====  ==  =====  ==  =====

Groups inside the block follow the same scan over the group grid, and the
group scan index ``i`` is counted in it. ``xC = 4 group_x + x`` and
``yC = 4 group_y + y`` are the coordinates in the block, ``A(xC, yC)`` the
absolute level, and levels outside the block or not sent are 0.

The engine keeps the dependent quantization state ``Q`` (0 to 3) of the
block. It is 0 at the block's first group and after each position becomes
``T[Q][A & 1]`` with ``T = {{0,2},{2,0},{1,3},{3,1}}``. With dependent
quantization disabled by the ``START`` beat, ``Q`` stays 0.

The bins of a group, in coding order:

1. First group: the last position. ``last_x_prefix`` then ``last_y_prefix``
   (context coded), then ``last_x_suffix`` and ``last_y_suffix`` (bypass),
   for the position ``(xC, yC)`` of scan index ``last_scan``.
2. Other groups with ``i > 0``: ``coded_sub_block_flag`` (context coded),
   1 when any level of the group is nonzero. When it is 0 the group ends
   here and ``Q`` is unchanged.
3. Pass 1, for scan index ``n`` from ``n0`` down to 0, where ``n0`` is
   ``last_scan`` for the first group and 15 otherwise. The group's budget
   ``R`` starts at 28 and pass 1 ends before the first position at which
   ``R < 4``. At each position:

   - ``sig_coeff_flag`` (``A > 0``) unless inferred; ``R -= 1`` when coded.
     It is inferred as 1 at ``last_scan`` of the first group, and at
     ``n = 0`` of a group with ``i > 0`` that is not the first when every
     position from ``n0`` down to 1 was zero.
   - When ``A > 0``: ``gt1_flag`` (``A > 1``), ``R -= 1``.
   - When ``A > 1``: ``par_flag`` (``(A - 2) & 1``), then ``gt3_flag``
     (``A > 3``), ``R -= 2``.
   - ``Q`` is updated.

   Positions from ``n0`` down to ``nb`` are pass-1 positions.
4. Pass 2, bypass, for the pass-1 positions from ``n0`` down to ``nb`` with
   ``A > 3``: ``abs_remainder = (A - 4) >> 1``, Rice parameter with base 4.
5. Pass 3, bypass, for positions ``nb - 1`` down to 0: ``dec_abs_level``,
   Rice parameter ``k`` with base 0, ``Z = (Q < 2 ? 1 : 2) << k`` with the
   ``Q`` that holds at that position, coded value ``Z`` for ``A = 0``,
   ``A - 1`` for ``0 < A <= Z`` and ``A`` above.
6. Signs, bypass, for every nonzero position from ``n0`` down to 0: 1 for a
   negative level.

Last position binarization. For a coordinate ``p`` the prefix is ``p`` below
4, and otherwise ``g`` with the suffix ``p - m`` in ``(g >> 1) - 1`` bits,
where ``m = (2 + (g & 1)) << ((g >> 1) - 1)`` and ``g`` is the largest value
with ``m <= p``. The prefix is truncated unary with ``cMax = 2 log2W - 1``
(``g`` ones, then a zero unless ``g = cMax``). Suffixes are sent most
significant bit first.

Rice parameter. For the position ``(xC, yC)``, ``S`` is the sum of ``A`` at
``(xC+1, yC)``, ``(xC+2, yC)``, ``(xC, yC+1)``, ``(xC, yC+2)`` and
``(xC+1, yC+1)``, then ``S = Clip3(0, 31, S - 5 base)`` and
``k = 0`` for ``S`` up to 6, 1 for 7 to 13, 2 for 14 to 27 and 3 for 28 to
31.

Rice binarization of a value ``v`` with parameter ``k``. Below ``5 << k`` it
is ``v >> k`` ones, a zero, and the low ``k`` bits of ``v``. Otherwise it is
five ones followed by ``e = v - (5 << k)`` in exponential Golomb code of
order ``k + 1``: while ``e >= 2^j`` (``j`` from ``k + 1``) a one is sent,
``e -= 2^j`` and ``j += 1``; then a zero and the low ``j`` bits of ``e``.
The longest codeword, for a level of 32767 in pass 3, is 33 bins.

Context selection
~~~~~~~~~~~~~~~~~

``d = xC + yC``. The pass-1 template sums over the same five neighbours use
``P(A) = A`` for ``A < 4`` and ``4 + (A & 1)`` above: ``s1`` is the sum of
``P``, ``ns`` the number of nonzero neighbours.

.. list-table::
   :header-rows: 1

   * - syntax element
     - context
   * - ``sig_coeff_flag``, luma
     - ``sigL[max(0, Q - 1)][min((s1 + 1) >> 1, 3) + (d < 2 ? 8 : d < 5 ? 4 : 0)]``
   * - ``sig_coeff_flag``, chroma
     - ``sigC[max(0, Q - 1)][min((s1 + 1) >> 1, 3) + (d < 2 ? 4 : 0)]``
   * - ``gt1_flag``, ``par_flag``, ``gt3_flag``
     - ``gtx[j]`` in its own element's contexts, with ``j`` below
   * - ``coded_sub_block_flag``
     - ``csbf[chroma][min(c(gx+1, gy) + c(gx, gy+1), 1)]``, ``c`` being 1 for a group of the block with a nonzero level
   * - ``last_x_prefix``, ``last_y_prefix``
     - ``last[o + (bin >> s)]``, luma ``o = 3(log2W - 2) + ((log2W - 1) >> 2)``, ``s = (log2W + 1) >> 2``, chroma ``o = 20``, ``s = Clip3(0, 2, W >> 3)``

For the ``gtx`` index ``j``: at the last significant position ``j`` is 0
(luma) or 21 (chroma). Elsewhere ``o = min(s1 - ns, 4)`` and ``j`` is
``1 + o + (d = 0 ? 15 : d < 3 ? 10 : d < 10 ? 5 : 0)`` for luma and
``22 + o + (d = 0 ? 5 : 0)`` for chroma.

The context index ``c`` (0 to 255) of each context, with bank ``c[0]``,
slot ``c[1]`` and word address ``c[7:2]``:

.. list-table::
   :header-rows: 1

   * - contexts
     - bank
     - words
     - index
   * - ``gt1[j]``, ``par[j]``, j 0 to 31
     - 1
     - 0 to 31
     - ``gt1`` ``4j + 1``, ``par`` ``4j + 3``
   * - ``gt3[j]``, j 0 to 31
     - 0
     - 0 to 15
     - ``4 (j >> 1) + 2 (j & 1)``
   * - ``sigL[0][o]``, o 0 to 11
     - 0
     - 16 to 21
     - ``4 (16 + (o >> 1)) + 2 (o & 1)``
   * - ``sigL[2][o]``
     - 0
     - 22 to 27
     - ``4 (22 + (o >> 1)) + 2 (o & 1)``
   * - ``sigC[0][o]``, o 0 to 7
     - 0
     - 28 to 31
     - ``4 (28 + (o >> 1)) + 2 (o & 1)``
   * - ``sigC[2][o]``
     - 0
     - 32 to 35
     - ``4 (32 + (o >> 1)) + 2 (o & 1)``
   * - ``csbf[ch][t]``
     - 0
     - 36 to 37
     - ``4 (36 + ch) + 2 t``
   * - ``last_x[m]``, m 0 to 22
     - 0
     - 38 to 49
     - ``4 (38 + (m >> 1)) + 2 (m & 1)``
   * - ``sigL[1][o]``
     - 1
     - 32 to 37
     - ``4 (32 + (o >> 1)) + 2 (o & 1) + 1``
   * - ``sigC[1][o]``
     - 1
     - 38 to 41
     - ``4 (38 + (o >> 1)) + 2 (o & 1) + 1``
   * - ``last_y[m]``
     - 1
     - 42 to 53
     - ``4 (42 + (m >> 1)) + 2 (m & 1) + 1``

The remaining indices are unused and are initialized like the others.

Probability estimation
~~~~~~~~~~~~~~~~~~~~~~

A context holds ``p0`` (10 bits), ``p1`` (14 bits) and the window index
``w`` (4 bits). Its adaptation shifts are ``a = (w >> 2) + 2`` and
``b = (w & 3) + 3 + a``. After a bin ``v``,
``p0 = p0 - (p0 >> a) + ((1023 v) >> a)`` and
``p1 = p1 - (p1 >> b) + ((16383 v) >> b)``. For coding,
``p = p1 + 16 p0`` (15 bits), the most probable value is ``p >> 14``, and
``lps = ((R >> 5) * ((mps ? 32767 - p : p) >> 9) >> 1) + 4`` for the
current range ``R``.

Initialization from ``START`` (slice QP ``q``, type ``t``): each context has
an initial value ``iv`` (6 bits) and window ``w`` from the table below, then
``m = (iv >> 3) - 4``, ``n = 18 (iv & 7) + 1``,
``s = Clip3(1, 127, ((m (Clip3(0, 63, q) - 16)) >> 1) + n)``,
``p0 = s << 3`` and ``p1 = s << 7``.

=================================  ======  ======  ======  ===
contexts                           type 0  type 1  type 2  w
=================================  ======  ======  ======  ===
``csbf``                           18      25      33      8
``last_x``, ``last_y``             13      20      27      5
``sigL[0]``                        44      36      28      12
``sigL[1]``                        38      45      52      12
``sigL[2]``                        52      44      37      12
``sigC[0]``, ``[1]``, ``[2]``      35      42      27      12
``gt1``                            25      33      40      9
``par``                            33      40      33      5
``gt3``                            18      26      33      6
unused                             35      35      35      0
=================================  ======  ======  ======  ===

These values are the block's own. A chip that needs other initial states,
such as the VVC tables, sends them as a ``CONTEXT`` set after ``START``.

Arithmetic coding
~~~~~~~~~~~~~~~~~

The coder is the encoder of H.266/VVC clause 9.3.5, with a 9-bit range ``R``
(510 at the start), a 10-bit low register ``L`` (0), the outstanding bit
count and the suppressed first bit. A context-coded bin computes ``lps``,
sets ``R -= lps``, and for a bin other than the most probable value adds
``R`` to ``L`` and sets ``R = lps``. It then renormalizes and updates the
context. A bypass bin doubles ``L``, adds ``R`` for a 1, and emits. The
terminating bin sets ``R -= 2`` and, for a 1, adds ``R`` to ``L``, then
flushes: ``R = 2``, renormalize, emit ``(L >> 9) & 1`` and write the two bits
``((L >> 7) & 3) | 1``. Renormalization and emission follow the standard's
``RenormE`` and ``PutBit``, including the outstanding bits that follow an
emitted bit inverted and the first bit that is never written.

The flush's last bit is the ``alignment_bit_equal_to_one`` of
``byte_alignment()`` after ``end_of_subset_one_bit``, and zero bits follow up
to the next byte boundary.

Context sets
~~~~~~~~~~~~

A context set is 128 words of 64 bits. Word ``j`` is the word at address
``j >> 1`` of bank ``j & 1``. A word holds slot 0 in bits 27:0 and slot 1 in
bits 55:28, with bits 63:56 zero. A context is ``{w[3:0], p1[13:0],
p0[9:0]}`` with ``p0`` in the low bits. The set loaded by ``CONTEXT`` beats
and the set sent after ``SAVE`` use the same format, so a saved set can be
sent back unchanged at the start of the next row. Bits 63:56 of a loaded word
are ignored.

Differences from VVC residual coding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The context-coded bin budget is 28 for every group instead of a budget for
  the whole transform block.
- Only square blocks from 4x4 to 32x32, without transform skip, sign hiding,
  multiple transform selection or the low-frequency non-separable
  transform.
- The Rice binarization has a prefix cutoff of 5 with an unlimited
  exponential Golomb escape.
- The context index map and initial values above are the block's own.
- Only the residual syntax is coded. ``end_of_slice_segment_flag`` and the
  other CTU syntax are coded elsewhere in the chip.

Slice bin count
---------------

The core counts every bin that any engine codes (context-coded, bypass and
terminating bins) in ``BIN_COUNT``. Writing ``BIN_COUNT`` clears it. The count
saturates at ``0xFFFFFFFF``. ``STATUS.BUDGET`` is a level that is 1 while the
count exceeds ``BIN_BUDGET``, so it falls only when ``BIN_COUNT`` is cleared
or the budget is raised. A write of 1 to it has no effect.

Registers
---------

Registers are 32 bits wide at word addresses. Bits without a field read as
0, and writes to them are ignored. Reads of undefined addresses
return 0 with ``apb_pslverr = 0``. Writes to read-only or undefined addresses
are ignored and also end with ``apb_pslverr = 0``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - R
     - 0x4D43_0100
     - block identifier and version
   * - 0x004
     - ``CONTROL``
     - RW, core
     - 0x0000_0000
     - [0] ``BIST_ALLOW``, [1] ``IRQ_BUDGET``, [2] ``IRQ_ERROR``
   * - 0x008
     - ``STATUS``
     - R, W1C
     - 0x0000_0000
     - [0] ``BUDGET`` (R), [1] ``DEST_ERROR``, [2] ``FORMAT_ERROR``, [3] ``LOST``, [8] ``CORE_RESET`` (R), [9] ``BIST_ACTIVE`` (R), [10] ``BUSY`` (R)
   * - 0x00C
     - ``BIN_BUDGET``
     - RW, core
     - 0xFFFF_FFFF
     - per-slice bin budget
   * - 0x010
     - ``BIN_COUNT``
     - R, write clears, core
     - 0x0000_0000
     - bins coded since the last clear
   * - 0x014
     - ``ENGINES``
     - R
     - ``ENGINES``
     - number of engines

``apb_irq`` is high while ``STATUS.BUDGET`` and ``CONTROL.IRQ_BUDGET`` are
both 1, or any of ``DEST_ERROR``, ``FORMAT_ERROR`` and ``LOST`` is 1 with
``CONTROL.IRQ_ERROR``. ``LOST`` is set when a BIST is granted while a
substream is open.

Registers marked core have a copy in the ``clk`` domain. A write to
``CONTROL``, ``BIN_BUDGET`` or ``BIN_COUNT`` holds ``apb_pready`` low until
the core has taken the value over a four-phase handshake, which takes at
most 4 ``pclk`` cycles plus 4 ``clk`` cycles. ``STATUS.BUSY`` is 1 until the
handshake has returned, about 2 ``pclk`` cycles after the write ends. ``STATUS`` bits 0 to 3, ``BIN_COUNT`` and ``BIST_ACTIVE`` are a
snapshot of the core, renewed at least every 8 ``pclk`` cycles. A write of 1
to ``DEST_ERROR``, ``FORMAT_ERROR`` or ``LOST`` clears that flag, and an
event that the core saw but had not yet sent in a snapshot sets it again at
the next snapshot. Reads complete in one access
phase without wait states.

While the core is in reset (``STATUS.CORE_RESET`` = 1), a write to a core
register completes at once with ``apb_pslverr = 1`` and changes nothing, and
a read of ``BIN_COUNT`` returns 0 with ``apb_pslverr = 1``. ``ID``,
``STATUS``, ``ENGINES`` and reads of ``CONTROL`` and ``BIN_BUDGET`` stay
available. A core reset does not clear the core's copies of ``CONTROL`` and
``BIN_BUDGET``, so the core always works with the values that APB reads back.
It leaves ``DEST_ERROR``, ``FORMAT_ERROR`` and ``LOST`` as they stand, but an
event that the core saw in the last snapshot period before the reset is
lost. An APB reset clears the registers and, through a synchronizer, their
copies in the core. ``BIN_COUNT`` then reads 0 until the next snapshot brings
the core's count back. An event of the last snapshot period before an APB
reset may set its flag after the reset.

Test access port
----------------

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register that
captures ``0001`` and resets to ``IDCODE``. ``tap_tdo`` changes on the
falling edge of ``tck`` and is 0 outside Shift-IR and Shift-DR. The block has
no boundary scan register, so ``EXTEST`` and ``SAMPLE/PRELOAD`` are not
implemented and select the bypass register.

==========  =======  ===============  =============================================
code        name     data register    action
==========  =======  ===============  =============================================
``0001``    IDCODE   32 bits          ``0x0CABA001``
``1000``    BIST     1 bit (bypass)   holds the BIST request while in the register
``1001``    RESULT   32 bits          BIST result, captured in Capture-DR
``1111``    BYPASS   1 bit            bypass
others      BYPASS   1 bit            bypass
==========  =======  ===============  =============================================

The BIST request is a level that is 1 from Update-IR with ``BIST`` to the
next Update-IR with another instruction, Test-Logic-Reset or ``trst_n``.
As soon as ``CONTROL.BIST_ALLOW`` is also 1, the core stops accepting input,
waits until every engine, the merger and the output register are empty,
then grants the macros to the BIST and runs March C- over all
3 ``ENGINES`` + 1 macros (25 at eight engines), which takes about
2,600 ``clk`` cycles.
When the request falls, the core drops its done level,
reopens the input and every engine waits for a ``START``. A request that
falls during the March aborts it. A second request starts a new BIST without
any reset in between.

The TAP copies done, pass and the fail flags into the RESULT register each
time done rises while the request is high, all three from the same March,
and keeps them until the next
``BIST`` instruction or ``trst_n``. Test-Logic-Reset reached with
``tap_tms`` keeps them. Reading RESULT after the March therefore
works although loading ``RESULT`` drops the request. The granted bit is kept
in the same way. A request that is still waiting for ``BIST_ALLOW`` keeps
the input open. Clearing ``BIST_ALLOW`` before the grant reopens the input,
and clearing it during the March does not abort it. A request that is still
high when a core reset ends is granted and run again, and the rerun's
result replaces the earlier one in RESULT. Loading RESULT before the rerun
ends shows the March that had finished before it.

RESULT register, shifted out least significant bit first:

=======  ===========================================================
bits     field
=======  ===========================================================
0        done: the March finished since the request rose
1        pass: done and no macro failed
2        granted: the BIST owns the macros
3        0
31:4     fail flag of each macro (order below)
=======  ===========================================================

Macro order: bit ``4 + 3e`` is engine ``e``'s context bank 0, ``5 + 3e``
its context bank 1, ``6 + 3e`` its magnitude memory, and bit
``4 + 3 ENGINES`` (28 at eight engines, 31 at nine) the substream buffer.
Unused bits are 0.

Resets
------

Each reset is asserted asynchronously at its pin and takes effect in its own
domain two cycles after its synchronizer output falls, so that every flop of
the domain enters reset on the same edge. Release is synchronized in the
same way.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - leaves alone
     - minimum low time
   * - ``rst_n``
     - engines, distributor, merger, BIST controller and the bin count; open substreams are lost and every engine waits for a ``START``
     - APB registers and their copies in the core, TAP, memory contents
     - 16 ``clk`` cycles and 4 ``pclk`` cycles (40 ns)
   * - ``presetn``
     - APB registers and their copies in the core
     - the core's traffic, the core's bin count and the TAP
     - 4 ``pclk`` cycles and 16 ``clk`` cycles
   * - ``trst_n``
     - TAP; the BIST request falls, aborting a BIST
     - core and APB
     - 1 ns, with no ``tck`` needed

The minimum lengths cover the synchronizers (two stages), the two cycles to
assertion, and the other domain's two-stage view of the reset, which the
handshakes need to see the reset. During a core reset ``s_axis_tready`` and
``m_axis_tvalid`` are 0. The core leaves reset 4 ``clk`` cycles after
``rst_n`` rises. Unless a BIST request holds the input (see Flow control),
``s_axis_tready`` first rises at the fifth rising ``clk`` edge after
``rst_n`` rises, so the earliest input beat is taken at the sixth.
An APB access may start in the first ``pclk`` cycle
after ``presetn`` has been released inside, 4 ``pclk`` cycles after it rises.
An access before then waits with ``apb_pready`` low.

Latency
-------

On an idle engine, the first bin of a ``GROUP`` is coded at most 12 ``clk``
cycles after the beat is accepted. An engine is idle when its queue and
pipeline are empty and it is not initializing, loading or saving contexts.
