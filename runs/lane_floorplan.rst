Lane floor plan and routing of the bank row
===========================================

Question
--------

Can the lane's ten banks stand in one row along the west half, with only their read data crossing
the east end of the row, and route without overflow (design review, case R5)? And how far is the
placed lane from 952 ps at the slow corner?

Runs
----

All runs use the full lane netlist (44,191 cells, 7,882 registers, 10 banks; the first run had the
synthesis before, with 8,008 registers), the flow's constraints for the lane and four threads. Up to
the last two rows the outline was 279 to 285 um by 57.78 um of core and the banks stood upright (MY
west of each pair, R0 east).

.. list-table::
   :header-rows: 1

   * - change
     - placed WNS / TNS (ps)
     - global route WNS / TNS (ps)
     - overflow
     - die above capacity
   * - none (density 0.70, M6 straps every 4.32 um)
     - -28.9 / -8,814
     - -159.1 / -90,185
     - 1,055
     - 3.5%
   * - region for the lane input register in the west strip
     - -2.5 / -69
     - -214.7 / -58,626
     - 1,883
     - 5.1%
   * - also a region for the stream heads and the merge east of the row
     - +12.1 / 0
     - -325.4 / -519,660
     - 290,570
     - 48.3%
   * - input region, density 0.60
     - -13.4 / -2,419
     - -149.5 / -16,099
     - 1,359
     - 3.5%
   * - input region, pin channels of 7.78 um instead of 15.12
     - -5.6 / -540
     - -60.8 / -11,191
     - 2,228
     - 7.5%
   * - input region, density 0.60, M6 straps every 8.64 um
     - -9.8 / -1,459
     - -101.9 / -6,539
     - 733
     - 2.5%
   * - as above, banks mirrored north to south
     - -8.5 / -12
     - -22.6 / -1,030
     - 1,309
     - 1.9%
   * - as above, outline from the measured growth (289.4 um wide): final
     - -14.0 / -537
     - -59.2 / -12,405
     - 1,313
     - 2.1%

Runs not taken on: density 0.50 (1,306) and 0.45 (1,105), 222 rows instead of 214 (1,265, placed
WNS -23.2 ps), macro halos of 1.62 um (1,300), an input strip of 21.6 um (1,293) and the input region
grown over the rows above the u banks (1,370), the last four with the banks mirrored. Placement-driven routability gave the same result as without it.

Diagnosis
---------

In the first run the placer pulled the lane input register east towards the banks, so the write bus
ran from the west pins along the south margin and over the u banks; the worst path was a pin to its
input register, 128 um away, and the congestion report named ``in_m_data`` and ``in_v_data`` on
every overflowing edge west of x = 45 um. The region keeps the 720 input registers beside their pins
and brought the placed WNS from -28.9 to -2.5 ps.

The region for the heads and the merge failed because in our runs the placer kept every other cell out of a region: the
netlist is flat and only registers keep their module's name, so the unnamed logic of the heads and
the merge could not enter the region, and the rest of the lane was packed into the rows above the
banks.

The overflow that is left lies on M6 over the banks, where M6 is the only horizontal layer. Of the
nets in the congestion report that reach a bank, nearly all are write data (``wdata_in`` of u2, u3
and v0 to v3) and read data of the v banks. At any cut along the row the write data of the banks
east of it and the read data of those west of it add up to 640 bits, so the row always carries about
700 wires. Upright, the banks' read and write pins lie in the south half of the row, and those wires
run east over the banks on M6. Mirrored north to south, the read pins lie next to the free rows, the
head paths shortened (global route WNS from -101.9 to -22.6 ps), and the overflow moved to the first
pair's channel mouth, where the whole write bus leaves the input strip. Sparser M6 straps (every
8.64 um) halved the overflow on M6.

.. image:: lane_congestion_upright.png

Overflowing gcell edges with upright banks (density 0.60, M6 straps every 8.64 um).

.. image:: lane_congestion.png

Final: banks mirrored north to south; the rest of the overflow is at the first pair, east of the
input strip.

.. image:: lane_place.png

