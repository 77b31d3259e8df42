Top static drop on the partitions' pin currents
===============================================

The top feeds its partitions from above. M9 straps 1.6 um wide every 21.6 um are the top's supply
pins, M8 straps of the same size run under them, and M7 straps 0.544 um wide every 17.28 um cross
the whole die. Where an M7 strap crosses a partition's M6 supply pin, a via of 28 cuts joins them, so
each lane is fed at 68 crossings a net (17 straps over 4 pins) and the collector at 128 (8 over 16).
The strips and channels have their own M1 and M2 rails and M5 and M6 straps for the top's cells.

The sign-off command's top analysis draws each partition's whole current into its pins at the one
point above the partition's centre (record ``signoff_runs``), so its figure says nothing about this
grid and the row ``ewu:ir`` in ``signoff/pending`` starts with ``tool:``. The check
``scripts/top_ir.py`` (``make check-top-ir``) stands in for it.

The check
---------

- The top's supply wires and vias are read from the routed DEF that the top's sign-off run read,
  together with the partitions' M6 pin shapes from their abstracts. Every wire becomes a chain of
  resistors between the points where vias, other shapes or currents meet it, and every via a
  resistor of one cut's resistance over its number of cuts. The M1 to M2 arrays that run the length
  of a rail are shared out over the rail's nodes.
- Sheet and cut resistances, the supply (0.7 V) and the feed are those of the sign-off analysis's own
  script for the top. Its resistances are the kit's per-micron values times each layer's least width
  (M6 0.380, M7 0.401 ohm per square, V6 and V7 8.2 and V8 6.3 ohm a cut), with M8 and M9 at M7's
  0.401 ohm. The configuration gives no ``power.sources``, so the net is fed, as in the sign-off
  run, at the top's M9 pin shapes, and every node on them is ideal.
- Each top cell draws the power that the top's run gives it (``power/instances.tsv``, 11.69 mW in
  all) from the M1 rail of its net at its centre.
- Each partition draws, at each point of its pins, the current that its own sign-off run sends out
  of that point (``ir/NET.current.csv``, the pins being that run's sources). The total must match the
  run's power (96.04 mW a lane, 71.22 mW for the collector) within 1%.
- The network is solved by conjugate gradients with a diagonal preconditioner, to a residual of
  1e-10 of the drawn current, and the current that the sources deliver must equal the current drawn.
  A current drawn from a shape with no path to a source fails the check.
- The worst drop on each net is judged against the top's share of 1.5% (``ir_drop_pct`` in
  ``signoff/ewu.limits.toml``). For each partition instance, the top's worst drop on its pin shapes
  plus the worst drop of the partition's own run (``ir/NET.voltage.csv``) is judged against the
  specification's 2.5% per rail.
- The check builds nothing. It fails when the top's DEF or a partition's abstract is not the one that
  the top's run read, when a partition's run was made from another layout than the one on disk, when
  an abstract's supply pins differ from the sources of its partition's run, and on any file or line
  that it can't read. It exits 1 on a missed limit and 2 when it can't run. A run takes about 25 s on
  at most four threads.

``TOP_IR_OPTIONS`` passes the test options ``--scale-partition-current F``, ``--drop-strap LAYER:UM``
and ``--partition-current even``.

The partitions' current
-----------------------

We feed each partition at its pins as its own run draws it, and not evenly over the crossings,
because a partition draws very unevenly. The lane's four VDD pins, from south to north, carry 52.8,
77.5, 4.1 and 2.8 mA of its 137.2 mA: the two southern pins lie over the bank row and its M5 straps.
The collector's 16 pins carry 0.9 to 9.0 mA each. An even spread puts 34 mA on each lane pin.

The own runs hold their pins ideal, so inside a partition no current moves from a sagging pin to
another. To size that error, a scratch model outside the project also took in every partition's own
M5 and M6 straps and fed each partition at its M4 to M5 vias, where its run's current leaves M5:

.. list-table::
   :header-rows: 1

   * - partition current
     - top worst, VDD (mV)
   * - at the pins, from each partition's run (the check)
     - 82.3
   * - with the partitions' M5 and M6 straps too (scratch)
     - 69.6 at a lane pin
   * - spread evenly over the crossings
     - 11.8

So the pin currents overstate the drop by about a fifth, and an even spread understates it about
sevenfold.

Results
-------

The figures come from the check on the layouts that the sign-off runs judged, as each run keeps them:
the top's whole run (DEF sha256 ``8fbbb1b9``), the lane's (``411068d5``) and the collector's
(``a23cdb4e``). The routed top and collector on disk had been rebuilt since, and the check refuses
them against these runs.

