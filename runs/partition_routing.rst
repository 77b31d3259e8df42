Partitions from the clock tree to GDS
=====================================

Both partitions now run through the clock tree, global and detailed routing, repair on the routed
database, fill, extraction and GDS (``make route-lane route-collector gds-lane gds-collector``).
Slacks below are the flow's own, on the kit's extraction rules, worst over the slow and fast corners
with the constraints of the flow. The final figures come from the flow at commit ``cbf254b``, which
added M5 straps over the banks for static drop and a port buffer on each scan output.

Lane
----

The lane's first detailed route left 1,849 violations, all but a few in five columns 0.1 um wide at
the pin edges of the five unturned banks (some 350 M4 spacing faults and shorts each). A bank's pins
are 24 nm wide at its edge, and an unturned bank placed on the 0.432 um macro grid has an M5 track
inside every pin, where a mirrored bank's pins fall between tracks. With the unturned banks 32 nm
east of the grid, the same layout routed with no violation.

The placement was not stable from run to run. With the stream heads held east of the bank row and
everything else free, the placer put the operators over the banks in one run and the output register
there in the next, and the second overflowed by 15,653 tracks and left 69,641 router violations, so
we stopped it. Holding the compactor and the output register in a region at the east edge, beside
the collector's pins, fixed the order west to east: input register, banks with the operators in the
rows above them, heads, merge, output.

.. list-table:: Lane runs (global-route overflow over the capacity left after 25% of M2 and M3 and 15% above is held back)
   :header-rows: 1

   * - change
     - placed WNS (ps)
     - global route WNS (ps)
     - overflow (tracks)
     - router violations
     - final WNS / hold (ps)
   * - heads east of the row, pin channels 8.64 um
     - +62.3
     - +26.2
     - 29
     - 1,849 (unturned banks' pin edges)
     - not run
   * - banks 32 nm off the M5 grid, channels 12.96 um
     - +60.0
     - -94.7
     - 1,746
     - 0
     - -30.6 / +3.1 (no routed repair yet)
   * - port buffers on every port, heads region only
     - +48.4
     - -246.2
     - 15,653
     - 69,641 after two passes, stopped
     - not run
   * - compactor and output held at the east edge
     - +71.5
     - +20.5
     - 130
     - 0
     - +11.3 / +4.2
   * - outline from the routed area (growth 1.23)
     - +58.6
     - +8.1
     - 66
     - 0
     - +3.0 / +4.6
   * - M5 straps every 1.08 um over the banks, scan output buffers: final
     - +65.7
     - +20.1
     - 111
     - 0
     - +9.9 / +3.3

Runs not taken on: a gap of 2.70 or 4.86 um between the row and the heads (97 and 100 tracks), and
a placement blockage of 40% or 20% over the rows above the mask banks, which the placement could not
legalize around the row-end caps.

The tracks left (66, and 111 once the banks took M5 straps every 1.08 um for static drop) lie at
the east end of the bank row, over bank m1, where the read data of all ten banks crosses to the
heads on M6, the only horizontal layer over a bank (review case R5). Every overflowing edge has free
tracks within the capacity held back, and the detailed router closes it. The overflow stays listed
in ``signoff/pending``.

.. image:: lane_modules.png

Final lane by module: input register and port buffers (west strip), operators over the banks, the
three heads, merge, and compactor inside the output register at the east edge. Grey dots are cells
without a module name (tree, repair and hold cells).

.. image:: lane_congestion_routed.png

Edges over capacity at the final global route, at the east end of the bank row.

.. image:: lane_routed.png

The routed lane (294.624 x 62.1 um).

Collector
---------

The collector's overflow of 3,662 tracks came from the scan stitching, not the data flow (record
``collector_overflow``). With stripes of 2.4 um a chain it overflows by 8 tracks, at the foot of
band 1's logic channel (37 with the M5 straps over the macros), and routes with no violation.

Clock tree and the banks (R11)
------------------------------

The banks' clock pins hang, each bank behind a ``BUFx8``, on the tree net whose arrival is nearest
60 ps ahead of the registers' mean, and the registers that take an input port, with their clock
gates, 30 ps ahead (``flow/clock_taps.tcl``). The leads that the routed partitions show are smaller
than the aims, since the nets of the tree come in steps of a buffer, and in the final lane the port
registers came out 7 ps behind the mean, so the port taps gained nothing there.

.. list-table:: Clock arrivals and hold at the banks (``make bank-report-LEVEL``; arrivals slow, means)
   :header-rows: 1

   * - level
     - registers
     - bank clock pins
     - port registers
     - bank inputs
     - hold cells on bank inputs
     - worst hold slack at a bank input, FF
   * - lane
     - 332 ps
     - 290 ps
     - 339 ps
     - 1,440
     - 1
     - +18.1 ps
   * - collector
     - 262 ps
     - 215 ps
     - 246 ps
     - 2,112
     - 435
     - +10.9 ps

.. list-table:: Final figures
   :header-rows: 1

   * - level
     - cells
     - of them hold cells
     - utilization
     - overflow
     - router violations
     - WNS / hold (ps)
   * - lane
     - 53,840
     - 6,649
     - 63%
     - 111
     - 0
     - +9.9 / +3.3
   * - collector
     - 46,842
     - 8,612
     - 62%
     - 37
     - 0
     - +24.1 / +5.0

Report lines
------------

::

  lane cells 6306.2 um2, banks 2809.0 um2, core 290.304 x 57.780 um, 54.3% as synthesized
  [INFO GRT-9038] Overflow: 111 tracks on 109 gcell edges, 0 edges short of tracks.
  [INFO DRT-0199]   Number of violations = 0.
  unrouted nets: 0
  Design area 10633 um^2 63% utilization.
  worst slack max 9.9
  worst slack min 3.3
  bank inputs: 1440, hold cells driving them: 1
  worst hold slack at a bank input, fast corner: 18.1 ps

  collector cells 5762.5 um2, macros 12448.8 um2, core 123.120 x 265.140 um, 55.8% as synthesized
  [INFO GRT-9038] Overflow: 37 tracks on 37 gcell edges, 0 edges short of tracks.
  Design area 20200 um^2 62% utilization.
  worst slack max 24.1
  worst slack min 5.0
  bank inputs: 2112, hold cells driving them: 435
  worst hold slack at a bank input, fast corner: 10.9 ps

What is left
------------

- The global-route overflow of both partitions (111 and 37 tracks), which the detailed router closes.
- The sign-off command's figures for these layouts are in the record of the sign-off runs.
