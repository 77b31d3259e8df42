Runs
====

Each row is one run that decided something, at full size with the synthesized netlists. Placement
and global-route slacks are at the slow corner on estimated wires, with ideal clocks before the
clock tree was built. Rows with the stage "final" are routed and extracted by the flow's own rules:
slack is the worst over the slow and fast corners, hold is timed, and the router violations are
those left after the routed repair. Overflow is in global routing tracks over the capacity left
after the router's reserve (a quarter of each layer in the earlier runs; a quarter of M2 and M3 and
15% above since the routed runs). Utilization counts cells, taps and macros over the core. Top
figures rest on the partitions' abstracts and timing views, placed ones in the earlier runs and
routed ones since.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - utilization
     - record
   * - upright banks, no regions
     - lane
     - global route
     - -159.1
     - -90,185
     - not timed
     - 1,055
     - not run
     - 63%
     - lane_floorplan
   * - input register region
     - lane
     - global route
     - -214.7
     - -58,626
     - not timed
     - 1,883
     - not run
     - 63%
     - lane_floorplan
   * - input and merge regions
     - lane
     - global route
     - -325.4
     - -519,660
     - not timed
     - 290,570
     - not run
     - 63%
     - lane_floorplan
   * - density 0.60, M6 straps every 8.64 um
     - lane
     - global route
     - -101.9
     - -6,539
     - not timed
     - 733
     - not run
     - 63%
     - lane_floorplan
   * - banks mirrored north to south
     - lane
     - global route
     - -22.6
     - -1,030
     - not timed
     - 1,309
     - not run
     - 64%
     - lane_floorplan
   * - banks mirrored, outline from measured growth
     - lane
     - global route
     - -59.2
     - -12,405
     - not timed
     - 1,313
     - not run
     - 61%
     - lane_floorplan
   * - upright banks, outline from measured growth (superseded)
     - lane
     - placement
     - -26.5
     - -30,497
     - not timed
     - 
     - not run
     - 60%
     - lane_floorplan
   * - upright banks, outline from measured growth (superseded)
     - lane
     - global route
     - -84.7
     - -60,224
     - not timed
     - 1,571
     - not run
     - 60%
     - lane_floorplan
   * - first floor plan, density 0.60
     - collector
     - global route
     - -199.5
     - -8,083
     - not timed
     - 13,380
     - not run
     - 63%
     - collector_floorplan
   * - dispatch region
     - collector
     - global route
     - -295.8
     - -206,314
     - not timed
     - 82,985
     - not run
     - 63%
     - collector_floorplan
   * - outline from measured growth, density 0.45 (superseded)
     - collector
     - placement
     - +38.9
     - 0
     - not timed
     - 
     - not run
     - 61%
     - collector_floorplan
   * - outline from measured growth, density 0.45 (superseded)
     - collector
     - global route
     - -33.5
     - -165
     - not timed
     - 5,871
     - not run
     - 61%
     - collector_floorplan
   * - west strip 24 um
     - top
     - global route
     - -199.9
     - -1,556
     - not timed
     - 20,568
     - not run
     - 86%
     - top_floorplan
   * - west strip 31 um, M7 straps every 17.28 um
     - top
     - global route
     - -157.8
     - -1,274
     - not timed
     - 103
     - not run
     - 80%
     - top_floorplan
   * - as above, a kept buffer at every port, final lane views (superseded)
     - top
     - placement
     - -208.6
     - -1,114
     - not timed
     - 
     - not run
     - 80%
     - top_floorplan
   * - as above, a kept buffer at every port, final lane views (superseded)
     - top
     - global route
     - -196.9
     - -1,312
     - not timed
     - 184
     - not run
     - 80%
     - top_floorplan
   * - scan_en multicycle path in the flow
     - lane
     - placement
     - +51.5
     - 0
     - not timed
     - 
     - not run
     - 60%
     - scan_enable
   * - scan_en multicycle path in the flow
     - lane
     - global route
     - -86.5
     - -357
     - not timed
     - 1,142
     - not run
     - 60%
     - scan_enable
   * - scan_en multicycle path in the flow
     - collector
     - global route
     - +1.6
     - 0
     - not timed
     - 7,064
     - not run
     - 61%
     - scan_enable
   * - scan_en multicycle path in the flow
     - top
     - global route
     - -61.0
     - -126
     - not timed
     - 12
     - not run
     - 80%
     - scan_enable
   * - M6 straps every 17.28 um
     - lane
     - global route
     - +2.4
     - 0
     - not timed
     - 1,135
     - not run
     - 61%
     - lane_overflow
   * - M6 straps every 17.28 um, bank row at the north edge
     - lane
     - global route
     - -105.4
     - -1,368
     - not timed
     - 1,186
     - not run
     - 61%
     - lane_overflow
   * - M6 straps every 17.28 um, collector RTL of 4c9dd61
     - collector
     - global route
     - +9.5
     - 0
     - not timed
     - 3,946
     - not run
     - 61%
     - collector_bands
   * - M6 straps every 17.28 um, write bus pins reversed
     - lane
     - global route
     - -85.0
     - -1,229
     - not timed
     - 1,402
     - not run
     - 61%
     - lane_overflow
   * - chain ports of lane 0 at the west edge
     - top
     - global route
     - -20.1
     - -61
     - not timed
     - 10
     - not run
     - 80%
     - top_scan_pins
   * - chain ports of lanes 0 to 3 at the west edge
     - top
     - global route
     - -1.0
     - -1
     - not timed
     - 223
     - not run
     - 80%
     - top_scan_pins
   * - CI of b13c10c in a fresh clone (superseded)
     - lane
     - placement
     - +50.5
     - 0
     - not timed
     - 
     - not run
     - 61%
     - lane_overflow
   * - CI of b13c10c in a fresh clone (superseded)
     - lane
     - global route
     - +2.4
     - 0
     - not timed
     - 1,135
     - not run
     - 61%
     - lane_overflow
   * - CI of b13c10c in a fresh clone (superseded)
     - collector
     - placement
     - +79.9
     - 0
     - not timed
     - 
     - not run
     - 61%
     - collector_bands
   * - CI of b13c10c in a fresh clone (superseded)
     - collector
     - global route
     - +31.7
     - 0
     - not timed
     - 3,662
     - not run
     - 61%
     - collector_bands
   * - CI of b13c10c in a fresh clone (superseded)
     - top
     - placement
     - -51.6
     - -52
     - not timed
     - 
     - not run
     - 80%
     - top_scan_pins
   * - CI of b13c10c in a fresh clone (superseded)
     - top
     - global route
     - +31.7
     - 0
     - not timed
     - 133
     - not run
     - 80%
     - top_scan_pins
   * - heads east of the row, pin channels 8.64 um
     - lane
     - detailed route
     - +26.2
     - 0
     - not timed
     - 29
     - 1,849
     - 61%
     - partition_routing
   * - banks 32 nm off the M5 grid, channels 12.96 um
     - lane
     - final
     - -30.6
     - -241
     - +3.1
     - 1,746
     - 0
     - 64%
     - partition_routing
   * - port buffers on every port, heads region only
     - lane
     - detailed route
     - -246.2
     - -17,828
     - -78.5
     - 15,653
     - 69,641 (stopped)
     - 66%
     - partition_routing
   * - compactor and output held at the east edge
     - lane
     - final
     - +11.3
     - 0
     - +4.2
     - 130
     - 0
     - 64%
     - partition_routing
   * - outline from the routed area, growth 1.23
     - lane
     - final
     - +3.0
     - 0
     - +4.6
     - 66
     - 0
     - 63%
     - partition_routing
   * - scan stripes of 2.4 um
     - collector
     - global route
     - +84.3
     - 0
     - not timed
     - 3
     - not run
     - 61%
     - collector_overflow
   * - partitions' routed views, tree as built
     - top
     - final
     - -9.8
     - -13
     - +7.8
     - 15
     - 0
     - 81%
     - partition_routing
   * - M5 straps over the macros, scan output buffers (release 1.1)
     - lane
     - final
     - +9.9
     - 0
     - +3.3
     - 111
     - 0
     - 63%
     - partition_routing, signoff_runs
   * - M5 straps over the macros, scan output buffers
     - collector
     - final
     - +24.1
     - 0
     - +5.0
     - 37
     - 0
     - 62%
     - partition_routing, signoff_runs
   * - collector's clock pin delayed, top synthesized on the routed views
     - top
     - final
     - +13.2
     - 0
     - +7.8
     - 11
     - 0
     - 80%
     - signoff_runs
   * - half-row grid halo at the banks
     - collector
     - final
     - +29.8
     - 0
     - +7.6
     - 39
     - 0
     - 62%
     - collector_closure
   * - band input strips (release 1.1)
     - collector
     - final
     - +69.4
     - 0
     - +3.5
     - 1
     - 0
     - 62%
     - collector_closure
   * - M8 over the partitions' pins with 0.4 um spacing, M7 every 4.32 um over them
     - top
     - detailed route
     - +20.6
     - 0
     - +4.5
     - 9
     - 21 (M8 spacing)
     - 80%
     - top_ir
   * - M8 pair spacing 1.0 um
     - top
     - final
     - +1.3
     - 0
     - +7.4
     - 7
     - 0
     - 80%
     - top_ir
   * - M7 every 2.16 um over the partitions
     - top
     - final
     - +5.3
     - 0
     - +8.4
     - 5
     - 0
     - 80%
     - top_ir
   * - hold repair after global route on the placement estimate
     - top
     - final
     - +37.5
     - 0
     - +8.0
     - 2
     - 0
     - 80%
     - port_budgets
   * - and 50 ps of setup in hand (release 1.1)
     - top
     - final
     - +50.3
     - 0
     - +8.0
     - 1
     - 0
     - 80%
     - port_budgets
   * - chains by clock leaf, hold repaired on the routed database alone (release 1.2, trial S15)
     - lane
     - final
     - +27.1
     - 0
     - +6.1
     - 85
     - 0
     - 62%
     - hold_recovery
   * - chains by clock leaf, hold repaired on the routed database alone (release 1.2, trial S15)
     - collector
     - final
     - +2.5 (scan inputs taken as 715 ps late)
     - 0
     - +6.0
     - 1
     - 0
     - 61%
     - hold_recovery
   * - hold repaired on the routed database alone, no crosstalk buffers (release 1.2, trial S15)
     - top
     - final
     - +73.5
     - 0
     - +6.1
     - 1
     - 0
     - 79%
     - hold_recovery
   * - lane's and collector's chains also stitched at placement, the router's extraction (trial C1)
     - lane
     - final
     - +34.8
     - 0
     - +6.0
     - 112
     - 0
     - 62%
     - lane_clock_spread
   * - lane's and collector's chains also stitched at placement, the router's extraction (trial C1)
     - collector
     - final
     - +20.8 (scan inputs taken as 715 ps late)
     - 0
     - +6.1
     - 3
     - 0
     - not measured
     - lane_clock_spread
   * - lane's chains also stitched at placement, final extraction as the sign-off's (current, release 1.3)
     - lane
     - final
     - +36.3
     - 0
     - +2.7
     - 112
     - 0
     - 62%
     - extraction_gap
   * - final extraction as the sign-off's, layout of release 1.2 (current, release 1.3)
     - collector
     - final
     - +6.8 (scan inputs taken as 715 ps late)
     - 0
     - +2.4
     - 1
     - 0
     - 61%
     - extraction_gap
   * - on the new lane's views, final extraction as the sign-off's (current, release 1.3)
     - top
     - final
     - +86.9
     - 0
     - +5.2
     - 1
     - 0
     - 79%
     - extraction_gap
   * - new outline alone, bank taps within 40 um (release 1.4 trial A)
     - lane
     - final
     - +46.0
     - 0
     - +2.1
     - 70
     - 0
     - 62% / 63%
     - floorplan_1_4
   * - new outline alone, bank taps within 40 um (release 1.4 trial A)
     - collector
     - final
     - +10.0
     - 0
     - +3.9
     - 1
     - 0
     - 62%
     - floorplan_1_4
   * - bank taps reach up to 160 um (release 1.4 trial B)
     - collector
     - final
     - +7.3
     - 0
     - +4.7
     - 1
     - 0
     - 62%
     - floorplan_1_4
   * - trial B, routed repair pads 22 and 36 ps (release 1.4 trial B)
     - top
     - final
     - +62.2
     - 0
     - +5.1
     - 1
     - 0
     - 79%
     - floorplan_1_4
   * - routed repair margin 8 ps (release 1.4 trials C to E, current)
     - lane
     - final
     - +37.9
     - 0
     - +2.9
     - 55
     - 0
     - 62% / 63%
     - floorplan_1_4
   * - routed repair margin 8 ps (release 1.4 trials C to E, current)
     - collector
     - final
     - +35.5
     - 0
     - +6.6
     - 1
     - 0
     - 62%
     - floorplan_1_4
   * - pads 6 and 25 ps on the new views (release 1.4 trial C)
     - top
     - final
     - +85.9
     - 0
     - +5.5
     - 1
     - 0
     - 77%
     - floorplan_1_4
   * - pads 18 and 30 ps (release 1.4 trial D)
     - top
     - final
     - +65.9
     - 0
     - +7.0
     - 1
     - 0
     - 77%
     - floorplan_1_4
   * - pads 10 and 30 ps (release 1.4 trial E, current)
     - top
     - final
     - +73.8
     - 0
     - +5.6
     - 1
     - 0
     - 77%
     - floorplan_1_4

Early checks
------------

``signoff run --early`` passed (SIGNOFF PARTIAL, the best verdict of an early run) on the placed DEF
of every level in the CI run of commit ``b13c10c``, as it had on the superseded placements: lock,
sdc, constrained, exceptions and the tap rule, the top with the partitions' placed views at all three
corners. In the same run the project's floor plan check passed on all three levels, with every scan
flop on its chain (lane 4 x 1,970 or 1,971, collector 6,244 and 6,245, top 1,765, 1,766 and 25), and
the placed netlist of each level was proven equal to its RTL. A one-off query in the router on the
superseded placements found every signal pin of the 18 macros on an M4 track (2,100 in the lane,
4,168 in the collector).

The pictures are drawn from the placed DEF files: ``LEVEL_place.png`` by OpenROAD through
``flow/picture.tcl``, and ``LEVEL_congestion.png`` by ``flow/congestion_map.py`` from the global
route's congestion report (macros green, overflowing gcell edges orange to dark red at 1.5 times
capacity).
