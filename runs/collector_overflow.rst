Collector overflow at the scan links
====================================

Question
--------

The collector with east beats formed in the bands (34,511 cells, 12,489 registers, 8 macros, core
120.528 x 265.140 um) overflowed at global route by 3,662 tracks on 3,568 gcell edges, mostly
vertical on M3 and M5 in the logic channel between the A and B macros. What puts that many
vertical wires into the channel, and does the collector route once that is fixed?

Cause
-----

The vertical overflow did not follow the data flow. It lay in four horizontal belts, at y = 27 to
45, 81 to 108, 144 to 171 and 225 to 234 um, which are the middles of the four scan stripes. The
stitch takes each clock's flops in a serpentine over horizontal stripes, two for each chain, and
orders each stripe by x alone. The collector has two chains over the whole lane stack, so each
stripe was 66.3 um tall, and consecutive flops of a chain lay anywhere in that height. The scan
flops have only QN, which drives both the function and the next flop's SI, so each link stretched
a functional net up to 66 um north or south.

We counted the nets of the placed layout that cross a horizontal line through the channel, and
those that cross it only through their scan link:

.. list-table:: Nets across a horizontal cut
   :header-rows: 1

   * - cut y (um)
     - stripe 66 um: all
     - of which by the scan link only
     - stripe 2.4 um: all
     - of which by the scan link only
   * - 35
     - 1,985
     - 1,117
     - 878
     - 11
   * - 100
     - 2,194
     - 1,303
     - 920
     - 24
   * - 158
     - 2,518
     - 1,252
     - 1,292
     - 19
   * - 234
     - 1,670
     - 1,301
     - 365
     - 4

The scan links added about 218,000 um of vertical span to the nets, against a routed total of
940,907 um. The lane, with four chains over a core of 57.8 um, has stripes of 7.2 um and did not
see this.

Fix
---

The stitch now takes its number of stripes for each chain from the level. The collector uses 56
stripes a chain, about 2.4 um each. That is near the stripe height that makes the links shortest,
about 2.5 um for 12,489 flops spread over about 100 um of width. The lane and the top keep two stripes a chain. The chains keep their length
(6,244 and 6,245 flops). Stitching follows global placement, so the placement before repair is
unchanged.

Runs
----

All runs use the collector netlist of the CI run of commit ``b13c10c``, four threads and the flow's
reserve of a quarter of each layer. Slacks are at the slow corner on estimated wires with ideal
clocks. The kept change is the second row. The rows below it each add one change to it.

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS / TNS (ps)
     - global route WNS / TNS (ps)
     - overflow (tracks)
     - M2 / M3 / M4 / M5 / M6
     - utilization
   * - stripes of 66 um (before)
     - +79.9 / 0
     - +31.7 / 0
     - 3,662
     - 46 / 1,952 / 30 / 1,286 / 348
     - 61%
   * - stripes of 2.4 um (kept)
     - +80.6 / 0
     - +84.3 / 0
     - 3
     - 2 / 1 / 0 / 0 / 0
     - 61%
   * - macro halo 1.08 um
     - +73.8 / 0
     - +76.0 / 0
     - 18
     - 1 / 8 / 1 / 6 / 2
     - 61%
   * - macro halo 1.62 um
     - +97.3 / 0
     - +90.6 / 0
     - 1
     - 0 / 0 / 0 / 0 / 1
     - 61%
   * - lane pins over the lane's height
     - +78.6 / 0
     - +83.9 / 0
     - 3
     - 0 / 1 / 1 / 1 / 0
     - 61%
   * - east pins centred on the rows between bands 1 and 2
     - +82.4 / 0
     - +88.3 / 0
     - 29
     - 1 / 12 / 2 / 13 / 1
     - 61%
   * - lane pins over the lane's height, lane 3 from y = 2.16 um
     - +85.7 / 0
     - +92.8 / 0
     - 3
     - 0 / 0 / 0 / 0 / 3
     - 61%
   * - both pin changes
     - +75.6 / 0
     - +77.4 / 0
     - 3
     - 0 / 3 / 0 / 0 / 0
     - 61%
   * - both pin changes, lane 3 from y = 2.16 um
     - +88.4 / 0
     - +97.3 / 0
     - 0
     - 0 / 0 / 0 / 0 / 0
     - 61%
   * - both pin changes, lane pins kept off the corner margins
     - +90.8 / 0
     - +84.7 / 0
     - 7
     - 1 / 2 / 1 / 1 / 2
     - 61%
   * - both pin changes, band 1 at the top of its lane
     - +86.1 / 0
     - +67.3 / 0
     - 10
     - 1 / 1 / 3 / 4 / 1
     - 61%
   * - both pin changes, bands 0 and 1 at the top of their lanes
     - +101.4 / 0
     - +93.7 / 0
     - 8
     - 1 / 4 / 0 / 0 / 3
     - 61%
   * - both pin changes, region for the east stage across the middle rows
     - +72.6 / 0
     - +75.5 / 0
     - 566
     - 6 / 262 / 11 / 200 / 87
     - 61%
   * - both pin changes, region for the east stage in their east half
     - +77.9 / 0
     - +47.5 / 0
     - 550
     - 81 / 85 / 152 / 75 / 157
     - 61%

With the short stripes the routed wire length fell from 940,907 to 625,535 um and the demand from
1,421,273 to 919,500 tracks (45% to 29% of the adjusted capacity). The pin, halo and band variants
moved the remainder between 0 and 29 tracks with no trend, so we kept none of them. Five of them,
routed again with a reserve of 30% to read their margin, gave 13 to 62 tracks, against 20 for the
kept run. Regions for the east stage again kept the unnamed selection logic out and overflowed.

Report lines (kept run)
-----------------------

::

  scan chain 0 on clk: 6244 flops
  scan chain 1 on clk: 6245 flops
  Design area 19386 um^2 61% utilization.
  worst slack max 80.63
  worst slack max 84.26
  M2              486447         88690           18.23%             1 /  0 /  2
  M3              725203        253031           34.89%             0 /  1 /  1
  Total          3165169        919500           29.05%             1 /  1 /  3

The router names the gcells at (34.2, 139.1) to (36.5, 141.4) um as the tightest area, at 104% of
what detailed routing can fill, and no part of the die above 100%.

.. image:: collector_overflow_congestion.png

Kept run: the three overflowing gcell edges, at the south-east corner of macro A1 and at the east
edge beside the foot of macro B1 (the map before the change is ``collector_congestion_bands.png``).

.. image:: collector_overflow_place.png

Kept run: placement.

What is left
------------

* Three tracks remain, one each on three gcell edges. The tightest area is the foot of band 1's
  channel, where band 0's and band 1's beats and reads run south to the dispatch and the east stage
  in the rows between bands 1 and 2. About 1,370 vertical wires cross the channel there (y = 137.9
  um, x = 35 to 90 um), about 25 a micron against an adjusted M3 and M5 capacity of about 35, and
  more at the corner of macro A1. The east pins beside macro B1 also come down the east margin at
  its foot.
* The dispatch joins the two north bands' beats without a register, and the placer puts that join
  below band 1, so both bands' 512 bits cross its foot. A registered north beat in band 1's rows
  (and a south one in band 2's) that takes the head band's beat of the pair would hold the crossing
  to one beat, for one cycle of the latency margin and about 1,040 registers. That is an RTL change.
* No detailed route, clock tree, hold or fast corner has been run on this layout.
