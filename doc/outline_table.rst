.. scripts/outline.py wrote this table from build/lane/final.def, build/collector/final.def, build/top/final.def; rerun it rather than edit the table.

.. list-table:: Outline, measured and derived
   :header-rows: 1

   * - figure
     - measured
     - derived
   * - lane die width (um)
     - 287.712
     - 289.008
   * - lane die height (um)
     - 62.100
     - 62.100
   * - lane core width (um)
     - 283.392
     - 284.688
   * - lane core height (um)
     - 57.780
     - 57.780
   * - lane core area (um2)
     - 16,374.4
     - 16,449.3
   * - lane cells and taps (um2)
     - 7,552.6
     - 7,552.6
   * - lane taps (um2)
     - 78.7
     - 78.7
   * - lane macros (um2)
     - 2,809.0
     - 2,809.0
   * - lane utilization (%, target 63)
     - 63.28
     - 62.99
   * - collector die width (um)
     - 124.848
     - 124.416
   * - collector die height (um)
     - 269.460
     - 269.460
   * - collector core width (um)
     - 120.528
     - 120.096
   * - collector core height (um)
     - 265.140
     - 265.140
   * - collector core area (um2)
     - 31,956.8
     - 31,842.3
   * - collector cells and taps (um2)
     - 7,307.6
     - 7,307.6
   * - collector taps (um2)
     - 94.3
     - 94.3
   * - collector macros (um2)
     - 12,448.8
     - 12,448.8
   * - collector utilization (%, target 62)
     - 61.82
     - 62.04
   * - top die width (um)
     - 463.320
     - 463.320
   * - top die height (um)
     - 308.880
     - 308.880
   * - top die area (um2)
     - 143,110.3
     - 143,110.3
   * - top width to height
     - 1.5000
     - 1.5000
   * - u_lane0 origin (um)
     - 39.744, 224.640 N
     - n/a
   * - u_lane1 origin (um)
     - 39.744, 155.520 N
     - n/a
   * - u_lane2 origin (um)
     - 39.744, 86.400 N
     - n/a
   * - u_lane3 origin (um)
     - 39.744, 17.280 N
     - n/a
   * - u_collector origin (um)
     - 331.776, 17.280 N
     - n/a
   * - channel u_lane0 to u_lane1 (um)
     - 7.020
     - 7.020
   * - channel u_lane1 to u_lane2 (um)
     - 7.020
     - 7.020
   * - channel u_lane2 to u_lane3 (um)
     - 7.020
     - 7.020
   * - channel u_lane0 to u_collector (um)
     - 4.320
     - 4.752
   * - channel u_lane1 to u_collector (um)
     - 4.320
     - 4.752
   * - channel u_lane2 to u_collector (um)
     - 4.320
     - 4.752
   * - channel u_lane3 to u_collector (um)
     - 4.320
     - 4.752
   * - west strip (um)
     - 39.744
     - 38.016
   * - east strip (um)
     - 6.696
     - 7.128
   * - north strip (um)
     - 22.140
     - 22.140
   * - south strip (um)
     - 17.280
     - 17.280

.. list-table:: Outline checks
   :header-rows: 1

   * - check
     - result
   * - utilization-lane: ewu_lane utilization 63.28%, target 63% within 1.0 point (62% to 64%)
     - pass
   * - utilization-collector: ewu_collector utilization 61.82%, target 62% within 1.0 point (61% to 63%)
     - pass
   * - die 463.320 x 308.880 um, 3:2 west to east, width within 0.054 um of 1.5 x height
     - pass
   * - die 463.320 x 308.880 um, as fixed at RTL freeze (463.320 x 308.880 um)
     - pass
   * - u_lane0 origin 39.744, 224.640 um on the partition grid of 1.728 x 8.64 um
     - pass
   * - u_lane1 origin 39.744, 155.520 um on the partition grid of 1.728 x 8.64 um
     - pass
   * - u_lane2 origin 39.744, 86.400 um on the partition grid of 1.728 x 8.64 um
     - pass
   * - u_lane3 origin 39.744, 17.280 um on the partition grid of 1.728 x 8.64 um
     - pass
   * - u_collector origin 331.776, 17.280 um on the partition grid of 1.728 x 8.64 um
     - pass
   * - channel u_lane0 to u_lane1 7.020 um, at most 12 um
     - pass
   * - channel u_lane1 to u_lane2 7.020 um, at most 12 um
     - pass
   * - channel u_lane2 to u_lane3 7.020 um, at most 12 um
     - pass
   * - channel u_lane0 to u_collector 4.320 um, at most 12 um
     - pass
   * - channel u_lane1 to u_collector 4.320 um, at most 12 um
     - pass
   * - channel u_lane2 to u_collector 4.320 um, at most 12 um
     - pass
   * - channel u_lane3 to u_collector 4.320 um, at most 12 um
     - pass
   * - partitions apart and inside the die
     - pass
