Scan enable in the flow
=======================

Question
--------

The flow leaves ``scan_en`` free so that shift paths get hold repair. Its port delay (476 ps at the
top, 571 ps as the partitions' budget) and a buffer tree to about 8,000 scan enable pins cannot meet
a 952 ps setup, and it set the top's worst slack and most of the lane's total. What is left once its
setup gets the shift period, which is when it changes?

Change
------

The flow's constraints (``constraints/ewu_flow.sdc`` at the top, ``constraints/ewu_partition_flow.sdc``
in the partitions) give every path from the ``scan_en`` port a multicycle path of 11 core cycles for
setup (10.47 ns, the shift clocks run at 10 ns) and 10 for hold, which keeps hold at the launch edge.
Sign-off holds ``scan_en`` at 0 by case analysis in the functional mode and at 1 in the shift mode, and
its constraints are unchanged. The partitions' flow also cuts ``test_mode``, as the top's did already.

Results
-------

Figures at the slow corner on estimated wires with ideal clocks; the top's rest on the partitions'
placed views and are estimates. The collector had its netlist of 29,089 cells in both runs, and the
M6 straps were every 8.64 um.

.. list-table::
   :header-rows: 1

   * - level
     - placed WNS / TNS before (ps)
     - placed WNS / TNS after (ps)
     - global route WNS / TNS before (ps)
     - global route WNS / TNS after (ps)
   * - lane
     - -26.5 / -30,497
     - +51.5 / 0
     - -84.7 / -60,224
     - -86.5 / -357
   * - collector
     - +38.9 / 0
     - +89.1 / 0
     - -33.5 / -165
     - +1.6 / 0
   * - top
     - -208.6 / -1,114
     - -32.3 / -39.3
     - -196.9 / -1,312
     - -61.0 / -126.1

After the change the lane's global route misses only at eight ends of the u head refill and the mask
head's end flags, on wires that detour around the bank row (record ``lane_overflow``). The top's worst
end is ``scan_out[1]``: lane 0's chain 1 leaves lane 0 at the north and runs 229 um to its pin on the
south edge, against an output delay of 476 ps. At placement it is ``east_valid`` from ``rst_n`` under
the reset bound (-32.3 ps).

Buffer tree
-----------

Placement's repair builds a buffer tree on ``scan_en`` at every level, counted from the placed DEF of
the CI run of commit ``f93f2ee`` (M6 straps every 17.28 um, collector of 34,511 cells). With the shift
period to meet, repair keeps the fan-out legal rather than the tree shallow.

.. list-table::
   :header-rows: 1

   * - level
     - scan enable pins
     - buffers
     - levels
     - largest fan-out
   * - lane
     - 7,953
     - 162
     - 16
     - 66
   * - collector
     - 12,527
     - 270
     - 18
     - 68
   * - top
     - 3,565 and the five partitions' ``scan_en``
     - 246
     - 16
     - 26

Report lines (lane, after)
--------------------------

::

  Design area 10097 um^2 60% utilization.
  worst slack max 51.50
  tns max 0.00
  worst slack max -86.54
  tns max -357.10

.. image:: lane_place.png

The lane as placed (banks green, cells red).

What was not checked
--------------------

Shift-mode hold is repaired only as far as the flow's placement repair goes; no clock tree is built,
so hold is not timed yet.
