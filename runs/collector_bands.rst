Collector with east beats formed in the bands
=============================================

Question
--------

The collector's four bands met in one dispatch near the middle of the partition, where 3,072 bits of
reads and bypasses converged on the east skid register and the global route overflowed on M3 and
M5. The RTL now forms each east beat inside its band and the dispatch picks the head band's
registered beat. What does that do to the collector's layout, and to the top on its views?

Runs
----

Both runs use the flow of commit ``b13c10c`` (M6 straps every 17.28 um, the ``scan_en`` multicycle
path) and four threads. The first takes the collector RTL from before the change (commit ``4c9dd61``),
the second is the CI run of commit ``b13c10c`` in a fresh clone, with the new RTL (commits ``571de16``
and ``f770271``; the second changes only an assertion).

.. list-table::
   :header-rows: 1

   * - collector RTL
     - cells / registers
     - core (um)
     - utilization placed
     - placed WNS / TNS (ps)
     - global route WNS / TNS (ps)
     - overflow (tracks)
     - M3 / M5 / M6
   * - one dispatch (``4c9dd61``)
     - 29,089 / 9,785
     - 111.888 x 265.140
     - 61.1%
     - +94.6 / 0
     - +9.5 / 0
     - 3,946
     - 1,822 / 1,337 / 702
   * - beats formed in the bands (``571de16``)
     - 34,511 / 12,489
     - 120.528 x 265.140
     - 60.8%
     - +79.9 / 0
     - +31.7 / 0
     - 3,662
     - 1,952 / 1,286 / 348

The new RTL has 2,704 more registers and 5,422 more cells, so the outline grew 8.6 um
west to east at the same 62% target. Counted in bands of 45 um from the south, the overflow between
y = 90 and 180 um, where the bands meet, fell from 3,477 to 2,648 tracks, and the rest spread to the
south band (540 tracks below y = 45 um, against 206). The die above capacity stays at 12.1%, and the
overflow is still mostly vertical on M3 and M5 in the logic channel.

The top, laid out on the new collector's views, is 460.08 x 306.72 um (the collector is 124.848 um
wide) and meets timing at global route with +31.7 ps (record ``top_scan_pins``).

Report lines (new RTL)
----------------------

::

  collector cells 5762.5 um2, macros 12448.8 um2, core 120.528 x 265.140 um, 57.0% as synthesized
  worst slack max 79.87
  worst slack max 31.74
  M3              725203        425053           58.61%             0 /  2 / 1952
  M5              820563        381027           46.43%             0 /  2 / 1286
  [INFO GRT-9010] 3568 gcell edges exceed the adjusted capacity by 3662 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (86.6, 156.2) (88.9, 158.5) um: 114% of what detailed routing can fill; 12.1% of the die is above 100%.

.. image:: collector_congestion_bands.png

New RTL: overflowing edges (orange to dark red) over the logic channel between the A and B macros.

What is left
------------

Every overflowing edge still has free tracks within the quarter held back for the detailed router,
which has not been run. The channel's vertical demand between the bands is the next thing to read.
