Top floor plan with the partitions' abstracts
=============================================

Question
--------

Does a 3:2 die hold the four lanes, the collector and the strips with channels of at most 12 um, and
does the west strip route the broadcast write buses (design review, case R12)?

Runs
----

The top netlist (8,506 cells, 3,570 registers) keeps the partitions as black boxes. They are placed
from abstracts written from the placed partitions (``write_abstract_lef``) and timed by slow-corner
views written from them with ideal clocks (``write_timing_model``), so every figure here is an
estimate.

.. list-table::
   :header-rows: 1

   * - change
     - die (um)
     - placed WNS / TNS (ps)
     - global route WNS / TNS (ps)
     - overflow
   * - west strip 24.2 um, M7 straps every 8.64 um (partitions from the first outlines)
     - 430.9 x 287.3
     - -216.2 / -779
     - -199.9 / -1,556
     - 20,568
   * - west strip 31.1 um, M7 straps every 17.28 um
     - 437.4 x 291.6
     - -169.8 / -787
     - -150.9 / -965
     - 116
   * - as above, partitions from the measured growth
     - 453.6 x 302.4
     - -187.3 / -873
     - -157.8 / -1,274
     - 103
   * - as above, a buffer kept at every port (1,329 inputs, 547 outputs)
     - 453.6 x 302.4
     - -193.4 / -914
     - -159.6 / -1,228
     - 247
   * - as above, views of the final lane (upright banks): final
     - 453.6 x 302.4
     - -208.6 / -1,114
     - -196.9 / -1,312
     - 184

Diagnosis
---------

With a 24 um strip the global route overflowed on M3 (9,376 tracks), M7 (5,963) and M5 (4,890) in the
strip at the heights of lanes 0 to 2, where the three write buses run north and south past the lanes'
west pins. The strip has about 1,100 vertical tracks after the adjustment at 24 um. A strip of 31 um
and M7 straps every 17.28 um (M7 is the only vertical layer above the partitions) leave 103 tracks.
The die is then 453.6 x 302.4 um, with lane channels of 7.02 um and 5.18 um between the lanes and
the collector. The port buffers added 1,876 cells at the edges and up to 144 tracks of overflow in the
west strip.

.. image:: top_congestion.png

Final: the few overflowing gcell edges are in the west strip.

.. image:: top_place.png

Final placement: the lanes, the collector, the top cells in the strips and channels, M7 to M9 straps.

Report lines (final)
--------------------

::

  top die 453.600 x 302.400 um, west strip 31.104 um, east strip 7.344 um, south 17.280 um, north 15.660 um
  lane channels 7.020 um, lane to collector 5.184 um
  scan chain 18 on clk: 1764 flops
  scan chain 19 on clk: 1765 flops
  scan chain 20 on ring_clk: 25 flops
  [INFO RSZ-0027] Inserted 1329 BUFx3_ASAP7_75t_L input buffers.
  [INFO RSZ-0028] Inserted 547 BUFx3_ASAP7_75t_L output buffers.
  Design area 107193 um^2 80% utilization.
  worst slack max -208.63
  tns max -1113.81
  [INFO GRT-9010] 181 gcell edges exceed the adjusted capacity by 184 tracks; all have free tracks.

Worst paths at placement
------------------------

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - end
     - start
     - distance (um)
     - cause
   * - -208.6
     - ``u_collector/scan_en``
     - ``scan_en``
     - 445
     - the port's 476 ps and the collector's own 571 ps input budget exceed the period
   * - -174.0 to -93.1
     - ``u_lane0`` to ``u_lane3`` ``scan_en``
     - ``scan_en``
     - 31 to 238
     - as above
   * - -122.7
     - ``east_valid``
     - ``rst_n``
     - 483
     - the asynchronous reset gates the east valid at the east edge, 483 um from its pin
   * - -89.1
     - ``u_ingress_v.spare_data``
     - ``scan_in[19]``
     - 580
     - the chain starts far from its port
   * - -63.4
     - ``scan_out``
     - ``u_lane0/clk``
     - 229
     - the lane's scan output leaves late in its view and crosses the die to the south edge

The scan_en ends are set by the port budgets: a partition expects ``scan_en`` 571 ps after the clock,
and the top's own port already spends 476 ps. The other ends are long top wires before repair.

What is left
------------

* The top's views are estimates from placed partitions with ideal clocks; only the slow corner exists.
* Static drop of the top grid and its vias into the partitions has not been analysed.
* The top scan chains start and end where the serpentine puts them, not beside their ports.
