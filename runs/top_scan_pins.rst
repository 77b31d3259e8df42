Top chain ports of the north lanes
==================================

Question
--------

With ``scan_en`` given the shift period (record ``scan_enable``), the top's worst ends at global route
were lane 0's chain ports. All 21 chains entered and left at the south edge, so ``scan_out[0]`` ran
229 um from lane 0's scan pins, at its west edge and south end, against an output delay of 476 ps.
Where should the lanes' chain ports stand? All runs use the partitions' placed views of the same CI
run (collector at its netlist of 34,511 cells) and four threads.

Runs
----

.. list-table::
   :header-rows: 1

   * - chain ports at the west edge
     - global route WNS / TNS (ps)
     - worst end at global route
     - overflow (tracks)
   * - none, all at the south edge
     - -81.3 / -307.0
     - ``scan_out[0]`` from lane 0, 229 um
     - 30
   * - lane 0 (bits 0 to 3)
     - -20.1 / -61.0
     - ``u_ingress_u`` entry credit, then ``scan_out[5]`` from lane 1 (-16.1 ps, 160 um)
     - 10
   * - lanes 0 and 1 (bits 0 to 7), kept
     - +31.7 / 0
     - none
     - 133
   * - all four lanes (bits 0 to 15)
     - -1.0 / -1.0
     - ``u_ingress_v`` entry credit
     - 223

A lane's chain ports sit at the west edge within 4.32 um of the lane's south end, beside its own
scan pins, with the west stream pins around them. We keep lanes 0 and 1 there: lanes 2 and 3 lie
within about 90 um of the south edge, and their ports at the west edge added vertical overflow on M3,
M5 and M7 in the west strip between y = 100 and 140 um. The extra overflow of the kept run lies in
the same place, 0.5% of the die is above capacity, and every overflowing edge has free tracks within
the quarter held back for the detailed router. The placed worst slack (-51.6 ps) is the reset bound
from ``rst_n`` to ``east_valid`` across the die, which is met at global route.

Report lines (kept)
-------------------

::

  worst slack max -51.58
  [INFO GRT-9010] 130 gcell edges exceed the adjusted capacity by 133 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (3.4, 119.7) (5.7, 122.0) um: 106% of what detailed routing can fill; 0.5% of the die is above 100%.
  worst slack max 31.68
  tns max 0.00

.. image:: top_congestion_scan_pins.png

Kept run: the overflowing edges gather in the west strip at the middle of the v stream's third.

What was not checked
--------------------

The figures rest on the partitions' placed abstracts and timing views, so they are estimates. The
shift mode, hold and the detailed route are not run.
