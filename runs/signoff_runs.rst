Sign-off runs
=============

Whole runs of the sign-off command (``signoff run signoff/NAME.toml --record``) on the routed
layouts, one level at a time, in both modes at the slow, typical and fast corners. The layouts of
the lane and the collector are those of commit ``7c85ee1``; rebuilt from ``6a25818`` they are
byte for byte the same (DEF checksums compared).

Lane
----

``SIGNOFF PASS ewu_lane: 27 passed``. Every check passed: equivalence with the RTL and the
synthesized netlist, crossings, the bench on RTL and on the final netlist, coverage and mutants,
setup and hold in both modes at every corner, clocks, electrical limits, routing, DRC, LVS, power
and static drop.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / shift SS
     - +7.1 ps / +3,626 ps
   * - hold slack, func FF / shift FF
     - +2.5 ps / +2.5 ps
   * - clock latency, skew, slew
     - 285 ps, 55 ps, 51.6 ps
   * - register skew on port paths
     - 18 ps
   * - power (workload)
     - 96.0 mW
   * - static drop
     - 0.754% (5.3 mV)
   * - utilization
     - 63.39%
   * - router violations
     - 0

::

  PASS  slack        36 of 36 items passed, 431 s
  PASS  ir           2 of 2 items passed, 857 s
          note: static, with ideal supplies: VDD over its 4 pin shapes on M6; VSS over its 4 pin shapes on M6
  PASS  clocks       10 of 10 items passed, 1456 s
  PASS  constrained  19 of 19 items passed, 1456 s
  SIGNOFF PASS ewu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The first whole run, on the layouts of ``47165c0``, failed structure (the lane's unread
``test_mode``), equivalence and the RTL check (scan not yet declared as inserted), the gate-level
bench (it checked ``scan_out`` against the RTL's constant 0) and static drop (1.74% at every bank:
two M5 straps of the cell grid fed each bank). Each was mended at its cause (commits ``bb9840f``,
``4f8a250``, ``cbf254b``); the parasitics check then failed on the scan outputs' new nets, whose
bracketed names read as bus bits (``7c85ee1``).

Collector
---------

``SIGNOFF OPEN ewu_collector: 27 passed; open: ir`` (run at ``cbfcd43``, the same layout). The first
whole run failed structure as well, on the collector's unread ``test_mode``, now allowed with its
reason (``25411f0``). Every check but static drop passes, the record check against
``runs/signoff.csv`` among them, and static drop misses by 0.02 points:

::

  FAIL  ir           1 of 2 items passed, 633 s
          fail drop/VSS: 1.0216 % (at most 1), 7.15 mV at output1565 (124.983, 68.58)
          note: static, with ideal supplies: VDD over its 16 pin shapes on M6; VSS over its 16 pin shapes on M6

The worst drop lies at the east edge in the rows between bands 2 and 3, where the east port
buffers and the beats' logic switch together. With M6 straps every 8.64 um instead of 17.28 the
drop rose to 1.11% at the same buffer (and the global route to 43 tracks), so the strap pitch is not
its cause, and the straps went back. The miss stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / shift SS
     - +24.9 ps / +3,644 ps
   * - hold slack, func FF / shift FF
     - +5.0 ps / +5.0 ps
   * - clock latency, skew, slew
     - 231 ps, 61 ps, 26.7 ps
   * - register skew on port paths
     - 44 ps
   * - power (workload)
     - 71.2 mW
   * - static drop
     - 1.022% (7.15 mV), VSS
   * - utilization
     - 61.88%
   * - router violations
     - 0

Top
---

``SIGNOFF FAIL ewu (not signed off): 27 passed; failed: levels; open: ir`` (layout of ``6a25818``,
run from ``cbfcd43``). Setup slack +31.8 ps, hold +7.8 ps, 22,815 timed endpoints in both modes at
every corner; clocks, constrained, sdc, exceptions (13, with their reasons), crossings (with the
entries of ``0cb7ae2``), electrical, routing, DRC, LVS, power (82.9 mW for the top's own cells),
mutants, the bench and the operand-rate goal (3.312) pass.

::

  PASS  drc          3 of 3 items passed, 2443 s
          note: the deck ran on 292 of the die's 1457 windows; --seed draws others
  FAIL  levels       0 of 2 items passed, 0 s
          fail ewu_lane: no run of its own has judged this GDS; see 'signoff help levels'
          fail ewu_collector: build/signoff/ewu_collector/report.json says OPEN [open: listed at the block's level]
  SIGNOFF FAIL ewu (not signed off): 27 passed; failed: levels; open: ir

The levels check fails because the lane's GDS was merged again after the lane's whole run, from the
same DEF; the lane's run was not repeated on it. The collector's own run is OPEN on its static drop.
Both stand in ``signoff/pending``.

An earlier whole run, on a top that synthesis had built against old partition views (its stamp did
not name the views until ``6a25818``), passed slack (42 items), clocks, constrained, sdc,
exceptions, electrical, power, grid, macros, routing, LVS, mutants and the bench, and failed two
checks: crossings, whose entries ``0cb7ae2`` now gives, and static drop. Its DRC was stopped with the
run.

Static drop at the top reads far above anything the grid can cause. In the whole run the lanes
counted at no power (their own run is matched by their GDS, which every merge writes anew), and the
drop read 6.76% at the collector's centre; with each lane at the 96.04 mW of its own run
(``[power]`` in ``signoff/ewu.toml``), ``--only power,ir`` reads:

::

  OPEN  ir           0 of 2 items passed, 482 s
          fail drop/VDD: 18.551 % (at most 1.5), 130 mV at u_lane2 (178.416, 115.377)
          fail drop/VSS: 20.583 % (at most 1.5), 144 mV at u_lane2 (178.416, 114.993)
          note: static, with ideal supplies: VDD over its 21 pin shapes on M9; VSS over its 22 pin shapes on M9

The currents that the analysis writes (``ir/VDD.current.csv``) show each partition's whole current
(96 mW a lane) entering each of its M6 supply pins at the one point above the partition's centre:
about 40 mA flows through single M6 segments 0.78 um long at x = 178.4 um in every lane, and on
through the one M7 strap nearest that point. A lane's current is drawn along its whole width, where
17 M7 straps cross each of its four M6 supply pins, so this is the analysis's model of a hardened
block and not the grid. The row ``ewu:ir`` in ``signoff/pending`` starts with ``tool:``. The
partitions' own runs, fed over their M6 pins, read 0.754% (lane) and 1.022% (collector). No own
check of the top grid with each partition's current spread along its pins has been written yet.

What was not run
----------------

- The release bars (``--release``).
- An own static-drop check of the top with the partitions' currents spread along their pins.
