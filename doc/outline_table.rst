.. scripts/outline.py wrote this table from build/lane/final.def, build/collector/final.def, build/top/final.def; rerun it rather than edit the table.

.. list-table:: Outline, measured and derived
   :header-rows: 1

   * - figure
     - measured
     - derived
   * - lane die width (um)
     - 294.624
     - 288.144
   * - lane die height (um)
     - 62.100
     - 62.100
   * - lane core width (um)
     - 290.304
     - 283.824
   * - lane core height (um)
     - 57.780
     - 57.780
   * - lane core area (um2)
     - 16,773.8
     - 16,399.4
   * - lane cells and taps (um2)
     - 7,512.2
     - 7,512.2
   * - lane taps (um2)
     - 78.7
     - 78.7
   * - lane macros (um2)
     - 2,809.0
     - 2,809.0
   * - lane utilization (%, target 63)
     - 61.53
     - 62.94
   * - collector die width (um)
     - 127.440
     - 124.848
   * - collector die height (um)
     - 269.460
     - 269.460
   * - collector core width (um)
     - 123.120
     - 120.528
   * - collector core height (um)
     - 265.140
     - 265.140
   * - collector core area (um2)
     - 32,644.0
     - 31,956.8
   * - collector cells and taps (um2)
     - 7,347.6
     - 7,347.6
   * - collector taps (um2)
     - 94.3
     - 94.3
   * - collector macros (um2)
     - 12,448.8
     - 12,448.8
   * - collector utilization (%, target 62)
     - 60.64
     - 61.95
   * - top die width (um)
     - 463.320
     - 456.840
   * - top die height (um)
     - 308.880
     - 304.560
   * - top die area (um2)
     - 143,110.3
     - 139,135.2
   * - top width to height
     - 1.5000
     - 1.5000
   * - u_lane0 origin (um)
     - 31.104, 224.640 N
     - n/a
   * - u_lane1 origin (um)
     - 31.104, 155.520 N
     - n/a
   * - u_lane2 origin (um)
     - 31.104, 86.400 N
     - n/a
   * - u_lane3 origin (um)
     - 31.104, 17.280 N
     - n/a
   * - u_collector origin (um)
     - 330.048, 17.280 N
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
     - 5.616
   * - channel u_lane1 to u_collector (um)
     - 4.320
     - 5.616
   * - channel u_lane2 to u_collector (um)
     - 4.320
     - 5.616
   * - channel u_lane3 to u_collector (um)
     - 4.320
     - 5.616
   * - west strip (um)
     - 31.104
     - 31.104
   * - east strip (um)
     - 5.832
     - 7.128
   * - north strip (um)
     - 22.140
     - 17.820
   * - south strip (um)
     - 17.280
     - 17.280

.. list-table:: Outline checks
   :header-rows: 1

   * - check
     - result
   * - utilization-lane: ewu_lane utilization 61.53%, target 63% within 1.0 point (62% to 64%)
     - fail
   * - utilization-collector: ewu_collector utilization 60.64%, target 62% within 1.0 point (61% to 63%)
     - fail
   * - die 463.320 x 308.880 um, 3:2 west to east, width within 0.054 um of 1.5 x height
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
