Integration notes
=================

These notes are for the team that places Maribo-CABAC in the encoder chip.
The block is flat and has no power domains. The chip carries two copies, one
for each encoding pipeline, and each copy has its own clocks, resets, APB
slave and TAP.

Connecting the streams
----------------------

The quantizer sends each substream's beats in the order that the interface
document gives under "Arrival order", and interleaves the substreams beat by
beat. Throughput depends on that interleave, because one engine codes about
two context-coded bins a cycle and the block's rate (16.97 bins a cycle on
the workload, with eight engines) holds only while all eight engines have
work, in proportion to what each substream has to code. A quantizer that sends one whole transform block to one
engine before moving on stalls the stream behind that engine's queue.

The slice packer receives the substreams as separate sequences tagged by
``m_axis_tdest``. Words of one substream arrive in bitstream order, and a
substream ends with the word that has ``m_axis_tlast`` set and
``m_axis_tuser`` at 0. Saved context sets come on the same stream with
``m_axis_tuser`` at 1. The chip stores each saved set and sends it back,
unchanged, as the ``CONTEXT`` set after the ``START`` of the next CTU row. The
block keeps no set itself.

Empty CTUs need no special treatment. The quantizer sends ``SAVE`` after the
row's first CTU and ``END`` after its last, whether or not they carried any
coefficients.

Clocks and resets
-----------------

``clk``, ``pclk`` and ``tck`` are independent. Their trees start at the south
edge. The ``clk`` tree carries every core flop and the clock pins of all 25
macros, and its insertion delay stays within 380 ps at every corner, so the
neighbours can balance to it. On the eight-engine layout, with the 5% late
derate, the latest ``clk`` sink sees 340.4 ps at SS, 267.4 ps at TT and
228.8 ps at FF, with a mean of 324.2 ps at SS. The ``pclk`` tree reaches its
156 flops at 119 to 128 ps at SS, and the ``tck`` tree its 80 flops at 99 to
104 ps (``make check-clock`` in run r17 on commit 07e7296).

Each reset may be asserted at any time and alone. The minimum low times are
in the interface document's "Resets" table. After ``rst_n`` every engine waits
for a ``START``, and the open substreams are lost, so the slice packer must be
reset or told to drop them. ``CONTROL`` and ``BIN_BUDGET`` keep their values
across a core reset, and so do the core's copies of them.

Ports
-----

The stream ports are registered at the boundary with no logic in between.
Each interface's budget holds in both directions and counts from the mean
clock arrival at its port registers, which the neighbours balance to: 330 ps
on the input stream (west edge), 420 ps on the output stream (east edge),
4.5 ns on APB and 10 ns on the TAP (south edge), where ``tap_tdo`` is
budgeted against the falling edge of ``tck`` as IEEE 1149.1 requires. The
stream ports' registers sit behind one clock buffer of their own, so their
arrival stays near the mean of the core's registers.

Power and supply
----------------

The block has one supply, on the M9 straps, fed from the chip's bumps at a
50 um pitch over it. VDD and VSS alternate in a checkerboard centred on the
die: six columns and four rows at (21.799 + 50i, 23.280 + 50j) um from the
die's lower left corner, VDD where i + j is even, 12 bumps for each rail.
Each bump feeds the M9 straps of its net under a 16 um pad, 36 points for
each rail (``signoff/power_sources.toml``, written from the final DEF). The
chip's bump array must put its bumps of each net on these sites, or the
drop below no longer holds. Moved by more than 13.8 um along the die or
15.3 um across it, a column or row of pads leaves the die, and on the
smaller die of run r13 a move by a quarter or half pitch took the
floorplan's estimate to 2.7% to 3.7%.

On the workload the block draws 185.8 mW at TT with the activity of the
bench's workload run. Sign-off counts each macro at its Liberty power plus
the specification's 1.2 mW (3.5 mW for the substream buffer), which gives
4.9 to 5.4 mW for a 64x64 macro, so the macros are charged more than the
specification's figure alone.
With ideal bumps the static drop is 1.98% on VDD, at engine 5's context
bank 0 on the south edge, and 1.87% on VSS, at engine 7's, against 2.4% at
that power (3% at 1.25 times), sign-off's ``ir`` check in run r17 on commit
07e7296. These figures are estimates, because
the SRAM views have no power of their own. The drop of the chip's grid and
bumps comes on top, so the chip must keep its own share within what the 3%
per rail leaves after the block's.

