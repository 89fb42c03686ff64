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
