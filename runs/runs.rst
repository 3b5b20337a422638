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
   * - eoc_partition
     - synthesis
     - +0.09 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 492,164
     - ``synthesis.rst``
   * - eoc_top
     - synthesis
     - +0.49 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 151,499
     - ``synthesis.rst``
   * - eoc_partition
     - routed, ECO, GDS (first)
     - +0.197 (lockup path)
     - 0
     - -0.430 (fast, lockup)
     - 0
     - 0
     - not recorded
     - ``partition_clock_tree.rst``, ``partition_route.rst``
   * - eoc_top
     - routed, ECO, GDS (first)
     - +2.042
     - 0
     - +0.097
     - 0
     - 0
     - not recorded
     - ``top_clock_tree.rst``
   * - eoc_partition
     - sign-off timing, layout, logic
     - +1.602
     - 0
     - +0.118 (func, shift, capture)
     - 0.0991
     - 0
     - 611,703
     - ``layout_signoff.rst``
   * - eoc_top
     - sign-off timing, layout, logic
     - +0.853
     - 0
     - +0.138 func; -1.517 shift and capture (lanes)
     - 0.0990
     - 0
     - 212,969
     - ``layout_signoff.rst``
   * - eoc_partition
     - whole sign-off, SIGNOFF PASS
     - +1.893
     - 0
     - +0.109 (all modes and corners)
     - 0.0991
     - 0
     - 645,925
     - ``signoff.csv``
   * - eoc_top
     - power grid, IR drop
     - +0.920 (flow)
     - 0
     - +0.114 (flow)
     - n/a
     - 0
     - not recorded
     - ``top_power_grid.rst``
   * - eoc_top
     - whole sign-off, SIGNOFF OPEN
     - +0.865
     - 0
     - +0.103 (all modes and corners)
     - 0.0990
     - 0
     - 210,031
     - ``whole_signoff.rst``
   * - both
     - flat timing across levels
     - +0.873
     - 0
     - +0.075 (shift, fast)
     - n/a
     - n/a
     - n/a
     - ``whole_signoff.rst``
   * - eoc_partition
     - resized to 52%, whole sign-off, SIGNOFF PASS
     - +1.692
     - 0
     - +0.125 (all modes and corners)
     - 0.0993
     - 0
     - 647,601
     - ``closure.rst``
   * - eoc_top
     - rebuilt on the resized partition, whole sign-off, failed clock slew
     - +0.182 (crossing bound)
     - 0
     - +0.116
     - 0.0997
     - 0
     - not recorded
     - ``closure.rst``
   * - eoc_top
     - tap drivers, crossing bounds and south-edge supply pins, whole sign-off, SIGNOFF OPEN
     - +1.266
     - 0
     - +0.115 (all modes and corners)
     - 0.0997
     - 0
     - 209,897
     - ``closure.rst``
   * - both
     - flat timing across levels, resized partition
     - +1.265
     - 0
     - +0.119 (shift, fast)
     - n/a
     - n/a
     - n/a
     - ``closure.rst``
   * - both
     - hand-off views; top timed over the partition's Liberty
     - +1.182 (estimate, func slow)
     - 0
     - +0.113 (estimate, fast)
     - n/a
     - n/a
     - n/a
     - ``handoff.rst``
   * - both
     - bench and mutants only, surviving mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants.rst``
   * - eoc_partition
     - release 1.0, clean checkout, release bars, SIGNOFF PASS
     - +1.692
     - 0
     - +0.125 (all modes and corners)
     - 0.0993
     - 0
     - 647,601
     - ``release.rst``
   * - eoc_top
     - release 1.0, clean checkout; SIGNOFF OPEN, release bars SIGNOFF FAIL (two tool rows)
     - +1.266
     - 0
     - +0.115 (all modes and corners)
     - 0.0997
     - 0
     - 209,897
     - ``release.rst``
   * - eoc_partition
     - ECO 1 on release 1.0, first complete patch, whole sign-off; SIGNOFF
       FAIL on clock slew (240.89 ps at typ, new registers on shared leaves)
     - +0.173
     - 0
     - not read
     - n/a
     - 0
     - 659,518
     - ``eco1.rst``
   * - eoc_partition
     - ECO 1 with the review's fixes, before the counts were narrowed; the
       ECO stage's own check failed utilization (53.04%) at -0.094 ns
     - -0.094 (ECO stage)
     - not read
     - +0.330
     - n/a
     - 0
     - 660,576
     - ``eco1.rst``
   * - eoc_partition
     - ECO 1 final, whole sign-off; all checks pass, goals failed on
       rerouted nets (4,203 against a target of 3,000, raised to 4,500)
     - +0.354
     - 0
     - +0.104 (all modes and corners)
     - n/a
     - 0
     - 659,866
     - ``eco1.rst``
   * - eoc_partition
     - release 1.1 (ECO 1), clean checkout of e6a54f2, SIGNOFF PASS
     - +0.354
     - 0
     - +0.104 (all modes and corners)
     - n/a
     - 0
     - 659,866
     - ``release.rst``
   * - eoc_top
     - release 1.1 (ECO 1), clean checkout of e6a54f2; SIGNOFF OPEN on the
       two tool rows
     - +1.215
     - 0
     - +0.113 (all modes and corners)
     - n/a
     - 0
     - 210,323
     - ``release.rst``
   * - eoc_partition
     - grade G140, global placement at 7.142 ns (ideal clocks); the worst
       ends are reset recovery and the SRAM read path
     - -0.398
     - -33.535
     - -0.411
     - 0.0988
     - not routed
     - not read
     - ``g140.rst``
   * - eoc_top
     - grade G140, global placement at 7.142 ns (ideal clocks); the worst
       ends are ``scan_out`` budgets and an unbuffered net
     - -0.941
     - -11.272
     - -0.347
     - 0.0990
     - not routed
     - not read
     - ``g140.rst``
   * - eoc_partition
     - grade G140 in release 1.1's 282 rows, routed to GDS (flow's figures);
       utilization 53.09%, outside the window
     - +0.333 (flow)
     - 0
     - +0.121 (flow)
     - n/a
     - 0
     - 661,156
     - ``g140.rst``
   * - eoc_partition
     - grade G140 at 286 rows, whole sign-off; every check passes but the
       runs that the locked bench's model fault fails (listed)
     - +0.348
     - 0
     - +0.116 (all modes and corners)
     - 0.0988
     - 0
     - 658,751
     - ``g140.rst``
   * - eoc_top
     - grade G140, whole sign-off; the model fault's runs and the two tool
       rows listed, power and IR drop from the workload at seed 2
     - +0.203
     - 0
     - +0.142 (all modes and corners)
     - 0.0990
     - 0
     - 209,527
     - ``g140.rst``
   * - both
     - grade G140, flat timing across levels
     - +0.203
     - 0
     - +0.069 (shift, fast)
     - n/a
     - n/a
     - n/a
     - ``g140.rst``
   * - eoc_partition
     - grade G140, whole sign-off with the lock's corrected model, same
       databases; SIGNOFF PASS, also under ``--release``
     - +0.348
     - 0
     - +0.116 (all modes and corners)
     - 0.0988
     - 0
     - 658,751
     - ``g140.rst``
   * - eoc_top
     - grade G140, whole sign-off with the corrected model, same databases;
       OPEN on the two tool rows alone, power from the default workload
     - +0.203
     - 0
     - +0.142 (all modes and corners)
     - 0.0990
     - 0
     - 209,527
     - ``g140.rst``
   * - eoc_partition
     - release 1.1, ``--release`` sign-off with the corrected model;
       SIGNOFF PASS
     - +0.354
     - 0
     - +0.104 (all modes and corners)
     - n/a
     - 0
     - 659,866
     - ``release.rst``
   * - eoc_partition
     - ECO 2 on release 2.0 at 7.142 ns, ECO stage to its own checks; failed
       utilization (53.11%, 1,444 um2 over the window)
     - -5.681 (ECO stage)
     - not read
     - +0.083 (func fast)
     - n/a
     - 0 router markers
     - 673,161
     - ``eco2.rst``
   * - eoc_partition
     - ECO 2 on release 1.1 at 8.474 ns, area recovery stage; 2,239 of the
       16,000 um2 wanted found, stage failed before the change was placed
     - not read
     - not read
     - not read
     - n/a
     - not routed
     - 657,627 after recovery
     - ``eco2.rst``
   * - eoc_partition
     - the smaller ECO 2 on trial on release 2.0 at 7.142 ns, ECO stage to
       its own checks; utilization passes (52.64%)
     - -0.427 (ECO stage)
     - not read
     - +0.111 (func fast)
     - n/a
     - 0 router markers
     - 667,173
     - ``eco2.rst``
   * - eoc_partition
     - ECO 2 (53 registers, first form of the final patch) on release 2.0,
       ECO stage without retiming; setup missed by wire on the new cones
     - -0.508 (ECO stage)
     - not read
     - +0.255 (func slow)
     - n/a
     - 0 router markers
     - 668,942
     - ``eco2.rst``
   * - eoc_partition
     - release 2.1 (commit 4b3141f's patch) on release 2.0, ECO stage with
       retiming, then whole sign-off; SIGNOFF PASS, also under
       ``--release``
     - +0.351
     - 0
     - +0.113 (all modes and corners)
     - n/a
     - 0
     - 668,590
     - ``eco2.rst``
   * - eoc_top
     - release 2.1 over its partition, ECO stage and whole sign-off; OPEN on
       the two tool rows alone
     - +0.203
     - 0
     - +0.142 (all modes and corners)
     - n/a
     - 0
     - 209,779
     - ``eco2.rst``
   * - eoc_partition
     - release 1.2 (same patch) on release 1.1, recovery of 8,836 um2,
       retiming and a second repair (scripts of commit 0910897); failed
       utilization (53.08%)
     - +0.050 (ECO stage)
     - not read
     - +0.099 (func fast)
     - n/a
     - 0 router markers
     - 661,138
     - ``eco2.rst``
   * - eoc_top
     - reset-crossing check of the RTL of releases 1.2 and 2.1; FAIL, 104
       source and receiver pairs in 4 groups
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``reset_crossings.rst``
   * - eoc_partition
     - release 1.0 with Metal5 straps over the rows, routed, ECO and
       finish stages, then sign-off's ``ir`` check alone (0.097%)
     - +1.680 (flow's estimate)
     - 0
     - +0.136 (flow's estimate)
     - 0.0993
     - 0
     - 646,854
     - ``partition_grid.rst``
   * - eoc_partition
     - release 1.3 (ECO 3, 8.474 ns), new run at 284 rows, sign-off PASS
     - +1.406
     - 0
     - +0.141
     - n/a
     - 0
     - 674,676
     - ``eco3.rst``
   * - eoc_top
     - release 1.3, sign-off FAIL on one antenna net, OPEN on the tool rows
     - +0.748
     - 0
     - +0.127
     - n/a
     - 0
     - 208,426
     - ``eco3.rst``
   * - eoc_partition
     - release 2.2 (ECO 3, 7.142 ns), new run at 293 rows, first sign-off FAIL on test-mode port skew, then PASS
     - +0.338
     - 0
     - +0.126
     - n/a
     - 0
     - 677,022
     - ``eco3.rst``
   * - eoc_top
     - release 2.2, global route stopped in the middle channel (187 nets, 76 tracks), then channels closed to cells; sign-off OPEN on the tool rows
     - +0.522
     - 0
     - +0.015
     - n/a
     - 0
     - 207,830
     - ``eco3.rst``
   * - eoc_top
     - release 1.3, ECO stage with the partition clock balance and a diode
       under each partition pin (run 2); ``antenna`` FAIL, ``net1065`` at
       545.34 on Metal3; flat shift hold at fast +0.061
     - +0.754 (flat)
     - 0
     - +0.061 (flat)
     - n/a
     - 0
     - not recorded
     - ``partition_pin_antennas.rst``
   * - eoc_top
     - release 1.3, ECO stage with the balance and a buffer at each
       partition data input (run 3); ``antenna`` and ``timing`` PASS but the
       tool rows; flat shift hold at fast +0.064
     - +0.750
     - 0
     - +0.127
     - n/a
     - 0
     - 215,060
     - ``partition_clock_balance.rst``, ``partition_pin_antennas.rst``
   * - eoc_top
     - release 2.2, as release 1.3's run 3; ``antenna`` and ``timing`` PASS
       but the tool rows; flat shift hold at fast +0.039
     - +0.518
     - 0
     - +0.134
     - n/a
     - 0
     - 214,550
     - ``partition_clock_balance.rst``, ``partition_pin_antennas.rst``
   * - eoc_partition
     - release 1.3, trees for the wide nets, hold mended end by end, plain buffers at the acknowledges; 52.79%, but the top's shift hold on ``p*_mx_ack`` missed by 0.195 ns (flow figures)
     - +0.800
     - 0
     - +0.101
     - n/a
     - 0
     - 663,243
     - ``partition_area.rst``
   * - eoc_partition
     - release 1.3, as above with delay cells at the acknowledges and the clk_bx lead at 1.25 ns; 53.03%, over the window; sign-off slack, clocks and electrical pass
     - +1.091
     - 0
     - +0.093
     - n/a
     - 0
     - 666,338
     - ``partition_area.rst``
   * - eoc_partition
     - release 2.2, the same flow; 51.43%; sign-off slack, clocks and electrical pass
     - +0.425
     - 0
     - +0.091
     - n/a
     - 0
     - 671,560
     - ``partition_area.rst``
   * - eoc_top
     - releases 1.3 and 2.2 laid out again over these partitions (flow figures in functional mode, 1.3 then 2.2; 2.2's shift setup is open, see the record); clk_bx insertion over both levels 2.122 and 2.130 ns
     - +0.716, +0.767
     - 0
     - +0.125, +0.130
     - n/a
     - 0
     - 211,434, 209,550
     - ``clk_bx_lag.rst``
   * - eoc_partition
     - sign-off, releases 1.3 and 2.2 with the stamp mend (1.3 then 2.2)
     - +0.928, +0.265
     - 0
     - +0.098, +0.094
     - n/a
     - 0
     - 677,214, 679,221
     - ``eco3.rst``
   * - eoc_top
     - sign-off, releases 1.3 and 2.2 with the stamp mend (1.3 then 2.2)
     - +0.422, +0.843
     - 0
     - +0.129, +0.139
     - n/a
     - 0
     - 214,395, 213,466
     - ``eco3.rst``
   * - eoc_partition
     - sign-off, releases 1.3 and 2.2 with the restore mend, 295 and 297 rows (1.3 then 2.2); utilization 51.49% and 51.41%
     - +0.947, +0.241
     - 0
     - +0.099, +0.097
     - n/a
     - 0
     - 678,127, 682,719
     - ``eco3_restore.rst``
   * - eoc_top
     - sign-off, releases 1.3 and 2.2 with the restore mend (1.3 then 2.2)
     - +0.692, +0.567
     - 0
     - +0.129, +0.138
     - n/a
     - 0
     - 216,267, 215,585
     - ``eco3_restore.rst``
   * - eoc_partition
     - sign-off, releases 1.3 and 2.2 with the record mend, 297 and 298 rows (1.3 then 2.2); utilization 51.34% and 51.57%
     - +0.712, +0.142
     - 0
     - +0.096, +0.094
     - n/a
     - 0
     - 681,812, 687,649
     - ``eco3_record.rst``
   * - eoc_top
     - sign-off, releases 1.3 and 2.2 with the record mend (1.3 then 2.2)
     - +0.577, +0.813
     - 0
     - +0.140, +0.134
     - n/a
     - 0
     - 214,965, 215,014
     - ``eco3_record.rst``
   * - eoc_partition
     - sign-off, releases 1.3 and 2.2 with the ended-window mend, 298 rows each (1.3 then 2.2); utilization 51.46% and 51.73%
     - +0.940, +0.165
     - 0
     - +0.099, +0.096
     - n/a
     - 0
     - 686,180, 689,760
     - ``eco3_ended.rst``
   * - eoc_top
     - sign-off, releases 1.3 and 2.2 with the ended-window mend (1.3 then 2.2)
     - +1.330, +1.043
     - 0
     - +0.141, +0.126
     - n/a
     - 0
     - 215,590, 216,170
     - ``eco3_ended.rst``
