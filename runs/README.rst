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

Records: ``r01_first_synthesis.rst`` (cell count and the ``ENGINES``
decision), ``r02_placement.rst`` (floorplan and placed timing). The picture
``maribo_cabac_place.png`` shows the placement density of r02.