Final placement (banks green, cells red, M5 and M6 straps).

Report lines (final)
--------------------

::

  lane cells 6383.2 um2, banks 2809.0 um2, core 289.440 x 57.780 um, 55.0% as synthesized
  Design area 10201 um^2 61% utilization.
  worst slack max -14.03
  tns max -536.86
  M6              302562        170131           56.23%             2 /  0 / 804
  Total          2015861        739758           36.70%             4 /  3 / 1313
  [INFO GRT-9011] Tightest area (29.6, 33.1) (31.9, 35.3) um: 115% of what detailed routing can fill; 2.1% of the die is above 100%.
  [INFO GRT-9010] 1258 gcell edges exceed the adjusted capacity by 1313 tracks; all have free tracks.

Worst paths
-----------

At placement two register ends miss: ``u_output.issue_room`` from a u head entry (18 gates, 188 um,
-14.0 ps) and ``u_buffer_m.u_head.head_count`` from ``head_fill`` (17 gates, 5 um, -5.7 ps), and 12
ends miss from ``scan_en``. At global route:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - end
     - start
     - gates
     - distance (um)
     - logic / wire / buffers (ps)
   * - -59.2
     - ``u_buffer_m.u_head.head_count``
     - ``u_buffer_m.u_head.head_fill[3]``
     - 16
     - 4.7
     - 582 / 165 / 157
   * - -39.7
     - ``u_output.issue_room``
     - ``u_buffer_v.u_head.g_head[2].entry[6]``
     - 18
     - 137.1
     - 567 / 154 / 136
   * - -24.8
     - ``u_buffer_u.u_head.g_head[3].entry``
     - ``u_buffer_v.u_head.g_head[2].entry[7]``
     - 13
     - 78.5
     - 447 / 108 / 312
   * - -18.6
     - ``u_buffer_v.u_head.head_count``
     - ``u_buffer_v.u_head.head_position[0]``
     - 24
     - 40.6
     - 719 / 114 / 0
   * - -20.9
     - 113 registers' SE
     - ``scan_en`` (input delay 571 ps)
     - 0
     - up to 300
     - 0 / 80 / 230

One trial of timing repair on the final global route (``repair_design``, ``repair_timing -setup``,
legalization and a new global route, not part of the flow) took the WNS from -59.2 to -43.8 ps and
the overflow from 1,313 to 1,451 tracks. After it only two functional ends missed,
``u_output.issue_room`` (-16.7 ps, 18 gates, 133 um) and ``u_buffer_m.u_head.head_count`` (-7.7 ps,
16 gates); the other 98 were ``scan_en`` ends, which set the WNS.

The head count update of the mask head is 16 gates with little wire, so it is set by the logic. The
merge loop (head entry to ``issue_room`` and to the other stream's head entries) crosses 80 to 140 um
of the east half. ``scan_en`` reaches every scan flop across the lane and leaves 381 ps after its
571 ps input delay, so its ends miss by a buffer tree.

Where the overflow lies
-----------------------

Counted from the final congestion report by the x of each overflowing gcell edge:

.. list-table::
   :header-rows: 1

   * - x (um)
     - part of the lane
     - edges
     - tracks over
   * - 0 to 16.4
     - input strip
     - 15
     - 15
   * - 16.4 to 57.2
     - pairs u0 u1 and u2 u3
     - 1,013
     - 1,224
   * - 57.2 to 121.9
     - pairs v0 v1 and v2 v3
     - 43
     - 42
   * - 121.9 to 170
     - pair m0 m1
     - 8
     - 8
   * - 170 to 190
     - east end of the bank row
     - 0
     - 0

The east end of the row, where review case R5 counted the crossing, has no overflow. What is left
lies over the first two pairs, where the whole write bus leaves the input strip.

What is left
------------

* The lane still has 1,313 tracks of overflow at the adjusted capacity, nearly all over the u banks,
  though every edge has free tracks within the quarter held back. The detailed router has not been
  run on it, so R5 is not closed.
* No timing repair runs after the global route yet, and the clock tree, hold and the fast corner are
  not built or timed.
