Floor plan
==========

Brant-EWU is laid out in three levels. The lane partition (``ewu_lane``) is hardened once and placed
four times, the collector partition (``ewu_collector``) once, and the top (``ewu``) holds both with the
ingress, ring, reset and test logic in strips around them. This note gives each level's outline,
macro and pin placement, power grid, placement settings and clock tree as the routed design has them.
The scripts are in ``flow/`` (one per stage, plus ``setup.tcl``).

The RTL is frozen at commit ``eee238f``, its last change, and the outline below is derived from it
(Brant-EWU specification, section RTL freeze and outline). Unless a figure says otherwise, it was
measured on the routed layouts of commit ``cbf254b``; the outline section gives release 1.4's.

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

The lane's unturned banks stand 32 nm east of the macro grid, for the reason given under Lane
partition.

Outline
-------

The die is fixed at RTL freeze, and the partitions inside it take their widths from their
utilization targets (Brant-EWU specification, section RTL freeze and outline). Each partition's
height is set by the lane stack. Its area is the synthesized cells grown by the factors that
release 1.3's routed layout measured on the globally routed and on the final layout, and its macros.
The core width is the point on the macro grid that puts the final layout nearest the target, and
the floor plan script stops if either layout would then lie outside the band or the die outside the
specification's window (``flow/lane_floorplan.tcl``, ``flow/collector_floorplan.tcl``).

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells (um2)
     - cells and taps, globally routed / final (um2, release 1.3)
     - macros (um2)
     - target
     - core (um)
     - expected, globally routed / final
   * - lane
     - 6,306.2
     - 7,387.8 / 7,512.2
     - 2,809.0 (10 banks)
     - 63%
     - 283.392 x 57.780
     - 62.27% / 63.03%
   * - collector
     - 5,762.5
     - 7,304.0 / 7,347.6
     - 12,448.8 (8 macros)
     - 62%
     - 120.528 x 265.140
     - 61.81% / 61.95%

The width comes out of the logic, and everything else keeps its place and size. In the lane the
banks stand from the west edge and the stream heads just east of them as before; the output
region keeps its width at the east edge, so the 6.912 um that the lane gives up come out of the
merge and operators between the heads and the output register, whose rows carry no bank pins. In
the collector, macro A stays at the west edge and macro B at the east edge, so each band's logic
channel narrows from 56.6 to 54.0 um; the input strips beside macro A keep their 2.16 um. The
regions keep the widths that the growth of 1.23 gave them at RTL freeze. Pins stay on the same
edges in the same order.

The first outline was sized from routed areas that still held release 1.1's hold cells (a growth
of 1.23 in the lane and 1.35 in the collector), and release 1.2's routed repair showed most of those
cells unneeded: release 1.3's lane read 60.79% and 61.53%, its collector 60.51% and 60.64%.

Four lanes stack north to south at a pitch of 69.12 um, eight times the partition grid. A lane has 214
rows (57.78 um of core, 62.1 um of die), which leaves channels of 7.02 um between lanes. We tried 222
rows, which narrowed the lane by 10 um, and it gave no less routing overflow and a worse placement.
The collector spans the lane stack, so its die is 3 x 69.12 + 62.1 = 269.46 um tall.

The top takes the die as fixed at 463.320 x 308.880 um (``flow/top_floorplan.tcl``). From the east it
keeps an east strip of at least 5.832 um, which held the east port buffers in release 1.3, sets the
collector back from it and the lanes back from the collector across a channel of at least 4.32 um,
each snapped down to the partition grid, and gives the rest to the west strip. The lane stack stands
as near the middle as the partition grid allows, and the rest of the height is left to the north and
south strips.

The outline check measured the final layouts and derived the outline again from their areas, as
the floor plan does. Its table follows.

.. include:: outline_table.rst

The measured column is release 1.4's candidate layout. The lane (63.28%) and the collector
(61.82%) lie within their bands, and the globally routed layouts read 62.45% and 61.65%
(``make check-floorplan``). The derived column lands on the same widths and origins. No cell was
added to reach a figure: the areas moved only by the routed repair's hold cells.


Lane partition
--------------

Data flows west to east. The write bus enters at the west edge into the lane input register, is
written into the ten buffer banks, read out to the stream heads and the merge, and the operators and
compactor send half-beats out at the east edge.

* The banks (``fakeregfile_128x64``, 8.36 x 33.6 um, pins on M4 at one edge) stand upright in one
  row along the south edge of the west half of the core, from x = 16.4 to 167.4 um, in facing pairs
  (u0 u1, u2 u3, v0 v1, v2 v3, m0 m1). The west bank of each pair is mirrored (MY) so that both pin
  edges face the pin channel of 12.96 um inside the pair, which holds the escapes of both banks'
  pins on M3 and M5. No bank is rotated, and the pairs stand back to back.
* A bank's pins are 24 nm wide at its edge. On the 0.432 um grid an unturned bank has an M5 track
  inside every pin, and the router then left about 350 M4 faults along each such pin edge. The five
  unturned banks therefore stand 32 nm east of the grid, where the mirrored banks' pins fall between
  tracks, and all ten route clean.
