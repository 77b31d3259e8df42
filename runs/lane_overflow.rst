Lane overflow over the bank row
===============================

Question
--------

The lane's global route overflows by about 1,100 tracks over the u and v bank pairs. Is that set by
the M6 straps over the banks, by the banks' pin heights, or by the wires that cross the row? All runs
use the lane netlist of 44,191 cells, the flow's constraints with the ``scan_en`` multicycle path
(record ``scan_enable``), four threads and the outline of 289.440 x 57.780 um of core.

Where the demand comes from
---------------------------

In the first run the overflowing gcell edges lay over the two places where banks stand back to back
(u1 against u2 at x = 40 to 57 um, v1 against v2 at x = 104 to 121 um), from the south edge of the
banks up to about 30 um. 901 of the 1,142 tracks were on M6, the only horizontal layer over a bank.

We counted the global route's horizontal segments that cross a vertical cut through the lane, by
layer and by band (over the banks, below y = 35.76 um, or in the rows above them):

.. list-table:: Horizontal wires across a cut, M6 straps every 17.28 um
   :header-rows: 1

   * - cut x (um)
     - over
     - M6 over banks
     - M2 / M4 / M6 in the rows above
     - all
   * - 45
     - u1 and u2
     - 338
     - 149 / 223 / 173
     - 884
   * - 80
     - u3 and v0
     - 311
     - 268 / 327 / 242
     - 1,149
   * - 110
     - v1 and v2
     - 339
     - 320 / 365 / 251
     - 1,278
   * - 175
     - m1, east end of the row
     - 142
     - 93 / 183 / 142
     - 560

About 340 wires on M6 over the banks fill the layer there, and at x = 110 um the rows above carry
M4 and M6 close to their adjusted capacity too. The cut at x = 110 um carries 1,132 nets (joined
through their buffers), not the 700 bank wires that the floor plan counted: 128 write data nets
of v2 and v3, 98 of the mask write bus, 66 read data nets of v0 and v1, 142 nets inside the v head,
139 from the u head to the merge slots, and 396 nets that join only unnamed gates. The write data muxes of u2, u3 and v0 to v3 (``AO32``) stand in the u0 and u1 pin channel,
next to the input register, so their outputs run east at the pins' height over every bank between.

Runs
----

.. list-table::
   :header-rows: 1

   * - change
     - placed WNS / TNS (ps)
     - global route WNS / TNS (ps)
     - overflow (tracks)
     - M6 part
     - die above capacity
   * - M6 straps every 8.64 um, banks at the south edge
     - +51.5 / 0
     - -86.5 / -357
     - 1,142
     - 901
     - 2.7%
   * - M6 straps every 17.28 um (kept)
     - +50.5 / 0
     - +2.4 / 0
     - 1,135
     - 940
     - 2.4%
   * - also the bank row at the north edge, banks upright
     - +41.5 / 0
     - -105.4 / -1,368
     - 1,186
     - 931
     - 1.2%
   * - M6 straps every 17.28 um, write bus pins reversed (mask north, u south)
     - +53.8 / 0
     - -85.0 / -1,229
     - 1,402
     - 1,150
     - 1.5%

Sparser straps gave M6 4.7% more capacity (302,562 to 316,814) and the router took it up: the
overflow stayed, but the eight ends that had missed at global route, the u head refill and the mask
head's end flags, whose wires had detoured 1.7 to 4 times their length around the full M6, now meet.
We keep the straps every 17.28 um. Static drop has not been analysed with them.

With the row at the north edge, the banks' read and write pins (0 to 18.7 um above a bank's south
edge) face the free rows below, as with banks mirrored north to south, but without turning a bank.
The cut counts did not move (324 on M6 over the banks at x = 45 um, 340 at x = 110 um), the overflow
moved to the banks' lower edge, and the u head's refill missed by 105 ps after a 299 um detour. The
row stays at the south edge.

The mask's write bus travels furthest, over all eight u and v banks, and its pins stood in the
south third, at the height of the row. With the streams' pins reversed on the west edge (mask in the
north third above the row, u in the south third beside its own banks), the cut counts stayed where
they were (332 on M6 over the banks at x = 45 um, 344 at x = 110 um), the overflow rose to 1,402
tracks and the u head refill missed by 85 ps. The pins stay in their order, which also matches the
top's west strip.

.. image:: lane_congestion_straps.png

M6 straps every 17.28 um: overflowing edges over the u1 u2 and v1 v2 pairs.

.. image:: lane_congestion_north.png

Bank row at the north edge: the overflow gathers at the v pairs and along the banks' lower edge.

Report lines
------------

::

  M6 straps every 17.28 um
  M6              316814        176196           55.61%             2 /  0 / 940
  Total          2030343        755163           37.19%             5 /  2 / 1135
  [INFO GRT-9011] Tightest area (37.6, 27.4) (39.9, 29.6) um: 114% of what detailed routing can fill; 2.4% of the die is above 100%.
  worst slack max 2.43

  bank row at the north edge
  Total          2030705        727460           35.82%             6 /  2 / 1186
  [INFO GRT-9011] Tightest area (102.6, 23.9) (104.9, 26.2) um: 108% of what detailed routing can fill; 1.2% of the die is above 100%.
  worst slack max -105.42

What is left
------------

* Neither the straps, the row's edge nor the order of the write bus pins cut the demand, which is
  set by the logic over the row: the heads, the write muxes and the unnamed gates around them.
  Keeping the heads and their logic east of the row needs their cells to keep module names through
  synthesis, so that a region can hold them. The netlist is flat today, and a region
  of named registers alone has failed before (record ``lane_floorplan``).
* Every overflowing edge still has free tracks within the quarter held back for the detailed
  router, which has not been run.
