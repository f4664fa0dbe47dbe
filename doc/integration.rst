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
two context-coded bins a cycle and the block reaches 16 only when all eight
engines have work. A quantizer that sends one whole transform block to one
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
neighbours can balance to it.

Each reset may be asserted at any time and alone. The minimum low times are
in the interface document's "Resets" table. After ``rst_n`` every engine waits
for a ``START``, and the open substreams are lost, so the slice packer must be
reset or told to drop them. APB keeps its values across a core reset and
sends them to the core again.

Memory BIST
-----------

The BIST is run from the chip's test controller through the TAP:

1. Set ``CONTROL.BIST_ALLOW`` over APB. Without it a request waits.
2. Load the ``BIST`` instruction. The core closes its input, waits for its
   datapath to drain and runs March C- over all 25 macros, about 2,600
   ``clk`` cycles.
3. Load ``RESULT`` and shift it out. Repeat until the done bit is 1, then read
   the pass bit and the fail flags.
4. Load any other instruction. The core clears done, reopens its input, and
   every engine waits for a ``START``.

Request the BIST only between slices. A substream that is open at the grant is
lost and sets ``STATUS.LOST``.

Scan test
---------

The block has 32 scan chains between ``scan_in`` and ``scan_out``, shifted at
100 MHz with ``test_mode`` and ``scan_en`` at 1. Chains cross between ``clk``
and ``pclk`` flops through lockup latches. ASAP7's scan flops have only an
inverting output, so each chain has a recorded polarity. The chain list, each
chain's length, polarity and lockup positions are generated from the
stitched layout for the test controller.

The test controller must pulse ``clk`` and ``pclk`` in separate capture
cycles. The two trees are not balanced to each other, so a capture that
pulses both at once can catch a crossing path's old or new value depending on
the skew, and good chips would give different signatures.

In ``test_mode`` the SRAM read data comes from a bypass register in each
wrapper, the reset pins reach the flops directly, and the TAP's request into
the core is held at 0. The TAP's own flops are outside the chains.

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
On the layout of run r04 (commit ac722f5) the file reads:

=======  ====  ========================
edge     pins  centres along the edge
=======  ====  ========================
west     287   30.204 to 128.508 um
north    66    119.580 to 176.892 um
east     80    46.716 to 56.412 um
south    91    59.868 to 131.196 um
=======  ====  ========================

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
``maribo_cabac_chains_bist.json``        chain and BIST description for the test        none
                                         controller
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

The chain and BIST description comes from its own generator, which writes
the file named by ``CHAIN_BIST_DESCRIPTION`` (by default
``maribo_cabac_chains_bist.json`` in the build folder) from the final
layout. ``make handoff`` copies it, and the check fails while it is missing.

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