* The banks' read data pins lie 0 to 9.1 um above their south edge and the write data pins 9.6 to
  18.7 um, so the wires between the pin channels and the rest of the lane run east over the banks on
  M6 and in the 24.2 um of rows above the row. A row at the north edge gave every bank's pins the
  free rows beside them, but it did not cut the demand across the row, and its global route missed
  by 105 ps (run record Lane overflow over the bank row), so the row stays at the south edge.

Three regions hold the lane's blocks in the order of the data flow. Other cells may enter them.

.. list-table:: Lane regions
   :header-rows: 1

   * - region
     - cells
     - place (x, um)
   * - input strip
     - input register, west port buffers, scan output buffers
     - 2.16 to 15.88, the strip of 14.256 um west of the bank row
   * - heads
     - the three stream heads
     - 168.16 to 219.56, just east of the row, sized at 80% density
   * - output
     - compactor, output register, east port buffers
     - 252.72 to 292.46, at the east edge, sized at 80% density

Left free, the placer pulled the input register east towards the banks, and its 640 pin wires then
crossed the u banks on M6, the only horizontal layer over them. The heads stand together east of the
row so that only the banks' read data crosses it. The output region fixes the order of the rest. Left
free, the placer put the operators over the banks in one run and the output register there in the
next, and the second overflowed by 15,653 tracks (run record Partitions from the clock tree to GDS,
section Lane). With the compactor and output register at the east edge, the merge lies between them
and the heads, and the operators take the rows above the banks. The merge has no region.

Only the read data of the ten banks crosses the east end of the row (640 bits and their controls),
and at any cut along the row the read data of the banks west of it and the write data of the banks
east of it add up to the same 640 bits. Over the banks only M6 runs east to west. Above them 24.2 um
of rows give about 626 M2, 503 M4 and 830 M6 tracks (after the M6 straps) for about 700 wires. The
global route leaves 111 tracks of overflow on 109 gcell edges at the east end of the row, over bank
m1, where all ten banks' read data crosses to the heads on M6 (review case R5 of the Brant-EWU design
review). Every one of those edges has free tracks in the capacity held back, and the detailed router
closes them with no violation.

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
east, and macro B at the east edge in R0, so both pin edges face the band's logic channel of about
56.6 um between them.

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

The collector's first stitched layout overflowed by 3,662 tracks. The cause was the scan links, not
the data flow. With two stripes of 66 um a chain, links between flops taken in x order ran up to 66
um north or south across the logic channels (run record Collector overflow at the scan links). With
stripes of about 2.4 um the global route leaves 37 tracks at the foot of band 1's logic channel,
where the north bands' beats cross to the dispatch. The detailed router closes them with no
violation.

Top
---

The die is 463.320 x 308.880 um, a 3:2 rectangle with its long side west to east, fixed at RTL
freeze. From west to east it holds a strip of 39.744 um for the ingress, ring, reset and test logic,
the four lanes at x = 39.744 um, a channel of 4.32 um, the collector at (331.776, 17.28) um and an
east strip of 6.696 um for the east port buffers. Lane 0 stands at y = 224.64 um and lanes 1 to 3 at
155.52, 86.40 and 17.28 um. The stack of 269.46 um leaves 17.28 um to the south and 22.14 um to the
north, and the channels between lanes are 7.02 um. Release 1.3's outline had a west strip of
31.104 um, lanes of 294.624 um and the collector at 330.048 um; the 8.64 um that the narrower
partitions free went to the west strip, where the write buses fan out to the lanes' west pins.