Test controller
---------------

The chip's test controller reaches the block through the scan ports, the
resets and clocks, APB and the TAP. Everything that it needs to know about
the block is in the chain and BIST description ``scan_chains.json``, which
``make scan-chains`` writes from the routed DEF and the RTL and which the
hand-off carries. It is generated again for every layout, so chain lengths,
lockup positions and the fail flag order follow the build and are not
repeated here.

Scan test
~~~~~~~~~

The block has 32 scan chains from ``scan_in[N]`` to ``scan_out[N]``,
stitched by placement, of 1009 and 1010 flops on the layout of run r17. ASAP7's
scan flop has only an inverting output, so every flop inverts the bit, and
each chain has a recorded parity from its input to its output. Where a chain
passes between ``clk`` and ``pclk`` flops, a lockup latch on the launching
clock holds the bit for half a cycle. It adds no shift cycle.

In ``test_mode`` the block is made fully controllable from the chains:

* every clock gate is transparent while ``scan_en`` is 1, through the test
  enable of its ICG cell,
* each SRAM wrapper returns its bypass register instead of the macro's read
  data, and the bypass register takes the wrapper's write data,
* the reset synchronizers are bypassed, so ``rst_n`` and ``presetn`` reach
  their domains directly and must stay high during shift and capture,
* the BIST request from the TAP is held at 0.

The TAP's flops and the first stages of the two reset synchronizers are
outside the chains. The setup clears them before the first shift and keeps
the TAP in reset for the rest of the test:

1. Drive ``test_mode`` and ``scan_en`` to 1, ``tap_tms`` to 1, ``trst_n``
   to 0 and every other input to 0, with all clocks low.
2. Pulse ``rst_n`` and ``presetn`` low for 40 ns with the clocks stopped.
   The chain flops keep whatever state they had.
3. Release them and wait 40 ns.

.. list-table::
   :header-rows: 1

   * - phase
     - ``scan_en``
     - clocks
     - rule
   * - shift
     - 1
     - ``clk`` and ``pclk`` together, 100 MHz
     - ``scan_in`` changes while the clocks are low, ``scan_out`` is
       sampled before each rising edge
   * - capture
     - 0
     - one pulse of ``clk``, then one of ``pclk`` in a later cycle
     - never both clocks in one cycle

The two trees are not balanced to each other. A capture that pulses both
clocks at once would catch a crossing path's old or new value depending on
the skew, and good chips would give different signatures.

Pseudo-random test
~~~~~~~~~~~~~~~~~~

The test controller loads all 32 chains in parallel from a pseudo-random
generator with bit-flip correction and compacts the unloaded bits in a
signature register (A Test compaction and test pattern matching method to
reduce the number of bit-flips on BAST, section 2). That scheme assumes that
the circuit under test unloads no unknown bit, and the bypass registers and
the setup above are what make this block meet it.

The description carries one example signature from the scan capture
simulation of the final netlist (``make scan-capture``, run r05). Its
generator is a plain LFSR without bit flips, so the controller can reproduce
the example with its correction switched off:

=====================  =========================================================
item                   value
=====================  =========================================================
generator              32-bit Galois LFSR, x^32 + x^22 + x^2 + x + 1, shifting
                       toward bit 0, seed ``0x9E3779B9``
chain inputs           ``scan_in[N]`` takes bit N of the state in each shift
                       cycle, then the state steps once
load                   twice the longest chain (2,020 shift cycles)
capture                one ``clk`` pulse, then one ``pclk`` pulse
unload                 the longest chain (1,010 shift cycles), with the generator
                       running on
signature register     32-bit, same polynomial, starting at 0; before each
                       unload shift edge it steps once and bit N takes the XOR
                       with ``scan_out[N]``
signature              ``0x227F5615`` on the layout of run r17 (commit 07e7296)
=====================  =========================================================

The signature belongs to one netlist. The description written with each
layout carries that layout's own value.

Memory BIST
~~~~~~~~~~~

The BIST runs March C- over all 25 macros at the core clock. It is started
and read through the TAP, whose 4-bit instruction register resets to
``IDCODE``. The codes, data register lengths, the RESULT layout and the
register addresses below are read from the RTL by the generator and stand in
the description's ``bist`` section:

