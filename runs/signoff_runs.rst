Sign-off runs
=============

Whole runs of the sign-off command (``signoff run signoff/NAME.toml --record``) on the routed
layouts, in both modes at the slow, typical and fast corners. The closure runs below were made in the
order of ``make signoff``: the lane, the collector and the ECO lane first, then the top and the ECO
top, each on the GDS files that the partitions' runs had read (their checksums were compared before
the first run and after the last).

The runs of release 1.1, with the partitions signed off against their port budgets and the top's
new repair, are in the record Release 1.1 runs. The runs below are those of release 1.0.

Closure runs
------------

The layouts are those of commit ``521b2e4``: the lane as frozen (unchanged since ``7c85ee1``,
its GDS now written with zeroed dates), the collector with the half-row grid halo and the band input
strips (record ``collector_closure``), the top with its new supply grid (record ``top_ir``), and
the ECO lane and ECO top of the late change (record ``lane_eco``).

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - collector
     - top
     - ECO lane
     - ECO top
   * - verdict
     - PASS, 28 passed
     - PASS, 28 passed
     - OPEN on ir only, 28 passed
     - PASS, 29 passed
     - FAIL on frozen and goals (refused, now ``tool:`` rows), open on ir, 27 passed
   * - setup slack, func SS / shift SS (ps)
     - +7.1 / +3,626
     - +75.1 / +3,694
     - +37.2 / +376.9
     - +5.9 / +3,625
     - +37.2 / +376.9
   * - hold slack, func FF (ps)
     - +2.5
     - +3.3
     - +8.0
     - +2.5
     - +8.0
   * - clock latency / skew / port skew (ps)
     - 285 / 55 / 18
     - 232 / 61 / 43
     - 502 / 32 / 19
     - 285 / 55 / 18
     - 502 / 32 / 19
   * - power, workload (mW)
     - 96.04
     - 71.20
     - 467.1 (the partitions by their own runs)
     - 96.04
     - 467.1 (the partitions by their own runs)
   * - static drop, worst rail
     - 0.754%
     - 0.460%
     - open (``tool:`` row), own check 0.955% VDD, 0.788% VSS (PASS)
     - 0.754%
     - open (``tool:`` row), as the top
   * - placed cells (no fill or tap) / synthesized
     - 53,840 / 44,057
     - 46,357 / 34,503
     - 31,417 / 8,809 (all levels 219,508 logic cells)
     - 53,860 / 43,971
     - 31,417 / 8,809 (all levels 219,164 logic cells)
   * - utilization
     - 63.39%
     - 61.85%
     - 79.68%
     - 63.40%
     - 79.68%
   * - DRC windows / violations
     - 42 of 210 / 0
     - 71 of 351 / 0
     - 292 of 1,457 / 0
     - 42 of 210 / 0
     - 292 of 1,457 / 0
   * - mutants, all / control
     - 100% / 100%
     - 100% / 95%
     - 96.7% / 95%
     - 100% / 95%
     - 96.7% / 95%

Each figure is from the run's ``report.json`` and the lines it printed; the lane and the ECO lane
are the same layout but for the 25 cells of the change. The collector's control survivor is number
106, which the design review argues equivalent (record ``mutants``). The ECO lane's control survivor
is number 98 (``ewu_merge.sv`` line 81, ``!u_retired`` stuck at 1), a mutation of the merge, which
the late change does not touch: the frozen lane's run drew the same mutation under the same number
and proved it equivalent, and the ECO run lists it as survived with no proof. It stands as a listed
miss of the ECO run. The top's survivors are number 12 (all draw) and number 99 (control), both argued equivalent in the
design review. The top's first closure run (started with the layouts above) gave ``SIGNOFF FAIL``, 27
passed: its levels check found both partitions' runs PASS on the same GDS, and failed only because
the row ``ewu:levels`` still stood in ``signoff/pending``, which the command reads when a run starts.
The row was removed and the top run again; the second run is the one in the table. Its slack is
timed by the partitions' Liberty views, and flat timing on the same layouts met setup and hold in
both modes at SS and FF (func SS +16.9 ps, FF hold +3.3 ps, ``make flat-timing``), as it did on the
ECO block (``make flat-timing-eco``, the same figures to 0.01 ps). The own static drop check
(``make check-top-ir``) read these runs: top 0.955% (VDD) and 0.788% (VSS) against 1.5%, worst
partition sum 1.709% (lanes, VDD) against 2.5%.

The ECO top's column is from the whole run of the clean checkout's ``make signoff`` of ``dec8881``
(record ``release``), on the same layouts. Its command refused the frozen table, since the ECO
top's DEF equals the frozen top's byte for byte, and so measured none of the five cell and net
goals; both now stand as ``tool:`` rows, with ``make check-eco-top-frozen`` in their place. With
those rows, the clean checkout's ``make signoff`` of the release candidate ``828c75f`` ended the
ECO top as ``SIGNOFF OPEN ewu_eco (not signed off): 27 passed; open: frozen, ir, goals``, every
other figure the same, and every other level as in the table (record ``release``). Earlier
whole runs of the ECO top were stopped or ended by the machine's memory, with no verdict.

::

  ewu_lane       SIGNOFF PASS ewu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  ewu_collector  SIGNOFF PASS ewu_collector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  ewu_lane_eco   SIGNOFF PASS ewu_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  ewu            PASS  levels       2 of 2 items passed, 0 s
  ewu            OPEN  ir           0 of 2 items passed, 1212 s
  ewu                    fail drop/VDD: 7.0686 % (at most 1.5), 49.5 mV at u_lane0 (178.416, 253.617) [open: tool: ...]
  ewu            PASS  drc          3 of 3 items passed, 3533 s
  ewu            SIGNOFF OPEN ewu (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

First full pass
---------------

The first full pass judged the layouts of commit ``7c85ee1`` (partitions) and ``6a25818`` (top).

Lane, first full pass
~~~~~~~~~~~~~~~~~~~~~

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

Collector, first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Top, first full pass
~~~~~~~~~~~~~~~~~~~~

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

Not run in the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The release bars (``--release``).
- An own static-drop check of the top with the partitions' currents spread along their pins.
