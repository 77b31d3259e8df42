Floor plan
==========

Brant-EWU is laid out in three levels. The lane partition (``ewu_lane``) is hardened once and placed
four times, the collector partition (``ewu_collector``) once, and the top (``ewu``) holds both with the
ingress, ring, reset and test logic in strips around them. This note derives each level's outline,
macro and pin placement, power grid and placement settings from the data flow and from measured
synthesis and placement. The scripts are in ``flow/`` (one per stage, plus ``setup.tcl``) and every
figure below comes from their logs under ``build/LEVEL/``.

Grids
-----

Every level uses the ASAP7 site of 0.054 um and rows of 0.27 um. Three grids keep pins and rows
aligned.

.. list-table::
   :header-rows: 1

   * - grid
     - across (um)
     - up (um)
     - reason
   * - macro origin in a partition
     - 0.432
     - 2.16
     - sites and M5 tracks across, rows and M4 tracks (0.048 um) up, so every M4 macro pin is on a track
   * - partition origin at the top
     - 1.728
     - 8.64
     - sites, rows and the M2 to M7 tracks of both levels meet, so a partition's pins and rows stay on the top's
   * - core margin of a partition
     - 2.16
     - 2.16
     - the M6 supply straps end clear of the signal pins on the die edge

Areas
-----

Each partition's core is sized from its synthesized cell area, grown by what the first full-size
placement measured (scan flops, taps and repair) plus 4% for the clock tree and hold repair, and
from its macros, at the utilization of the statement of work.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area (um2)
     - measured growth at placement
     - growth used
     - macro area (um2)
     - utilization
     - core (um)
   * - lane
     - 44,191
     - 7,882
     - 6,383.2
     - 17%
     - 21%
     - 2,809.0 (10 banks)
     - 63%
     - 289.440 x 57.780
   * - collector
     - 34,511
     - 12,489
     - 5,762.5
     - 23%
     - 27%
     - 12,448.8 (8 macros)
     - 62%
     - 120.528 x 265.140

The lane's height is set by the top rather than by its area. Four lanes stack north to south at a
pitch of 69.12 um, eight times the partition grid, and 214 rows (57.78 um of core, 62.1 um of die)
leave channels of 7.02 um between them. Its width then follows from the area. We tried 222 rows,
which narrowed the lane by 10 um, and it gave no less routing overflow and a worse placement.

The collector spans the lane stack, so its die is 3 x 69.12 + 62.1 = 269.46 um tall and its width
follows from its area.

Lane partition
--------------

Data flows west to east. The write bus enters at the west edge into the lane input register, is
written into the ten buffer banks, read out to the stream heads and the merge, and the operators and
compactor send half-beats out at the east edge.

* The banks (``fakeregfile_128x64``, 8.36 x 33.6 um, pins on M4 at one edge) stand upright in one
  row along the south edge of the west 60% of the core, in facing pairs (u0 u1, u2 u3, v0 v1, v2 v3,
  m0 m1) with a pin channel of 15.12 um inside each pair. The west bank of each pair is mirrored
  (MY) so that both pin edges face the channel, and no bank is rotated. The pairs stand back to back,
  0.28 um apart, which the macro grid leaves.
* The banks' read data pins lie 0 to 9.1 um above their south edge and the write data pins 9.6 to
  18.7 um, so the wires between the pin channels and the rest of the lane run east over the banks on
  M6 and in the 24.2 um of rows above the row. Banks may be mirrored (MY or MX) but never
  turned, so the west bank of a pair, already MY, cannot also be mirrored north to south. The row
  moved to the north edge gives every bank's pins the free rows beside them; it did not cut the
  demand across the row and its global route missed by 105 ps (record ``lane_overflow``), so the
  row stays at the south edge.
* A strip of 14.256 um west of the row holds the lane input register. A region keeps its 720
  registers there, beside the write bus pins. Left free, the placer had pulled them east towards the
  banks, and the pin wires then crossed the u banks on M6.
* The merge, the operators, the compactor and the output register fill the core east of the row
  (x from 178.4 um to 291.6 um). We tried a region for the stream heads and the merge as well, but
  in our runs the placer kept every other cell out of a region, so the unnamed logic of those blocks
  could not enter it, and the global route overflowed everywhere.