==========  =======  ====================
code        name     data register
==========  =======  ====================
``0001``    IDCODE   32 bits
``1000``    BIST     1 bit (bypass)
``1001``    RESULT   32 bits
``1111``    BYPASS   1 bit
others      BYPASS   1 bit
==========  =======  ====================

The controller runs it as follows:

1. Write ``CONTROL`` (byte address 0x004) with bit 0 (``BIST_ALLOW``) set.
   Without it a request waits.
2. Load the ``BIST`` instruction. The request into the core is high as long
   as ``BIST`` stays the instruction.
3. Poll ``STATUS`` (0x008) until bit 9 (``BIST_ACTIVE``) is 1. The core has
   then closed its input, drained the datapath and granted the macros.
4. Wait at least 2,600 ``clk`` cycles without touching the instruction. The
   March itself takes 2,560 cycles (10 operations on each of 256 words), and
   the unit testbench measured 2,566 from the grant to done.
5. Load ``RESULT`` and shift its 32 bits out, least significant bit first.
6. Load any other instruction. The core reopens its input, and every engine
   waits for a ``START``.

RESULT holds done in bit 0, pass in bit 1 and granted in bit 2, and the fail
flags from bit 4 up, one for each macro in the order of the description's
``macros`` list. On the eight-engine layout bit ``4 + 3e`` is engine ``e``'s
context bank 0, ``5 + 3e`` its context bank 1, ``6 + 3e`` its magnitude
memory, and bit 28 the substream buffer. The generator finds this order by
tracing each wrapper's fail flop to the TAP's result register in the
netlist.

Loading ``RESULT`` drops the request, and a request that falls during the
March aborts it. RESULT can therefore not be polled. A read that shows done
at 0 means the March was cut short, and the BIST has to be requested again
with a longer wait. Request the BIST only between slices. A substream that is
open at the grant is lost and sets ``STATUS.LOST``.

Pins
----

The floorplan places the pins by rule, not from a table. Each interface is
given an edge and a span on it, and the pin placer then chooses the slot of
every pin within its span so as to shorten the wires to the cells behind it.
The order along an edge therefore follows the placement, and a new floorplan
(another engine count, for example) can change it. Pins on one edge stand at
least two tracks apart, and the spans on the north and south edges leave out
the engines' macros with their halos.

=======  ============================================  ===================================  =====
edge     ports                                         span                                 layer
=======  ============================================  ===================================  =====
west     ``s_axis_*``                                  centre band between the two engine   M4
                                                       rows
east     ``m_axis_*``                                  centre band, up to 2 um below the    M4
                                                       substream buffer
south    ``apb_*``, ``tap_*``, ``clk``, ``pclk``,      the edge outside the engines         M5
         ``tck``, ``rst_n``, ``presetn``, ``trst_n``
north    ``scan_in``, ``scan_out``, ``scan_en``,       the edge outside the engines         M5
         ``test_mode``
=======  ============================================  ===================================  =====

The exact order is written from the DEF. ``make pin-order`` reads the final
DEF with ``scripts/pin_order.tcl`` and writes ``maribo_cabac_pin_order.csv``
in the build folder, one row per signal pin: the edge, the pin's position on
it counted from 1, the name, direction and layer, and the pin's centre in um.
West and east count from the south end, north and south from the west end.
On the layout of run r17 (commit 07e7296) the pins of each edge span these
positions:

=======  ====  ========================
edge     pins  centres along the edge
=======  ====  ========================
west     287   30.204 to 166.332 um
north    66    0.732 to 292.860 um
east     80    67.644 to 75.228 um
south    91    0.732 to 144.924 um
=======  ====  ========================

The end engines of each row stand 15.2 um in from the east and west
edges, so the north and south edges also have room for pins beside them,
at the corners.

The file leaves out the supply pins ``VDD`` and ``VSS``, which the abstract
gives as the straps over the block.

Hand-off views
--------------

``make handoff`` writes the views of the routed block from the final
database into ``handoff/`` in the build folder, and then runs
``make check-handoff``.

=======================================  =============================================  ============
file                                     contents                                       corner
=======================================  =============================================  ============
``maribo_cabac.gds``                     layout                                         none
``maribo_cabac.lef``                     abstract: outline, pins, and every layer in    none
                                         use blocked over the whole die
