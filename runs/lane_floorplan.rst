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
the last three rows the outline was 279 to 285 um by 57.78 um of core.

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
   * - as above, banks also mirrored north to south (MX, R180)
     - -8.5 / -12
     - -22.6 / -1,030
     - 1,309
     - 1.9%
   * - mirrored banks, outline from the measured growth (289.4 um wide)
     - -14.0 / -537
     - -59.2 / -12,405
     - 1,313
     - 2.1%
   * - upright banks, outline from the measured growth: final
     - -26.5 / -30,497
     - -84.7 / -60,224
     - 1,571
     - 3.0%

Runs not taken on, all with mirrored banks: density 0.50 (1,306) and 0.45 (1,105), 222 rows instead
of 214 (1,265, placed WNS -23.2 ps), macro halos of 1.62 um (1,300), an input strip of 21.6 um
(1,293) and the input region grown over the rows above the u banks (1,370). Placement-driven
routability gave the same result as without it. The same settings give overflows some 400 tracks
apart from one outline to the next.

Diagnosis
---------

In the first run the placer pulled the lane input register east towards the banks, so the write bus
ran from the west pins along the south margin and over the u banks; the worst path was a pin to its
input register, 128 um away, and the congestion report named ``in_m_data`` and ``in_v_data`` on
every overflowing edge west of x = 45 um. The region keeps the 720 input registers beside their pins
and brought the placed WNS from -28.9 to -2.5 ps.

The region for the heads and the merge failed because in our runs the placer kept every other cell
out of a region: the netlist is flat and only registers keep their module's name, so the unnamed
logic of the heads and the merge could not enter the region, and the rest of the lane was packed into
the rows above the banks.

The overflow that is left lies on M6 over the banks, where M6 is the only horizontal layer. Of the
nets in the congestion report that reach a bank, nearly all are write data (``wdata_in`` of u2, u3
and v0 to v3) and read data of the v banks. At any cut along the row the write data of the banks
east of it and the read data of those west of it add up to 640 bits, so the row always carries about
700 wires. Upright, the banks' read pins (0 to 9.1 um from the bank's south edge) and write pins
(9.6 to 18.7 um) lie in the south half of the row, and those wires run east over the banks on M6.
Sparser M6 straps (every 8.64 um) halved the overflow on M6.

Mirroring every bank north to south as well (MX for the east bank of a pair, R180 for the west one)
puts the read pins next to the free rows above the row. At the final outline it gave 1,313 tracks
against 1,571 and a global route WNS of -59.2 ps against -84.7 ps. We keep the banks upright because
the floor plan allows a bank only in R0 or MY; the mirrored placement is proposed, with the floor
plan check widened to MX and R180 (a mirrored bank must then be raised by 0.024 um to keep its pins
on the M4 tracks).

.. image:: lane_congestion.png

Final, upright banks: overflowing gcell edges over the u and v pairs.

.. image:: lane_congestion_mirrored.png

Banks mirrored north to south (279 um outline): the overflow gathers at the first pair, east of the
input strip.

.. image:: lane_place.png

Final placement (banks green, cells red, M5 and M6 straps).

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
     - 2
     - 2
   * - 16.4 to 57.2
     - pairs u0 u1 and u2 u3
     - 642
     - 695
   * - 57.2 to 121.9
     - pairs v0 v1 and v2 v3
     - 677
     - 717
   * - 121.9 to 170
     - pair m0 m1
     - 115
     - 118
   * - 170 to 190
     - east end of the bank row
     - 0
     - 0

The east end of the row, where review case R5 counted the crossing, has no overflow. What is left
lies over the u and v pairs, where the write data of the banks further east and the read data of the
banks further west pass over the banks.

Report lines (final)
--------------------

::

  lane cells 6383.2 um2, banks 2809.0 um2, core 289.440 x 57.780 um, 55.0% as synthesized
  Design area 10106 um^2 60% utilization.
  worst slack max -26.50
  tns max -30496.59
  M6              302562        168990           55.85%             2 /  0 / 1251
  Total          2016023        760980           37.75%             5 /  2 / 1571
  [INFO GRT-9010] 1550 gcell edges exceed the adjusted capacity by 1571 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (37.6, 28.5) (39.9, 30.8) um: 114% of what detailed routing can fill; 3.0% of the die is above 100%.

Worst paths
-----------

At placement only two register ends miss: ``u_buffer_m.u_head.head_count`` from
``u_buffer_m.u_head.queue_fill[0]`` (19 gates, 61 um, -5.1 ps) and ``u_buffer_u.u_head.head_count``
from ``u_buffer_u.u_head.current_end[0]`` (20 gates, 13 um, -1.6 ps). The WNS of -26.5 ps and nearly
all of the TNS come from 93 ends of ``scan_en``. At global route:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - end
     - start
     - gates
     - distance (um)
     - logic / wire / buffers (ps)
   * - -84.7
     - ``u_buffer_u.u_head.g_head[3].entry``
     - ``u_buffer_u.u_head.queue_valid[1]``
     - 7
     - 102.8
     - 359 / 124 / 443
   * - -76.4
     - ``u_buffer_m.u_head.following_end``
     - ``u_input.wr_m_valid``
     - 11
     - 58.0
     - 330 / 238 / 345
   * - -66.0
     - ``u_buffer_v.u_rf2.u_macro/waddr_in``
     - ``u_buffer_v.write_position[1]``
     - 8
     - 102.6
     - 335 / 325 / 220
   * - -61.7
     - ``u_buffer_u.u_head.g_head[4].entry``
     - ``u_buffer_u.u_head.queue_valid[1]``
     - 6
     - 99.7
     - 339 / 121 / 443
   * - -39.3
     - 105 registers' SE
     - ``scan_en`` (input delay 571 ps)
     - 0
     - up to 300
     - 0 / 80 / 230

The head refill of each stream is selected by a few queue registers that fan out to all 512 head
entry bits, 100 um from the u banks, through 440 ps of buffers. The mask head's end flags wait on the
input register's write valid across 58 um. ``scan_en`` reaches every scan flop across the lane and
leaves 381 ps after its 571 ps input delay, so its ends miss by a buffer tree.

One trial of timing repair on the global route of the mirrored lane (``repair_design``,
``repair_timing -setup``, legalization and a new global route, not part of the flow) took its WNS
from -59.2 to -43.8 ps and its overflow from 1,313 to 1,451 tracks. After it only two functional ends
missed, ``u_output.issue_room`` (-16.7 ps, 18 gates, 133 um) and ``u_buffer_m.u_head.head_count``
(-7.7 ps, 16 gates); the other 98 were ``scan_en`` ends.

What is left
------------

* The lane still has 1,571 tracks of overflow at the adjusted capacity, all over the banks, though
  every edge has free tracks within the quarter held back. The detailed router has not been run on
  it, so R5 is not closed.
* No timing repair runs after the global route yet, and the clock tree, hold and the fast corner are
  not built or timed.