.. list-table::
   :header-rows: 1

   * - instance
     - net
     - top at its pins (mV)
     - own run (mV)
     - sum (%)
   * - ``u_lane0``
     - VDD / VSS
     - 60.17 / 55.57
     - 5.28 / 5.27
     - 9.35 / 8.69
   * - ``u_lane1``
     - VDD / VSS
     - 75.39 / 67.27
     - 5.28 / 5.27
     - 11.52 / 10.36
   * - ``u_lane2``
     - VDD / VSS
     - 82.27 / 78.44
     - 5.28 / 5.27
     - 12.51 / 11.96
   * - ``u_lane3``
     - VDD / VSS
     - 79.33 / 80.51
     - 5.28 / 5.27
     - 12.09 / 12.25
   * - ``u_collector``
     - VDD / VSS
     - 17.84 / 18.27
     - 2.64 / 7.15
     - 2.93 / 3.63

The top's worst is 11.75% on VDD and 11.50% on VSS against 1.5%, and every partition misses 2.5%.
The check fails.

::

  top grid of build/top/final.def at 0.7 V, partition current at the pins as each partition's run draws it
  VDD: 174720 nodes, 233213 resistors, 1526 iterations, 667.27 mA drawn
  VDD: worst by layer M1 13.71 mV, M2 13.71 mV, M3 13.74 mV, M4 13.77 mV, M5 13.80 mV, M6 82.27 mV, M7 48.08 mV, M8 12.41 mV, M9 0.00 mV
  VDD: top worst 82.272 mV (11.753 %) on M6 at (134.444, 106.737), limit 1.5 %: FAIL
  VSS: 177595 nodes, 236926 resistors, 1532 iterations, 667.28 mA drawn
  VSS: worst by layer M1 11.89 mV, M2 11.89 mV, M3 11.91 mV, M4 11.93 mV, M5 11.95 mV, M6 80.51 mV, M7 46.99 mV, M8 12.08 mV, M9 0.00 mV
  VSS: top worst 80.509 mV (11.501 %) on M6 at (134.064, 37.233), limit 1.5 %: FAIL
  top_ir: FAIL

The drop builds in three steps, all in the lanes' west halves, where the banks draw. M8 reaches
12 mV. An M7 strap carries up to about 7 mA from a crossing to the M8 straps on either side at
0.74 ohm/um, which adds about 35 mV. The worst point lies on lane 2's second pin from the south
(y = 106.737 um), midway between the M8 straps at 95.16 and 116.76 um, so its M7 path runs 10 and
11.6 um. Along the pin (1.32 ohm/um) the current then runs up to 8.6 um to its crossing, which adds
about 34 mV midway between two M7 straps. The top's own cells alone, with the partitions drawing nothing, read 6.43 mV (0.92%) on M1
at the west strip's east edge.

Grid fix
--------

All the partitions' M6 supply pins lie on one 17.28 um pitch, since the lanes' pitch of 69.12 um
is four of it and the collector starts on the same grid. The top's grid now follows them:

- M8 straps (1.6 um, the VSS strap over each pin pair and the VDD strap 2.6 um north of it) every
  17.28 um, in place of every 21.6 um at no relation to the pins, so a pin's current rises to M8
  next to where it leaves the pin;
- M7 straps every 2.16 um over the partitions, from the partition grid, in place of the cell grid's
  every 17.28 um, so a pin carries its current at most about 1 um to a crossing and each crossing
  takes an eighth of the current; over the strips M7 stays at 17.28 um for the west strip's
  vertical buses;
- M9 straps, the top's supply pins, every 10.8 um in place of 21.6 um.

An M8 spacing of 0.4 um between the two straps of a pair broke the kit's wide-metal spacing along
every strap (21 router violations), so the pair keeps the old spacing of 1.0 um. A first step with
M7 every 4.32 um over the partitions read 1.692% on VDD (11.85 mV on a lane pin, of which 4.6 mV
along the pin and 4.8 mV on M7), so M7 went to 2.16 um.

.. list-table:: The check before and after (top worst, and the worst partition sum)
   :header-rows: 1

   * - top grid
     - VDD top
     - VSS top
     - worst sum (instance, net)
     - sign-off's own reading, VDD / VSS
     - result
   * - M7 17.28 um, M8 and M9 21.6 um
     - 11.753%
     - 11.501%
     - 12.51% (``u_lane2``, VDD)
     - 18.6% / 20.6%
     - FAIL
   * - M7 4.32 um over the partitions, M8 17.28 um over the pins, M9 10.8 um
     - 1.692%
     - 1.065%
     - 2.446% (lanes, VDD)
     - 9.84% / 4.80%
     - FAIL
   * - M7 2.16 um over the partitions (kept)
     - 0.955%
     - 0.788%
     - 1.709% (lanes, VDD)
     - 7.07% / 4.04%
     - PASS