``maribo_cabac_SS.lib``                  timing model                                   SS, 0.63 V,
                                                                                        100 C
``maribo_cabac_TT.lib``                  timing model                                   TT, 0.70 V,
                                                                                        25 C
``maribo_cabac_FF.lib``                  timing model                                   FF, 0.77 V,
                                                                                        0 C
``maribo_cabac.v``                       final netlist                                  none
``maribo_cabac.spef``                    extracted wires, with coupling capacitance     the kit's
                                                                                        one RC corner
``constraints/maribo_cabac.MODE.sdc``    constraints of ``func``, ``shift``, ``bist``,  SS
                                         ``tap`` and ``capture``, written flat
``maribo_cabac_pin_order.csv``           signal pins by edge and position (see Pins)    none
``scan_chains.json``                     chain and BIST description for the test        none
                                         controller, with the capture signature
=======================================  =============================================  ============

What each view leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The GDS holds the SRAMs as empty cells, because the platform has no layout
for them, and it has no metal fill. The chip's GDS merge must put the
macros' layouts in.

The abstract leaves the top no routing over the block. Its supplies are the
M9 straps, which the top joins from its own grid. It carries no antenna
figures, so the top's antenna check can't see the gate area behind the
block's inputs.

Each timing model is written in a session that loads only its own corner's
libraries. With several corners loaded, the fast model would take the slow
clock-to-output and hide hold misses at the top. The models use the
functional constraints (``test_mode``, ``scan_en`` and the BIST off) with
the clock trees propagated, so the clock pins carry the insertion delay and
no test mode is modelled. They are written without the input drivers,
because the model would otherwise add the clock port's driver to every arc,
and the top brings its own. All three read the same SPEF, because the kit's
extraction rules have one RC corner.

The models leave out the crossing bounds between ``clk``, ``pclk`` and
``tck``, because they name the receiving clock. A top that times a port path through such a crossing
sees a single-cycle check, which is too tight.

The SRAM macros have a typical view only, which is read at every corner
with twice the on-chip derate. Timing through them, inside the block and in
the SS and FF models, is therefore an estimate, and so is every figure that
rests on it.

The netlist has no supply pins and keeps the tap and filler cells, which
have no signal pins.

The constraints of each mode are read on the final database with the SS
libraries and written out flat by the layout tool, with every object named
as in the hand-off netlist. The stream and APB budgets count from the mean
clock arrival of the port registers, so each ``set_input_delay`` and
``set_output_delay`` names a reference register that the SS tree gave. The
written files carry no comments, so the reason for each exception stands in
the project's constraint files (``constraints/``). The input drivers are
``BUFx2_ASAP7_75t_R`` without a library, so the top's reader takes that
cell from whichever corner it has loaded.

The chain and BIST description is written from the final layout by the
chain check and completed by the capture simulation with its signature
(see Test controller). ``make handoff`` writes it into the hand-off folder,
and the check fails while it is missing.

Checking the views
~~~~~~~~~~~~~~~~~~

``make check-handoff`` runs ``scripts/check_handoff.tcl``, which reads the
final DEF and fails when any of the following does not hold:

=====================  =====================================================
view                   rule
=====================  =====================================================
every view             present and not empty
GDS                    one top cell, named ``maribo_cabac``, with the die's
                       outline
LEF                    macro ``maribo_cabac`` of the die's size, with exactly
                       the DEF's pins, supplies included, in the DEF's
                       directions
netlist                the top module's ports are exactly the DEF's signal
                       pins, in the DEF's directions
timing models          the cell's pins and supply pins are exactly the DEF's
                       pins, in the DEF's directions
SPEF                   design ``maribo_cabac``, ports exactly the DEF's signal
                       pins, and no fewer nets than the DEF has routed signal
                       nets and no more than it has signal nets
pin order              every line parses, every signal pin of the DEF once,
                       each at its centre in the DEF
constraints            ``current_design maribo_cabac``, clocks on ports, and
                       no port that the DEF lacks
=====================  =====================================================

The chain and BIST description is checked for presence and size only. On
the layout of run r04 (commit ac722f5) the check passed 52 rules and failed
one, the missing chain and BIST description. A copy of the views with one
pin taken out of the LEF, one pin dropped and another repeated in the pin
order, one pin renamed in the TT model and ``scan_en`` renamed in the shift
constraints failed on each of those.
