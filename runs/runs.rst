Runs
====

Each row is one run that decided something; its record is named in the last
column. Slack is at the slow corner in ns. Before the clock tree it is taken
with ideal clocks, and a positive worst slack stands in the WNS column with
its sign. Overflow is the global placer's final overflow, and area is the
placed standard-cell area without fill, decap and taps.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - eoc_partition
     - global placement
     - +0.781
     - 0
     - -0.678
     - 0.0997
     - not routed
     - 606,810
     - ``partition_placement.rst``
   * - eoc_top
     - global placement
     - +1.765
     - 0
     - -0.355
     - 0.0993
     - not routed
     - 205,909
     - ``top_placement.rst``