Only the read data of the ten banks crosses the east end of the row (640 bits and their controls),
and at any cut along the row the read data of the banks west of it and the write data of the banks
east of it add up to the same 640 bits. Over the banks only M6 runs east to west. Above them 24.2 um
of rows give about 626 M2, 503 M4 and 830 M6 tracks (after the M6 straps), 1,470 after the global
route's adjustment of a quarter, for about 700 wires.

.. list-table:: Lane pins
   :header-rows: 1

   * - pins
     - edge
     - place (um from the south)
   * - ``in_u_*``, ``u_credit``, ``u_row_credit``
     - west
     - 41.4 to 62.1
   * - ``in_v_*``, ``v_credit``, ``v_row_credit``
     - west
     - 20.7 to 41.4
   * - ``in_m_*``, ``m_credit``, ``m_row_credit``
     - west
     - 4.32 to 20.7
   * - ``clk``, ``rst_n``
     - west
     - 30.05 to 32.05
   * - ``scan_*``, ``test_mode``
     - west
     - 0 to 4.32
   * - ``out_*`` (half-beats, credit and hold)
     - east
     - whole edge

Pins are on M4 and M6 at least two tracks apart.

Collector partition
-------------------

Four bands face the four lanes, lane 0's band north. Each band sits at the bottom of its lane's slot
(slot i spans 69.12 (3 - i) um to 62.1 um above that), so the rows between bands are 22.3 um tall.
Macro A (``u_ram_a<i>``, 33.25 x 46.8 um) stands at the west edge, mirrored MY so that its pins face
east, and macro B at the east edge in R0, so both pin edges face the band's logic channel of
45.4 um between them.

.. list-table:: Collector pins
   :header-rows: 1

   * - pins
     - edge
     - place
   * - lane i's ``in_data``, ``in_count``, ``in_valid``, ``in_last``, ``in_credit``, ``in_hold`` bits
     - west
     - at band i's height, on M6 over macro A
   * - ``clk``, ``rst_n``, ``scan_*``, ``test_mode``
     - west
     - in the channel between lanes 1 and 2 (131.22 to 138.24 um)
   * - ``east_*``
     - east
     - the middle 72 um (98.73 to 170.73 um), beside the east skid register

All collector pins are on M6, which crosses the macros. The four bands' reads and bypasses, 3,072
bits, meet in the dispatch and the east skid register near the middle of the collector. A region for
those registers in the rows between bands 1 and 2 made the route worse (the unnamed dispatch logic
could not follow it), so the dispatch is placed freely.

Top
---

The die is a 3:2 rectangle, 460.08 x 306.72 um. From west to east it holds a strip of 31.1 um for the
ingress, ring, reset and test logic, the four lanes (293.76 x 62.1 um each) at x = 31.104 um, a
channel of 5.18 um, the collector (124.848 x 269.46 um) and an east strip of 5.18 um for the east port
buffers. Its height follows from that width; the lane stack of 269.46 um leaves 17.28 um to the south
and 19.98 um to the north. The channels between lanes are 7.02 um.

The west strip was 24 um at first. Its global route then overflowed by 20,568 tracks on M3, M5 and M7
where the broadcast write buses run the height of the die beside the lanes' pins, so it is 7 um
wider, and the top's M7 straps are twice as sparse.

.. list-table:: Top pins
   :header-rows: 1

   * - pins
     - edge
     - place
   * - ``west_u_*``
     - west
     - north third
   * - ``west_v_*``
     - west
     - middle third
   * - ``west_m_*``
     - west
     - south third
   * - ``clk``, ``rst_n``
     - west
     - middle (4 um)
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in``
     - north
     - whole edge
   * - ``scan_in`` and ``scan_out`` bits 0 to 7 (lanes 0 and 1)
     - west
     - within 4.32 um of the lane's south end, beside the lane's own scan pins
   * - ``ring_out``, ``scan_en``, ``test_mode``, the other ``scan_*`` bits
     - south
     - whole edge
   * - ``east_*``
     - east
     - whole edge

