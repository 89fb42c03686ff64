Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - Sub-bank placement, first run
     - ``home_subbank``
     - global placement, legalized
     - -147.4
     - -33,592
     - -7.5
     - not routed
     - not routed
     - 19,488 (54%)
   * - Sub-bank placement, lookup restructured
     - ``home_subbank``
     - global placement, legalized
     - +16.4
     - 0
     - -7.5
     - not routed
     - not routed
     - 19,436 (54%)
   * - Home slice placement, first run
     - ``home_slice``
     - global placement, legalized
     - -2,707.8
     - -1,306,939
     - -7.5
     - not routed
     - not routed
     - 12,451 top cells (11.6% outside the partitions)
   * - Sub-bank placement, gated synthesis
     - ``home_subbank``
     - global placement, legalized
     - +20.2
     - 0
     - -7.5
     - not routed
     - not routed
     - 18,907 (54%)
