Runs
====

Each row is one run that decided something, at full size with the synthesized netlists. Slacks are
at the slow corner on estimated wires with ideal clocks; hold has not been timed yet (no clock tree),
and no run has reached detailed routing, so there is no DRC count. Overflow is in global routing
tracks over the capacity left after a quarter of each layer is held back. Utilization counts cells,
taps and macros over the core. Top figures rest on the partitions' placed abstracts and are
estimates.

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
   * - upright banks, outline from measured growth (final)
     - lane
     - placement
     - -26.5
     - -30,497
     - not timed
     - 
     - not run
     - 60%
     - lane_floorplan
   * - upright banks, outline from measured growth (final)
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
   * - outline from measured growth, density 0.45 (final)
     - collector
     - placement
     - +38.9
     - 0
     - not timed
     - 
     - not run
     - 61%
     - collector_floorplan
   * - outline from measured growth, density 0.45 (final)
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
   * - as above, a kept buffer at every port, final lane views (final)
     - top
     - placement
     - -208.6
     - -1,114
     - not timed
     - 
     - not run
     - 80%
     - top_floorplan
   * - as above, a kept buffer at every port, final lane views (final)
     - top
     - global route
     - -196.9
     - -1,312
     - not timed
     - 184
     - not run
     - 80%
     - top_floorplan

Early checks
------------

``signoff run --early`` passed (SIGNOFF PARTIAL, the best verdict of an early run) on the final
placed DEF of every level: lock, sdc, constrained, exceptions and the tap rule, the top with the
partitions' placed views at all three corners. A one-off query in the router on the final placements found
every signal pin of the 18 macros on an M4 track (2,100 in the lane, 4,168 in the collector). The project's floor plan check passes on the final lane and collector.

The pictures are drawn from the placed DEF files: ``LEVEL_place.png`` by OpenROAD through
``flow/picture.tcl``, and ``LEVEL_congestion.png`` by ``flow/congestion_map.py`` from the global
route's congestion report (macros green, overflowing gcell edges orange to dark red at 1.5 times
capacity).