The rows after the fix read the top's run ``signoff run signoff/ewu.toml --only power,ir`` on each
layout, the collector's ``--only power,ir`` run on its present layout and the lane's whole run. The
kept run::

  VDD: worst by layer M1 5.51 mV, M2 5.50 mV, M3 4.76 mV, M4 4.57 mV, M5 4.44 mV, M6 6.69 mV, M7 5.29 mV, M8 2.48 mV, M9 0.00 mV
  VDD: top worst 6.685 mV (0.955 %) on M6 at (133.364, 106.737), limit 1.5 %: pass
  VSS: worst by layer M1 5.52 mV, M2 5.51 mV, M3 4.48 mV, M4 4.28 mV, M5 4.16 mV, M6 4.36 mV, M7 2.82 mV, M8 2.71 mV, M9 0.00 mV
  VSS: top worst 5.516 mV (0.788 %) on M1 at (30.321, 188.460), limit 1.5 %: pass
  u_lane0      VDD        536    6.685    5.277   1.709 2.5 % pass
  u_collector  VDD        912    2.649    3.217   0.838 2.5 % pass
  top_ir: PASS

The sign-off analysis still draws each partition's current at one point, so it reads 7.07% and stays
the ``tool:`` row, with this check standing in.

The command's analysis, tried again
-----------------------------------

The sign-off command's notes on static drop were reissued after the runs above, so its analysis was
run again on the same top (``signoff run signoff/ewu.toml --only ir``, signoff 1.6d, layouts of
commit ``521b2e4``, 544 s). It gave the same figures at the same point, so the rows ``ewu:ir`` and
``ewu_eco:ir`` stay as ``tool:`` rows:

::

  OPEN  ir           0 of 2 items passed, 544 s
          fail drop/VDD: 7.0686 % (at most 1.5), 49.5 mV at u_lane0 (178.416, 253.617)
          fail drop/VSS: 4.0391 % (at most 1.5), 28.3 mV at u_lane0 (178.416, 253.233)
          note: static, with ideal supplies: VDD over its 42 pin shapes on M9; VSS over its 43 pin shapes on M9

Tried once more on a replaced machine (2026-12-24, same layouts, ``--out build/x_top_ir2``, 311 s),
with the lanes' and the collector's runs in place, it read the same 7.0686% (VDD) and 4.0391%
(VSS) at ``u_lane0``. A try before the lane's run existed on that machine passed at 1.2534%, because
the command's script gave each lane 0 W and drew only the collector's current; a missing partition
run is read as no current, with no note (``runs/release.rst``, On a replaced machine).

Tried again on release 1.4's top (2026-12-25, another replaced machine, layouts rebuilt byte for
byte, 1,216 s), with none of the partitions' runs in place, it passed at 0.708% (VDD) and 0.416%
(VSS) on top cells in the west strip and noted that nothing failed under the pending row. Its power
table gives ``u_lane0`` to ``u_lane3`` and ``u_collector`` 0 W, so this pass leaves out every
partition's current and does not count. The whole run of release 1.4, with the partitions' runs in
place, read 6.00%. The rows stay.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - partitions' current doubled (``--scale-partition-current 2``)
     - top 164.54 mV (23.51%) VDD and 161.02 mV VSS, ``u_lane2`` VDD 24.26%, exit 1
   * - M8 strap at y = 116.76 um removed (``--drop-strap M8:116.76``)
     - VDD 103.89 mV (14.84%) and ``u_lane2`` VDD 15.60%, exit 1 (VSS unchanged)
   * - lane's ``VDD.current.csv`` cut short
     - ``row not parsed`` at line 245,309, exit 2
   * - the routed top on disk, rebuilt after the top's run
     - ``build/top/final.def is not the build/top/final.def that build/signoff/ewu/report.json was made from``, exit 2
   * - partitions' current at a tenth (``--scale-partition-current 0.1``)
     - top 8.23 mV (1.175%), worst sum 1.93% (``u_lane2`` VDD), PASS, exit 0

The doubled current doubles every drop that the partitions cause, and the last row shows that a grid
within its limits passes.

What the check leaves out
-------------------------

- Current moving between a partition's pins inside the partition, which the scratch model above puts
  at about a fifth of the top's worst. The own runs' worst drops are taken with ideal pins.
- The drop along the M9 pins, which are ideal over their whole length as in the sign-off run, and
  anything between them and the package.
- Current density and electromigration, and dynamic drop.
- Each top cell draws at one rail node at its centre. Shapes of one layer that touch are joined at
  one point (the present grid has none), and a rotated or mirrored partition is refused.
