Collector floor plan and the dispatch crossing
==============================================

Question
--------

Do four bands of two macros each, facing the lanes, route and meet 952 ps at the slow corner once
placed at full size?

Runs
----

All runs use the full collector netlist (29,089 cells, 9,785 registers, 8 macros) and four threads.

.. list-table::
   :header-rows: 1

   * - change
     - placed WNS / TNS (ps)
     - global route WNS / TNS (ps)
     - overflow
     - die above capacity
   * - first floor plan (108.4 um wide), density 0.60
     - +26.6 / 0
     - -201.5 / -54,416
     - 10,416
     - 19.7%
   * - east pins in the middle 72 um of the east edge
     - +35.2 / 0
     - -199.5 / -8,083
     - 13,380
     - 22.9%
   * - region for the dispatch and east registers between bands 1 and 2
     - -50.4 / -10,977
     - -295.8 / -206,314
     - 82,985
     - 33.4%
   * - density 0.45
     - +27.1 / 0
     - -104.1 / -1,719
     - 6,919
     - 14.8%
   * - outline from the measured growth (111.9 um wide), density 0.45: final
     - +38.9 / 0
     - -33.5 / -165
     - 5,871
     - 13.0%

Diagnosis
---------

The overflow is vertical (M3 2,785 and M5 2,109 tracks of 5,871) in the logic channels of bands 1 and
2. The dispatch selects each east beat from all four bands' macro reads and bypass registers, 2,048
read bits and 1,024 bypass bits, and the placer puts that selection, the join and bypass registers
and the east skid register near the middle of the collector, in the channels of bands 1 and 2. From
bands 0 and 1 about 1,536 wires come south, and the 45 um channel holds about 1,480 vertical tracks
after the adjustment; the M5 tracks over the macros beside it are barely used, since the band's pins
and logic are in the channel.

A region for the dispatch registers in the full-width rows between bands 1 and 2 made it far worse:
in our runs the placer kept every other cell out of a region, so the unnamed selection logic stayed outside the region
while the registers moved in. A lower density (0.45) spread the channel logic and halved the
overflow.

.. image:: collector_congestion.png

Final: overflowing gcell edges in the channels of bands 1 and 2.

.. image:: collector_place.png

Final placement.

Report lines (final)
--------------------

::

  collector cells 4639.3 um2, macros 12448.8 um2, core 111.888 x 265.140 um, 57.6% as synthesized
  collector logic channel 45.388 um wide
  Design area 18178 um^2 61% utilization.
  worst slack max 38.90
  tns max 0.00
  M3              644875        394403           61.16%             0 /  3 / 2785
  M5              763968        415794           54.43%             0 /  3 / 2109
  Total          2846209       1390184           48.84%             5 /  6 / 5871
  [INFO GRT-9011] Tightest area (29.6, 104.9) (31.9, 107.2) um: 119% of what detailed routing can fill; 13.0% of the die is above 100%.

Worst paths at global route
---------------------------

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - end
     - start
     - gates
     - distance (um)
     - logic / wire / buffers (ps)
   * - -33.5
     - ``g_band[0].u_band.in_hold``
     - ``g_band[0].u_band.queue_count[5]``
     - 17
     - 94.9
     - 523 / 302 / 36
   * - -31.5
     - ``g_band[0].u_band.queue_count``
     - ``g_band[0].u_band.queue_count[5]``
     - 19
     - 3.3
     - 579 / 282 / 0
   * - -27.4
     - ``g_band[2].u_band.in_hold``
     - ``g_band[3].u_band.head_select[45]``
     - 16
     - 133.1
     - 583 / 236 / 41
   * - -10.5
     - ``u_east.east_data``
     - ``u_east.skid_valid``
     - 1
     - 36.3
     - 53 / 151 / 630

The band's hold output and queue count are 16 to 19 gates deep with 230 to 300 ps of wire through the
congested channel. The east skid's valid fans out to 512 data registers through 630 ps of buffers.

What is left
------------

* The crossing into the dispatch does not route yet: 5,871 tracks of overflow remain at the adjusted
  capacity (all edges with free tracks in the quarter held back). Selecting each band's candidate beat
  inside its band, so that only 512 bits per band reach the dispatch, or passing beats band to band
  through a registered chain, would cut the crossing; either is an RTL change.
* No timing repair after the global route, no clock tree, hold or fast corner yet.
