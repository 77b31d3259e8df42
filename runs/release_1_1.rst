Release 1.1 runs
================

Release 1.1 closes the port budgets at both levels and gives the top an abstract that a tile grid
can cross. Its candidate is commit ``efaaa56``, the last commit that changes a file that the build
reads. Over release 1.0 it changes the top's repair (record ``port_budgets``), makes the port
budgets the partitions' sign-off constraints, adds ``check-budgets`` and the abstract trial to CI
and ``make signoff``, and writes the top's hand-off abstract anew (record ``top_abstract``). The
partitions' layouts and the ECO lane's are those of release 1.0. No RTL, test or bench changed.

Clean checkout of ``efaaa56``
-----------------------------

A fresh clone of ``efaaa56``, with the locked limits beside it and an empty build folder, ran
``make signoff`` in 1 h 48 min, with CI's run of the same commit beside it for its first 9 minutes.
The summary (``build/release/summary.txt``):

::

  PASS layouts (260 s)
  PASS signoff-lane (921 s)
      SIGNOFF PASS ewu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS signoff-collector (643 s)
      SIGNOFF PASS ewu_collector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS signoff-top (1728 s)
      SIGNOFF OPEN ewu (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
  PASS gds-unchanged (0 s)
  PASS check-top-ir (17 s)
  PASS eco-layouts (85 s)
  PASS signoff-lane-eco (768 s)
      SIGNOFF PASS ewu_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS signoff-top-eco (1880 s)
      SIGNOFF OPEN ewu_eco (not signed off): 27 passed; open: frozen, ir, goals; not applicable: antenna, rebuilt, faults, record
  PASS eco-gds-unchanged (0 s)
  PASS check-eco-top-frozen (0 s)
  PASS check-late-case (3 s)
  PASS check-abstract (4 s)
  PASS flat-timing-eco (28 s)
  PASS check-budgets-eco-frozen (56 s)
  PASS check-scan (13 s)
  PASS check-reset (5 s)
  PASS flat-timing (25 s)
  PASS check-budgets (60 s)
  PASS check-abstract-trial (6 s)
  PASS check-latency (2 s)
  PASS check-floorplan (4 s)
  PASS check-slvt (3 s)

Against the release's acceptance:

.. list-table::
   :header-rows: 1

   * - acceptance
     - result
   * - SIGNOFF PASS at ``ewu_lane``, ``ewu_collector`` and ``ewu_lane_eco``
     - met: 28, 28 and 29 checks passed; the partitions' runs read the budget constraints
   * - ``ewu`` and ``ewu_eco`` open only on their existing ``tool:`` rows
     - met: ``ewu`` on ``ewu:ir``; ``ewu_eco`` on ``ewu_eco:ir``, ``ewu_eco:frozen`` and the five goals
       that the frozen table measures
   * - PASS on every project step, ``check-budgets`` and ``check-budgets-eco-frozen`` among them
     - met: 22 steps passed
   * - the router trial of the top abstract passes
     - met: ``check-abstract-trial`` in the same run
   * - CI stays green within its time
     - met: CI of ``efaaa56`` in a fresh clone with an empty HOME, 42 passed, 3 failed (the three
       overflows that ``signoff/pending`` lists), in about 8.5 minutes beside the release run
   * - no level below zero setup or hold slack
     - met: the least is the ECO lane's +5.9 ps setup and the lanes' +2.5 ps hold
   * - no new pending row but ``budgets`` while it is open
     - met: ``budgets`` was listed at ``f9631a8`` and removed at ``b62fc6f`` once the check passed;
       ``overflow-top`` now reads 1 track

The ``tool:`` rows were tried again in this run. The command's top static drop still reads 7.0686%
(VDD) and 4.0391% (VSS) at ``u_lane0`` on both tops, and it still refuses the ECO top's frozen table
(``frozen.start is the final layout itself``), so every ``tool:`` row stands:

::

  OPEN  ir           0 of 2 items passed, 691 s
          fail drop/VDD: 7.0686 % (at most 1.5), 49.5 mV at u_lane0 (178.416, 253.617)
          fail drop/VSS: 4.0391 % (at most 1.5), 28.3 mV at u_lane0 (178.416, 253.233)
  OPEN  frozen       0 of 1 items passed, 18 s
          error run: frozen.start is the final layout itself

The own check ``make check-top-ir`` read 0.955% (VDD) and 0.755% (VSS) at the top against 1.5%,
and 1.709% for the worst sum with a partition against 2.5%.

Figures of the whole runs (``report.json`` of each):

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - collector
     - top
     - ECO lane
     - ECO top
   * - setup slack (ps)
     - +7.1
     - +27.2
     - +59.2
     - +5.9
     - +59.2
   * - hold slack (ps)
     - +2.5
     - +3.3
     - +7.7
     - +2.5
     - +7.7
   * - power (mW)
     - 96.04
     - 71.20
     - 466.93 (whole block)
     - 96.04
     - 466.93
   * - utilization
     - 63.39%
     - 61.85%
     - 79.51%
     - 63.40%
     - 79.51%
   * - placed cells
     - 53,840
     - 46,357
     - 27,920
     - 53,860
     - 27,920
   * - DRC violations
     - 0
     - 0
     - 0
     - 0
     - 0

The collector's setup slack fell from +75.1 ps at release 1.0 to +27.2 ps, since its east beats'
budget of 680 ps is 109 ps tighter than the 571 ps that it was built to. The top's rose from +37.2
ps to +59.2 ps with its 50 ps of setup in hand. Flat timing gave func SS +33.07 ps (+16.86 at
release 1.0), FF hold +3.27 ps and shift SS +375.50 ps. The top's SLVT share is 11.0% of its 27,920
cells (7.9% of 31,417 before).

The five GDS that the clean checkout built equal the build folder's byte for byte (SHA-256): lane
``f798e6c8``, collector ``2805a354`` and ECO lane ``8b91befa`` as at release 1.0, top ``59744d70``
and ECO top ``44fa9ee3`` new. The ``runs/signoff.csv`` that the run's ``--record`` runs wrote is
committed with this record; it differs from release 1.0's in eleven rows, the top's and ECO top's
setup, hold, power, cell area and wire length and the collector's setup slack.

The hand-off views of both builds, from which the integration notes' budget, insertion delay and
slack tables come, were written by ``make handoff`` in the build folder on the same layouts.

Not run for this release: the release runs with ``--release`` (release 1.0 made them at every
level) and further DRC draws with other seeds.

Commits after the candidate
---------------------------

Release 1.1 is commit ``3ad5b79``. The commits after ``efaaa56`` change only ``README.md``,
``doc/`` and ``runs/``: ``c6aa725`` (the integration notes and record ``port_budgets`` on the flat
timing in ``check-budgets``), ``3ad5b79`` (this record and the release's documents) and the commit
that names ``3ad5b79`` in the README and adds these lines. ``git diff --stat efaaa56 3ad5b79``:

::

   README.md             |  97 ++++++++++++++++--------------
   doc/integration.rst   |  68 +++++++++++----------
   runs/port_budgets.rst |   9 ++-
   runs/release_1_1.rst  | 159 ++++++++++++++++++++++++++++++++++++++++++++++++++
   runs/signoff.csv      |  22 +++----
   runs/signoff_runs.rst |   3 +
   runs/top_routed.png   | Bin 809272 -> 806963 bytes
   7 files changed, 269 insertions(+), 89 deletions(-)