Partitions are placed from their abstracts (``write_abstract_lef``) and timed by their slow-corner
timing views, both written from the placed partitions with ideal clocks. Every top figure that
involves a partition is therefore an estimate.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - use
     - width (um)
     - pitch (um)
   * - partitions and top
     - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - partitions and top strips
     - M5
     - straps, over the macros too
     - 0.12
     - 4.32
   * - partitions
     - M6
     - straps; the partition's supply pins
     - 0.288
     - 17.28
   * - top strips
     - M6
     - straps
     - 0.288
     - 8.64
   * - top
     - M7
     - straps over the whole die, vias to the partitions' M6 pins
     - 0.544
     - 17.28
   * - top
     - M8, M9
     - straps; M9 is the top's supply pins
     - 1.6
     - 21.6

The macros' supply pins are M4 bars across their width, and the M5 straps take vias down to them.
M6 straps in the partitions are every 17.28 um, because M6 is the only horizontal layer over the
banks: at 8.64 um the lane's global route missed by up to 86 ps on wires that detoured around the
full M6 there (record ``lane_overflow``). The top joins M6 to M7 with cuts 0.078 um apart and M8 to M9 at 0.114 um, which the
kit's via spacing needs. Static drop has not been analysed yet; the limits are 1.0% inside a
partition and 1.5% at the top.

Placement
---------

Every top port gets a buffer of its own (``BUFx3_ASAP7_75t_L``, 1,329 inputs and 547 outputs),
which placement keeps next to its port and repair keeps in place.

Taps are placed every 25 um in each row, with a tap at both ends of every row, so each cell lies
within the kit's 30 um of a tap. Global placement is timing driven and times the ports against the
tree still to come. Its target density is 0.60 in the lane, 0.45 in the collector (the collector's
congestion halved from 0.60) and 0.50 at the top. After it, the scan chains are stitched by location
and the design is repaired and legalized.

Scan
----

After the floor plan every register but the synchronizer stages becomes a scan flop of the same
drive (``SDFHx1`` to ``SDFHx3``). Like the ``DFFHQNx`` registers of synthesis they have only QN, so
each chain inverts at every stage. The chains are stitched by location after global placement: lane
chains 0 to 3 (1,970 or 1,971 flops each), collector chains 0 and 1 (6,244 and 6,245), and at the top
chains 18 and 19 on ``clk`` (1,765 and 1,766) and chain 20 on ``ring_clk`` (25). At the top, chains 0
to 17 pass through the partitions. ``scripts/check_floorplan.py`` follows every chain back from its
scan output through buffers and partitions to its scan input, and checks that each scan flop lies on
one chain and that the chains of a clock differ by at most one flop.

Clock plan
----------

Each level builds its own tree from its ``clk`` pin at the clock tree stage, which is not written
yet. The SRAM clock pins are to be taken from a tree level about 60 ps ahead of the register leaves:
their clock pins are taken off the net before the register tree is built, and are then hung on the
buffer level whose arrival is 60 ps before the leaves' mean, so that the typical-only macro views'
50 ps of hold on every input is met without a hold buffer on each pin.

Results at placement and global route
-------------------------------------

Figures of the CI run of commit ``b13c10c`` in a fresh clone. Slacks are at the slow corner (SS,
0.63 V, 100 C) on estimated wires, with ideal clocks, and the flow gives ``scan_en`` the shift period
(record ``scan_enable``). Utilization counts cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - level
     - utilization placed
     - WNS / TNS placed (ps)
     - WNS / TNS global route (ps)
     - overflow (tracks, at a quarter held back)
     - die above capacity
   * - lane
     - 60.7%
     - +50.5 / 0
     - +2.4 / 0
     - 1,135 on 1,119 gcell edges, 940 of them on M6
     - 2.4%
   * - collector
     - 60.8%
     - +79.9 / 0
     - +31.7 / 0
     - 3,662 on 3,568 gcell edges, mostly M3 and M5
     - 12.1%
   * - top (estimate)
     - 79.6%
     - -51.6 / -51.6
     - +31.7 / 0
     - 133 on 130 gcell edges
     - 0.5%

In every level all overflowing gcell edges still have free tracks within the quarter that the global
route holds back for the detailed router, which has not been run. The lane's overflow lies over the
bank row, where about 1,130 nets cross each bank column against the 700 bank wires counted above
(record ``lane_overflow``). The top's placed WNS is the reset bound from ``rst_n`` to ``east_valid``
across the die, which the global route meets. The records in ``runs/`` give the paths and the
congestion maps.