The west strip was 24 um at first. Its global route then overflowed by 20,568 tracks on M3, M5 and M7
where the broadcast write buses run the height of the die beside the lanes' pins, so it was made 7 um
wider (31.104 um, now its least width), and the top's M7 straps are twice as sparse.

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
   * - ``scan_in`` and ``scan_out`` bits 4i to 4i+3 (lane i)
     - west
     - within 4.32 um of lane i's south end, beside the lane's own scan pins
   * - ``ring_out``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` bits 16 to 20
     - south
     - whole edge
   * - ``east_*``
     - east
     - whole edge

Every lane's chain ports stand at the west edge. From the south edge, lane 0's ran 229 um and missed
the 476 ps port delay by up to 81 ps, and lane 2's, 86 um away, missed it by 9 ps once routed.

The top places the partitions from the abstracts of their routed layouts and times them with the
timing views written from the same layouts.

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
   * - partitions, over each macro
     - M5
     - macro grid, vias to the macro's M4 bars and to the M6 straps
     - 0.12
     - 1.08
   * - partitions
     - M6
     - straps and the partition's supply pins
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
     - straps, with M9 as the top's supply pins
     - 1.6
     - 21.6

The macros' supply pins are M4 bars across their width. With only the two cell grid straps that
cross a bank, each bank's pins sat 12 mV (1.7%) below the supply in the sign-off's static analysis,
against the 1.0% allowed inside a partition. Each macro therefore has a grid of its own, M5 straps
every 1.08 um over the macro and its halo, which take vias down to the M4 bars and up to the M6
straps. This note does not give the drop of the layouts with the macro grid.

M6 straps in the partitions are every 17.28 um, because M6 is the only horizontal layer over the
banks. At 8.64 um the lane's global route missed by up to 86 ps on wires that detoured around the full
M6 there (run record Lane overflow over the bank row). The top joins M6 to M7 with cuts 0.078 um
apart and M8 to M9 at 0.114 um, which the kit's via spacing needs.

Placement
---------

Every port of every level that switches has a port buffer of its own (``BUFx3_ASAP7_75t_L``), which
placement keeps next to its port and repair keeps in place. In the lane the west port buffers join
the input strip and the east ones the output region. When the chains are stitched, each scan output
gets its own port buffer beside its pin as well, since the last flop of a chain also feeds its own
logic.

Taps are placed every 25 um in each row, with a tap at both ends of every row, so each cell lies
within the kit's 30 um of a tap. Global placement is timing driven and times the ports against the
tree still to come. Its target density is 0.60 in the lane, 0.45 in the collector and 0.50 at the
top. After it, the top's scan chains are stitched and the design is repaired and legalized; the
partitions' chains are stitched once the clock tree is built.

Scan
----

After the floor plan every register but the synchronizer stages becomes a scan flop of the same
drive (``SDFHx1`` to ``SDFHx3``). Like the ``DFFHQNx`` registers of synthesis they have only QN, so
each chain inverts at every stage. The partitions' chains are stitched once the clock tree is
built, by clock leaf and location: from the first flop of a serpentine over horizontal stripes,
each next flop is the nearest one left, a flop on another clock leaf counting 10 um more. The top's
are stitched after global placement, along the serpentine.

.. list-table:: Scan chains
   :header-rows: 1

   * - level
     - chains
     - flops a chain
     - stripes a chain
   * - lane
     - 0 to 3 on ``clk``
     - 1,970 or 1,971
     - 2 (about 7.2 um)
   * - collector
     - 0 and 1 on ``clk``
     - 6,244 and 6,245
     - 56 (about 2.4 um)
   * - top
     - 18 and 19 on ``clk``, 20 on ``ring_clk``
     - 1,765 and 1,766, 25
     - 40 (about 3.8 um on ``clk``)

At the top, chains 0 to 17 pass through the partitions. ``scripts/check_floorplan.py`` follows every
chain back from its scan output through buffers and partitions to its scan input, and checks that
each scan flop lies on one chain and that the chains of a clock differ by at most one flop.

Clock tree
----------

Each level builds its own trees from its clock pins with ``BUFx4`` to ``BUFx16f``. The banks' clock
pins are taken off the clock before the tree is built. Afterwards each bank hangs behind a ``BUFx8``
of its own, beside its clock pins, on the tree net whose arrival is nearest 60 ps ahead of the
registers' mean, so that the 50 ps of hold that the typical-only macro views ask on every input is
met without a hold buffer on each pin (review case R11 of the Brant-EWU design review). The
registers that take an input port, with the clock gates whose registers mostly take one, move to the
net that clocks them 30 ps ahead of the mean. The tree's nets come in steps of a buffer, so the leads
of the routed partitions are smaller than the aims.

.. list-table:: Clock arrivals (slow corner, means) and hold at the banks (fast corner)
   :header-rows: 1

   * - level
     - registers
     - bank clock pins
     - bank lead
     - port registers
     - hold cells on bank inputs
     - worst hold slack at a bank input
   * - lane
     - 332 ps
     - 290 ps
     - 42 ps
     - 339 ps
     - 1 of 1,440
     - +18.1 ps
   * - collector
     - 262 ps
     - 215 ps
     - 47 ps
     - 246 ps
     - 435 of 2,112
     - +10.9 ps

In the lane the port registers came out 7 ps behind the mean, so the port taps gained nothing there.

At the top, each partition's clock pin should arrive so that the partition's registers, with the
insertion delay of its timing view, sit at the top registers' mean. The tree alone left the
collector's registers 112 ps ahead. Its clock pin is therefore fed through a ``BUFx8`` beside the pin
and a chain of ``BUFx4`` delay buffers (two in the final top), which brings it within 8 ps of its aim
on estimated wires. The lanes' pins arrive 40 to 48 ps later than their aim and are left as built,
since the tree's nets that arrive early enough lie too far from their pins. Flat timing on the
extracted layouts measures the lanes' registers 22 to 30 ps behind the top's and the collector's
32 ps ahead.

Results
-------

Figures of the routed layouts of release 1.3's candidate, from its clean checkout's ``make signoff``
(``make results-table``). Slacks are the flow's own, on the final stage's extraction, worst over the
slow and fast corners, under the flow's constraints. Overflow is the global route's, over the
capacity left after the share held back for the detailed router. Hold cells are those that the
repairs inserted for hold. Utilization counts cells, taps and macros over the core, and at the top
the partitions as well.

.. include:: floorplan_results.rst

The lane's and the collector's utilization lie below the band of one point around their targets,
since the outline was sized from routed areas that held release 1.1's hold cells (``signoff/pending``,
``utilization-lane`` and ``utilization-collector``). The overflow of every level lies on edges with
free tracks in the capacity held back, and the detailed router closes it.
