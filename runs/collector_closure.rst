Collector closure: static drop and global-route overflow
========================================================

The collector's whole run of the first full pass was open on static drop (1.022% on VSS against
the specification's 1.0%), and its global route overflowed by 37 tracks. Both had their cause in
how the rows beside the banks are fed, one in the supply grid and one in the port buffers.

Static drop
-----------

We read the VSS voltage and current files of that run (``ir/VSS.voltage.csv`` and
``ir/VSS.current.csv``). The worst node was the M1 rail at y = 68.58 um, rising from 6.69 mV at
x = 119.5 um to 7.15 mV at the east port buffer ``output1565`` (x = 125.0 um), with no VSS via
from M2 to M5 on that rail east of x = 88.8 um::

  output1565,VSS,M1,124.9830,68.5800,0.007151
  FILLER_245_2277,VSS,M1,125.1450,68.5800,0.007151
  output1562,VSS,M1,124.7130,68.5800,0.007137

That rail is the VSS rail of the last row below bank B2, whose bottom edge lies at y = 69.12 um.
The placement halo of 0.54 um ends the rows there, and the grid's macro halo, also 0.54 um, ends
the core's M5 straps at the same line, so each strap stopped on the rail below (y = 68.04 um) and
the boundary rail carried the current of 33 um of row, the east port buffers included, along M1 and
M2 to the channel. The other rails of the row have vias every 4.32 um. The strap pitch was not the
cause, which is why M6 straps every 8.64 um had made the drop worse (1.11%).

The fix halves the grid's macro halo above and below the banks (0.27 um) in the collector, so that
the straps reach the boundary rail and drop their vias onto it. The placement halo is unchanged, so
no cell moves onto a bank's edge. The lane keeps the full halo: its drop peaks at the banks' own
pins (0.754%), and its routed layout is closed.

.. list-table:: Collector static drop (``signoff run signoff/ewu_collector.toml --only ir``)
   :header-rows: 1

   * - layout
     - VDD
     - VSS
     - worst node
   * - first full pass (whole run, commit ``78a7933``)
     - 0.38%
     - 1.022% (7.15 mV)
     - M1 rail at (125.0, 68.58) um, east port buffer
   * - half-row grid halo and band input strips (commit of this record)
     - 0.46%
     - 0.45% (3.14 mV)
     - M1 rail at (18.6, 134.46) um, a clock leaf buffer in band 1's rows

.. image:: collector_drop_before.png

VSS drop before, 0 (blue) to 7 mV (red), drawn by ``flow/drop_map.py`` from the run's voltage
file. The hot rails lie along the bottom edges of the B banks.

.. image:: collector_drop_after.png

VSS drop after, on the same scale.

Global-route overflow
---------------------

With the half-row halo the collector overflowed by 39 tracks on 39 gcell edges (the tightest gcell
at 110%). All of them lay at the west edge, at the north and south corners of the four A banks, and
were vertical. Their nets were the lanes' inputs (``in_data`` and the like), which enter at the west
edge and cross bank A on M6. We traced the worst nets in the placed DEF: each pin's port buffer had
been placed in the rows beside the bank's corner, up to 35 um north or south of its pin, so the
wire ran vertically over the bank, where the macro grid's M5 straps every 1.08 um leave few
tracks::

  in_data[1013] pin (0.03, 39.50) um, buffer input29 at (3.19, 52.11) um
  in_data[770]  pin (0.03, 16.08) um, buffer input782 at (6.97, 51.03) um
  in_data[800]  pin (0.03, 14.54) um, buffer input816 at (36.07, 13.23) um

Only the buffers of pins near a band's middle, such as the last one, reached the logic channel
east of the bank. The fix gives each band a strip 2.16 um wide just east of its A bank, over the
band's height, and holds in it the port buffers of every input whose pin lies within the band
(1,052 buffers), in the way that the lane holds its port buffers at its edges. Each buffer then
sits level with its pin, and the wire crosses the bank straight on M6.

.. list-table:: Collector runs (global-route overflow over the capacity left after 25% of M2 and M3 and 15% above is held back)
   :header-rows: 1

   * - layout
     - global route WNS (ps)
     - overflow (tracks)
     - tightest gcell
     - final WNS / hold (ps)
     - router violations
   * - first full pass
     - not kept
     - 37
     - foot of band 1's channel
     - +24.1 / +5.0
     - 0
   * - half-row grid halo
     - +19.6
     - 39
     - 110%, west edge at bank A2
     - +29.8 / +7.6
     - 0
   * - and band input strips (kept)
     - +57.9
     - 1
     - 100%, band 0's channel
     - +69.4 / +3.5
     - 0

The one track left is on M2 at (58.1, 214.3) um in band 0's channel, among a clock leaf and the
band's read-side nets; the router reads no part of the die above 100%. It stays listed in
``signoff/pending``.

.. image:: collector_congestion_halo.png

Overflowing edges (red) with the half-row halo, at the west corners of the A banks.

.. image:: collector_congestion_strips.png

With the band input strips.

Not checked here
----------------

The drop and slack figures are from the flow and from a sign-off run of the static-drop check
alone. The whole sign-off run of the collector on this layout is recorded in the sign-off runs
record.
