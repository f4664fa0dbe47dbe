Runs
====

One row for each run that decided something. Times are at the SS corner
(0.63 V, 100 C) with 5% derates and 25 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - r01 first synthesis, 8 engines
     - 6b8e4e4
     - synthesis
     - -92 (estimate)
     -
     -
     -
     -
     - 219,549 cells, 35,345 um2
   * - r01 synthesis, 8 engines
     - 1ddbf18
     - synthesis
     - -63 (estimate)
     -
     -
     -
     -
     - 183,345 cells, 31,220 um2
   * - r01 synthesis, 5 engines
     - 1ddbf18
     - synthesis
     - -42 (estimate)
     -
     -
     -
     -
     - 115,547 cells, 19,985 um2
   * - r02 placement, 5 engines
     - c1daa48
     - placement
     - -4.7
     - -7.8
     - -8.2 (FF, before the tree)
     - 105 tracks short (estimate)
     - not routed
     - 124,190 cells, core 36,743 um2, 60.1%

   * - r03 first routed layout, LVT tree
     - b15f330
     - GDS
     - -114.6 (sign-off)
     -
     -
     - 135 edges over adjusted capacity
     - 0
     - first ECO-less layout
   * - r03 routed, ECO, LVT tree
     - 4ab4e0e
     - GDS, whole sign-off run
     - +4.4
     - 0
     - +8.8 (FF)
     - 135 edges over adjusted capacity
     - 0
     - 133,202 cells, core 36,735 um2, 63.8%
   * - r03 routed, ECO, SLVT tree
     - 96d0f4a
     - GDS, sign-off timing
     - +4.7
     - 0
     - +11.6 (FF)
     - over adjusted capacity, all with free tracks
     - 0
     - 63.8%, clk insertion 393 ps (flow)

   * - r04 clock gates and top straps
     - 2eced02
     - GDS, sign-off power and drop
     - +5.1
     - 0
     - +6.3 (FF)
     - over adjusted capacity, all with free tracks
     - 0
     - 63.2%, clk insertion 322 ps (check)
   * - r04 port registers behind a buffer
     - 876f233
     - GDS, whole sign-off run
     - +4.8
     - 0
     - +10.0 (FF)
     - 144 edges over adjusted capacity, all with free tracks
     - 0
     - 131,026 cells, core 36,735 um2, 63.2%
   * - r05 scan capture on the final netlist
     - ac722f5
     - simulation of the routed netlist
     -
     -
     -
     -
     -
     - 22,158 chain flops, signature 0x2727C746
   * - r06 synthesis, new front end, 8 engines
     - 9c9b7e3
     - synthesis
     -
     -
     -
     -
     -
     - 167,359 cells, 28,051 um2
   * - r06 placement, new front end, 5 engines
     - 9c9b7e3
     - placement
     - +1.8
     - 0
     - +5.0 (FF, before the tree)
     - 99 tracks short (estimate)
     - not routed
     - 106,342 cells synthesized, 116,590 placed, core 33,207 um2, 61.7%
   * - r06 routed layout, new front end, 5 engines
     - 47950c4
     - GDS
     - +4.7
     - 0
     - +12.4 (FF)
     - 121 edges over adjusted capacity, all with free tracks
     - 0
     - 123,598 cells, core 33,207 um2, 62.9%
   * - r06 routed layout, six engines
     - db5041b
     - GDS, sign-off power and drop
     - +9.5
     - 0
     - +9.3 (FF)
     - 86 edges over adjusted capacity, all with free tracks
     - 0
     - 133,831 cells, core 36,726 um2, 63.1%, 136.3 mW, drop 2.30% (VSS)
   * - r07 eight engines, floorplan trial
     - db5041b
     - detailed route
     - -13.4 (global route)
     - -1,521.7 (global route)
     - +11.2 (FF, global route)
     - 151 edges over adjusted capacity, all with free tracks
     - 0
     - 156,184 cells synthesized, core 48,483 um2, 61.6% at placement

   * - r08 release run from a clean checkout
     - 55e74cf
     - GDS, whole sign-off, hand-off
     - +15.0 (sign-off)
     - 0
     - +8.3 (FF, sign-off)
     - 86 edges over adjusted capacity, all with free tracks
     - 0
     - 116,098 cells synthesized, 133,831 placed, die 37,576 um2, 63.1%

   * - r09 release run from a clean checkout
     - 156b75c
     - GDS, whole sign-off, hand-off
     - +15.5 (sign-off)
     - 0
     - +9.0 (FF, sign-off)
     - 118 edges over adjusted capacity (free tracks not read)
     - 0
     - 118,802 cells synthesized, 134,905 placed, die 38,064 um2, 62.9%

   * - r10 eight engines, layout B
     - bc57c8d
     - GDS, each sign-off group alone
     - -32.4 (sign-off)
     - -3,092 (sign-off)
     - +7.8 (FF, flow)
     - 166 edges over adjusted capacity, all with free tracks
     - 0
     - 154,912 cells synthesized, 179,577 placed, die 49,400 um2, 63.5%,
       178.7 mW, drop 2.39% (VDD)
   * - r10 eight engines, layout D
     - a97e348
     - GDS, sign-off slack
     - +18.1 (sign-off)
     - 0
     - +12.0 (FF, sign-off)
     - 124 edges over adjusted capacity, all with free tracks
     - 0
     - 154,912 cells synthesized, drop 2.33% (VDD) with its grid on
       layout C
   * - r11 release run from a clean checkout (sign-off failed ``faults``
       only)
     - cc8bb13
     - GDS, whole sign-off, hand-off
     - +18.1 (sign-off)
     - 0
     - +12.0 (FF, sign-off)
     - 124 edges over adjusted capacity, all with free tracks
     - 0
     - 154,887 cells synthesized, 180,484 placed, die 49,400 um2, 63.6%,
       178.7 mW, drop 2.33% (VDD)
   * - r17 first-bin mend (V7), layout on the frozen outline, two partial
       sign-off runs (all checks but the constraint audits)
     - 07e7296
     - GDS; sign-off without ``sdc``, ``exceptions``, ``constrained``,
       ``clocks`` and ``record``; every project step
     - +10.0 (sign-off)
     - 0 (flow)
     - +11.1 (FF, sign-off)
     - 143 edges over adjusted capacity, all with free tracks
     - 0 (router)
     - 179,619 cells synthesized, 211,996 in the final netlist, die
       57,710 um2, 63.4%, 185.8 mW, drop 1.98% (VDD)
   * - r17 same RTL on the outline derived from its synthesis (not kept)
     - 1aa7d4f, with the ECO of ab525c5
     - GDS
     - +4.9 (flow, eight registers skewed; -6.7 before)
     - 0 (flow)
     - +12.6 (FF, flow)
     - not read
     - 0 (router)
     - die 56,644 um2, floorplan check failed (66.5% with halos, rows of
       13.88 um)
   * - r16 whole sign-off run from a clean clone of 372260d, stopped
       unfinished (22 checks passed, none failed, audits not ended)
     - 372260d
     - GDS (r15's DEF rebuilt byte for byte); sign-off without the
       constraint audits, routing, faults, goals and record
     - +14.7 (sign-off)
     - 0 (flow)
     - +11.5 (FF, sign-off)
     - 78 edges over adjusted capacity, all with free tracks
     - 0 (router)
     - die 57,710 um2, drop 2.01% (VDD)
   * - r15 BIST hold, engine front and flag list, new layout with the end
       engines 15.2 um in
     - 434d786
     - GDS; sign-off function, power and ir; every project step of CI
     - +8.5 (flow)
     - 0 (flow)
     - +11.9 (FF, flow)
     - 78 edges over adjusted capacity, all with free tracks
     - 0 (router)
     - 186,617 cells synthesized, 213,656 in the final netlist, die
       57,710 um2, 63.8%, 185.8 mW, drop 2.01% (VDD)
   * - r15 layout of the same RTL with the end engines against the edges
     - 244520f
     - GDS; sign-off function, power, ir, size, equiv, gatesim, lvs,
       routing and drc (timing started, not ended); every project step of
       CI
     - +7.4 (flow)
     - 0 (flow)
     - +11.9 (FF, flow)
     - 96 edges over adjusted capacity, all with free tracks
     - 0 (router)
     - 186,617 cells synthesized, 210,085 in the final netlist, die
       57,710 um2, 63.3%, 185.68 mW, drop 2.49% (VDD, over 2.4%)
   * - r14 release run from a clean clone, ``SIGNOFF PASS``, not released
       (four rate cases below 16)
     - 9e48cde
     - GDS (r13's DEF rebuilt byte for byte); whole sign-off; every
       project step
     - +5.9 (sign-off)
     - 0 (flow)
     - +11.5 (FF, sign-off)
     - 119 edges over adjusted capacity, all with free tracks
     - 0 (router)
     - 160,430 cells synthesized (sign-off's count), die 50,821 um2,
       179.2 mW, drop 2.22% (VDD)
   * - r13 four RTL mends, held context words, 50 um bump array, new grid
     - 6302c2a
     - GDS; sign-off function, slack, electrical, power and ir; every
       project step
     - +5.9 (sign-off)
     - 0 (flow)
     - +11.5 (FF, sign-off)
     - 119 edges over adjusted capacity, all with free tracks
     - 0 (router)
     - 160,455 cells synthesized, 188,211 in the final netlist, die
       50,821 um2, 63.7%, 179.2 mW, drop 2.22% (VDD)
   * - r12 release run from a clean checkout, ``SIGNOFF PASS``, tagged
       v2.0
     - 7d6813f
     - GDS, whole sign-off, hand-off
     - +18.1 (sign-off)
     - 0
     - +12.0 (FF, sign-off)
     - 124 edges over adjusted capacity, all with free tracks
     - 0
     - 154,887 cells synthesized, 180,484 placed, die 49,400 um2, 63.6%,
       178.7 mW, drop 2.33% (VDD)

Records: ``r01_first_synthesis.rst`` (cell count and the ``ENGINES``
decision), ``r02_placement.rst`` (floorplan and placed timing), ``r03_route.rst``
(scan, clock tree, routing, ECO, GDS and the first whole sign-off run),
``r04_clock_gates_grid.rst`` (clock gates, top straps, port registers and
the second whole sign-off run), ``r05_scan_capture.rst`` (scan capture
simulation, the generated BIST facts and their failing inputs),
``r06_engine_front_end.rst`` (the engine's cells by part, three attempts
at its size, and the layout of the six-engine block),
``r07_eight_engine_floorplan.rst`` (the floorplan at every engine count and
a layout trial at eight and nine engines), ``r08_release.rst`` (the release
run, its sign-off lines and open items), ``r09_release.rst`` (the release
run on the RTL frozen at d3cd555, with every sign-off check passing),
``r10_eight_engines.rst`` (eight engines, each sign-off group's time and
memory, and the fixes to scan stitching, the SRAM clocks and the grid),
``r11_release.rst`` (the eight-engine release run, its sign-off lines, the
faults failure and its fix), ``r12_release.rst`` (the release run that
signed off v2.0, its sign-off lines and what it did not run),
``r13_mends_and_bumps.rst`` (the four RTL mends and their tests, the rate
on context-heavy content, the bump array and grid attempts, and the layout
of the current RTL), ``r14_release.rst`` (the whole sign-off of that RTL
and layout, and the rate on four more traces of typical content with the
probes of its cause), ``r15_rate_and_bist_hold.rst`` (the input's hold
during a BIST, three attempts at the rate on typical content, the latency
case, and the layouts of the new RTL), ``r16_signoff_attempt.rst`` (the
whole sign-off run of that layout, its 22 passed checks and why it was
stopped unfinished), ``r17_first_bin_and_layout.rst`` (the first bin after
a delayed run of groups with no level, its failing test and mend, the
layout on the frozen outline and its partial sign-off runs). The picture
``maribo_cabac_place.png`` shows the placement density, and
``maribo_cabac_route.png`` the routed layout, both of run r17.

RTL freeze: commit 9fcfb36, 116,118 cells synthesized, die 236.736 um by
158.760 um (37,584 um2). The freeze was lifted for the engine's size and is
declared again at commit 5cb62f4 with six engines: 116,117 cells
synthesized, die 236.682 um by 158.760 um (37,576 um2). After the rtl check
of r08 ran out of memory reading it, the walker and bypass generator were
rewritten and the RTL is frozen at commit d3cd555: 118,821 cells
synthesized, die 238.140 um by 159.840 um (38,064 um2). With eight engines
the RTL was frozen at commit bc57c8d: 154,912 cells synthesized, die
271.458 um by 181.980 um (49,400 um2). After four mends the RTL was frozen
at commit e65e6aa: 160,455 cells synthesized, die 275.184 um by 184.680 um
(50,821 um2). After the BIST hold and the rate work of run r15 the RTL is
frozen at commit 73a4ef6: 186,617 cells synthesized, die 293.598 um by
196.560 um (57,710 um2). The first-bin mend of run r17 changed the RTL at
1aa7d4f (179,619 cells synthesized) and kept that outline.
