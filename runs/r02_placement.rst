Placement of the five-engine block
==================================

The block with ``ENGINES = 5`` (RTL of commit c1daa48) was taken through
synthesis, floorplan, scan flop swap, power grid and timed placement with
``make place`` on 8 threads, in 1 minute 42 seconds. Synthesis gave 116,684
cells and 20,041 um2.

The floorplan puts three engines along the north edge and two along the south
edge, each with its two context banks mirrored across a 16.3 um pin channel
and the magnitude memory beside them, and the substream buffer against the
east edge with its pins facing west. The channels were widened from the
planned 6 um so that no row beside a macro is under 14 um, where rows get no
taps. Core area is (17,527 um2 of cells with the flops at their scan size +
191 um2 of taps + 4,213 um2 of macros + 1,189 um2 of halos) / 0.63 =
36,698 um2, a core of 234.6 um by 156.6 um.

Report lines (``reports/3_place.rpt``, ``reports/2_4_ir.rpt``)::

  cells            124190 without taps, 17864.5 um2 with them
  utilization      60.1% of 36743.1 um2
  SLVT             18107 cells, 14.6%
  setup WNS slow   -4.7 ps
  setup TNS slow   -7.8 ps
  hold WNS fast    -8.2 ps
  global route     105 tracks short on 105 gcell edges, 29.49% of the tracks
  VDD              15 bumps, worst drop 7.90 mV, 1.13% of the supply
  VSS              12 bumps, worst drop 12.10 mV, 1.73% of the supply

The worst setup endpoints at SS, with 5% derates and 25 ps uncertainty::

  u_merger.tag_count[0][2]                     -4.69 ps  merger's bin count into the tag counter
  g_engine[4].u_engine.u_coder.range_high1[5]  -1.40 ps  context bank read into the range stage
  g_engine[3].u_engine.u_coder.update_word1[16] -0.92 ps state stage write-back word
  g_engine[1]...u_template.s5_pass1[4]         -0.78 ps  pass-1 budget into the template stage

The misses are within the 42 ps (5% of the period) that the trial allows. The
state stage and the range loop, the plan's known deepest paths, sit within a
few picoseconds of zero, so they keep no margin for the clock tree and
routing. Hold is repaired after the clock tree, so the fast-corner figure is
not yet meaningful.

The drop estimate spreads 3.5 W/mm2 evenly over the core and feeds each rail
at its bumps through 16 um pads. Both rails stay under the 2.4% limit. This is
an estimate from an even spread, not from a placement's power.

``signoff run --early`` on the placed DEF passed lock, placement (taps), sdc,
constrained and exceptions in every mode and corner. The 105 short tracks of
the global route estimate were not examined yet, and nothing was routed.

The clean CI run of commit db151e5 placed the same RTL with the flow's later
settings at 123,653 cells and a setup WNS of -1.1 ps.
