.. scripts/outline.py wrote this table from build/lane/final.def, build/collector/final.def, build/top/final.def; rerun it rather than edit the table.

.. list-table:: Outline, measured and derived
   :header-rows: 1

   * - figure
     - measured
     - derived
   * - lane die width (um)
     - 294.624
     - 296.784
   * - lane die height (um)
     - 62.100
     - 62.100
   * - lane core width (um)
     - 290.304
     - 292.464
   * - lane core height (um)
     - 57.780
     - 57.780
   * - lane core area (um2)
     - 16,773.8
     - 16,898.6
   * - lane cells and taps (um2)
     - 7,823.7
     - 7,823.7
   * - lane taps (um2)
     - 78.7
     - 78.7
   * - lane macros (um2)
     - 2,809.0
     - 2,809.0
   * - lane utilization (%, target 63)
     - 63.39
     - 62.92
   * - collector die width (um)
     - 127.440
     - 127.440
   * - collector die height (um)
     - 269.460
     - 269.460
   * - collector core width (um)
     - 123.120
     - 123.120
   * - collector core height (um)
     - 265.140
     - 265.140
   * - collector core area (um2)
     - 32,644.0
     - 32,644.0
   * - collector cells and taps (um2)
     - 7,751.1
     - 7,751.1
   * - collector taps (um2)
     - 94.3
     - 94.3
   * - collector macros (um2)
     - 12,448.8
     - 12,448.8
   * - collector utilization (%, target 62)
     - 61.88
     - 61.88
   * - top die width (um)
     - 463.320
     - 466.560
   * - top die height (um)
     - 308.880
     - 311.040
   * - top die area (um2)
     - 143,110.3
     - 145,118.8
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
     - 5.616
   * - north strip (um)
     - 22.140
     - 24.300
   * - south strip (um)
     - 17.280
     - 17.280

.. list-table:: Outline checks
   :header-rows: 1

   * - check
     - result
   * - ewu_lane utilization 63.39%, target 63% within 1.0 point
     - pass
   * - ewu_collector utilization 61.88%, target 62% within 1.0 point
     - pass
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
