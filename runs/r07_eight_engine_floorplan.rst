Floorplan and layout trial with eight engines
=============================================

The floorplan must serve any engine count from 5 to 9, and the plan asks
for eight, so it was tried at ``ENGINES = 8`` on the engine RTL of commit
d4847e1. The floorplan of commit db5041b was used, which narrows the pin
channels when a core is too narrow for its longer row of engines instead of
stopping. ``make place ENGINES=8 NUM_CORES=4`` ran synthesis and the
floorplan through placement in 2 min 44 s. Since that was quick, the clock
tree, global route and detailed route steps were run as well, in another
4 min 30 s on 4 threads.

Synthesis gave 156,184 cells, 23,936 registers and 26,574 um2 with the
macros. The floorplan derives the die from it as the plan describes
(``reports/2_1_floorplan.rpt``)::

  cells          22121.3 um2, 23853 flops counted as scan flops
  taps             246.3 um2 estimated
  macros          6320.2 um2, 25 macros
  halos           1835.3 um2 at 1.08 um
  core area      48449.3 um2 = 30523.0 / 0.63
  core         269.622 x 179.820 um, 666 rows of 4993 sites
  die          271.782 x 181.980 um
  pin channels 16.268 um, rows of 14.108 um between the halos
  north row: engines 0 1 2 3, middle gap 30.5 um
  south row: engines 4 5 6 7, middle gap 30.5 um

Engines 0 and 1 stand at the west end of the north edge and 2 and 3 at its
east end, and engines 4 to 7 likewise along the south edge. The substream
buffer stands against the east edge 70.0 um above the core's bottom, with
its pins facing west. ``make check-floorplan`` passes all 114 rules on the
placed DEF, among them every macro in R0 or MY against its edge, channels
of 16.26 to 16.32 um, no cell within a halo, every row at least 14.09 um
long and a utilization of 65.1% with the halos. ``make scan-chains`` passes
its 46 rules, with 32 chains of 745 and 746 flops.

Figures by stage, at SS with 5% derates, before any extraction:

.. list-table::
   :header-rows: 1

   * - step
     - cells
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS, FF (ps)
     - routing
   * - placement
     - 171,944
     - -27.1
     - -4,953.3
     - 5.0 (before the tree)
     - 114 tracks short on 114 gcell edges (estimate)
   * - clock tree
     - 183,628
     - 27.5
     - 0
     - 10.0
     -
   * - global route
     - 183,746
     - -13.4
     - -1,521.7
     - 11.2
     - 151 gcell edges over the adjusted capacity by 155 tracks, all with free tracks
   * - detailed route
     -
     -
     -
     -
     - 0 violations, 1,237,206 um of wire

These are sanity figures only. The worst setup paths are those of the
five-engine runs: the context bank read into the range stage
(``range_high1``) and the state stage's write-back words (``update_word0``
and ``update_word1``). The drop estimate at the floorplan (169.7 mW at
3.5 W/mm2, 32.3 mW of it in the macros) reads 1.00% on VDD and 0.84% on
VSS, against 2.4%.

The placement picture
---------------------

The picture of the placement density (``make place`` draws it, and it was
not committed for this run) shows an even density over the core, lighter
strips at the mouths of the pin channels where the soft blockages stand,
and a few lighter squares in the centre band. The pin channels hold logic:
cells fill 39% to 70% of the rows in each, which leaves 119 to 240 um2 in
each for the hold buffers of the macros whose pins face it. The CSR's cells
centre on (129, 7) um, in the middle of the south edge. The TAP (145, 82)
and the BIST controller (156, 78) were placed near the centre of the die
rather than beside their pins on the south edge, as the plan draws them. The
distributor's cells centre 58 um from the west edge and the merger's at
182 um, towards the buffer. These figures came from short scripts on the
placed DEF that were not kept, so they cannot be repeated for this layout.
``make module-centres`` and ``make channel-fill`` now measure the same on
any placed DEF, and run r10 gives their output on the eight-engine layout.

The 25 macros
-------------

Hold room was no problem. The tree step inserted 1,360 hold buffers and the
global route step 118, and hold at FF is +11.2 ps after global route. The
channels were not crowded either. Of the 151 gcell edges over their
adjusted capacity, 43 lie in one 20 um square of the centre band above
engine 5, and the router ends with no violation. After the tree, with
placement wires, the macros' clock pins see 229 to 259 ps at SS (the buffer
158.6 ps), and every context bank is clocked 7 to 24 ps before the
registers that capture its read data.

Other engine counts
-------------------

The floorplan was also run, without placement, at 5, 6, 7 and 9 engines on
the same RTL:

=======  ========  ===================  ===============  ============
engines  cells     core (um)            pin channel      middle gaps
=======  ========  ===================  ===============  ============
5        97,188    215.622 x 144.180    16.27 um         36.3, 96.1 um
6        116,117   234.522 x 156.600    16.27 um         55.2, 55.2 um
7        137,445   253.368 x 169.020    15.50 um         20.4, 78.7 um
8        156,184   269.622 x 179.820    16.27 um         30.5, 30.5 um
9        175,737   285.174 x 190.620    12.85 um         20.5, 73.4 um
=======  ========  ===================  ===============  ============

At six engines the DEF is the same as the one the previous floorplan
script writes, apart from its date line. At seven the previous script
stopped (``north row of 4 engines needs 259.1 um, the core is 253.4 um
wide``).

Nine engines are the narrowest case, so they were taken through detailed
route too. Their rows in a channel are 10.64 um long, and each of them got
a tap at both ends (216 rows and 432 taps in one channel). The floorplan
check passes 124 of 125 rules and breaks only the 14 um row rule. Cells
fill 31% to 71% of the channels' rows. Placement reads -23.3 ps (TNS
-5,279.9 ps), the tree +18.4 ps, and global route -24.1 ps (TNS -6,032.7
ps) with hold at FF +11.1 ps after 1,623 and 94 hold buffers. Of the 119
gcell edges over their adjusted capacity, 59 lie along the pin edge of
engine 5's context bank 1 in the south-west corner, most of them in gcells
over the macro's edge with 3 to 6 tracks, and all have free tracks. The
router ends with no violation.

An earlier trial on the engine RTL of commit 920b5b6 (181,791 cells at
eight engines) gave a die of 294.678 um by 197.640 um with full channels,
passed the floorplan check and routed with no violation. A copy of its flow
with 11.664 um channels (not committed) routed with no violation as well,
with hold at FF +10.3 ps after global route.

Not run: the ECO, fill, extraction and GDS steps, the drop estimate at nine
engines, any sign-off check (``--early`` included), equivalence checking,
the scan shift simulation and ``make ci``.
