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

Hand-off views
--------------

``make handoff`` writes the views of the routed block into ``handoff/`` in
the build folder and then checks them. Every view must be there and not
empty, and the LEF must have exactly as many pins as the routed DEF (526,
with ``VDD`` and ``VSS``), or the target fails.

=========================  ====================================================
file                       contents
=========================  ====================================================
``maribo_cabac.gds``       layout, with the SRAMs as empty cells
``maribo_cabac.lef``       abstract with the outline, the pins and every layer
                           in use blocked over the whole die
``maribo_cabac_SS.lib``    timing model at SS (0.63 V, 100 C)
``maribo_cabac_TT.lib``    timing model at TT (0.70 V, 25 C)
``maribo_cabac_FF.lib``    timing model at FF (0.77 V, 0 C)
``maribo_cabac.v``         final netlist
``maribo_cabac.spef``      extracted wires
``maribo_cabac.sdc``       the constraints that the layout was timed with
``maribo_cabac_pins.csv``  signal pins with their edge, layer and centre in um
``scan_chains.json``       chain and BIST description of the final layout
=========================  ====================================================

The abstract leaves the top no routing over the block. Its supplies are the
M9 straps, which the top joins from its own grid.

Each timing model is written from the final database in a session that
loads only its own corner's libraries. With several corners loaded, the
fast model would take the slow clock-to-output and hide hold misses at the
top. The models use the functional constraints (``test_mode``, ``scan_en``
and the BIST off) with the clock trees propagated, so the clock pins carry
the insertion delay. They are written without the input drivers, because
the model would otherwise add the clock port's driver to every arc, and the
top brings its own. All three read the same SPEF, because the kit's
extraction rules have one RC corner.

The model leaves out the crossing bounds between ``clk``, ``pclk`` and
``tck``, because they name the receiving clock. A top that times a port
path through such a crossing sees a single-cycle check, which is too tight.

The SRAM macros have a typical view only, which is read at every corner
with twice the on-chip derate. Timing through them, inside the block and in
the models at SS and FF, is therefore an estimate.

The SDC in the hand-off is the flow's, with ``scan_en`` and ``test_mode``
free, written out flat by the final step. Its driving cells name the slow
library. The constraints of the sign-off modes are not part of the
hand-off.
