Release 1.2 runs
================

Release 1.2 places hold cells for a measured need. Its candidate is commit ``e9e2074``, the last
commit that changes a file that the build reads. Over release 1.1 it changes the layout flow alone
(record ``hold_recovery``):

* Hold is repaired once, on the extracted routed database, with every net extracted exactly, and
  only at the ends that miss a 6 ps margin. The repairs after the tree and after global route ask
  for setup alone.
* The partitions stitch their scan chains after the tree, by clock leaf and location, so that most
  links launch and capture on one leaf. The top keeps its chains stitched by location at placement.
* The lane keeps 10 ps of setup in hand in its repairs.
* Constraints for the flow and for the routed repair alone keep the port budget windows and flat
  timing open on the new layouts, and the top's repair no longer buffers nets into or over the
  partitions against crosstalk.

No RTL, test or bench changed, and the outline and floor plans are those of release 1.1.

Clean checkout of ``e9e2074``
-----------------------------

A fresh clone of ``e9e2074``, with the locked limits beside it and an empty build folder, ran
``make signoff`` in 2 h 12 min, with CI's run of the same commit beside it for its first 15 minutes.
The summary (``build/release/summary.txt``):

::

  PASS layouts (347 s)
  PASS signoff-lane (1420 s)
      SIGNOFF PASS ewu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS signoff-collector (788 s)
      SIGNOFF PASS ewu_collector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS signoff-top (2063 s)
      SIGNOFF OPEN ewu (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
  PASS gds-unchanged (0 s)
  PASS check-top-ir (21 s)
  PASS eco-layouts (106 s)
  PASS signoff-lane-eco (1171 s)
      SIGNOFF PASS ewu_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS signoff-top-eco (1808 s)
      SIGNOFF OPEN ewu_eco (not signed off): 27 passed; open: frozen, ir, goals; not applicable: antenna, rebuilt, faults, record
  PASS eco-gds-unchanged (0 s)
  PASS check-eco-top-frozen (0 s)
  PASS check-late-case (2 s)
  PASS check-abstract (6 s)
  PASS flat-timing-eco (30 s)
  PASS check-budgets-eco-frozen (70 s)
  PASS check-scan (10 s)
  PASS check-reset (5 s)
  PASS flat-timing (26 s)
  PASS check-budgets (49 s)
  PASS check-abstract-trial (5 s)
  PASS check-latency (1 s)
  PASS check-floorplan (4 s)
  PASS check-slvt (3 s)

Against the release's acceptance:

.. list-table::
   :header-rows: 1

   * - acceptance
     - result
   * - SIGNOFF PASS at ``ewu_lane``, ``ewu_collector`` and ``ewu_lane_eco``
     - met: 28, 28 and 29 checks passed; the partitions' runs read the budget constraints
   * - ``ewu`` and ``ewu_eco`` open only on their existing ``tool:`` rows, each still true
     - met: ``ewu`` on ``ewu:ir``; ``ewu_eco`` on ``ewu_eco:ir``, ``ewu_eco:frozen`` and the five goals that the frozen table measures; each tried again and still true (below)
   * - PASS on every project step, and the lock check at every level
     - met: 22 steps passed; the lock check passed in every whole run
   * - hold cells at each level at most half of release 1.1's
     - met at the lane (1,627 cells, 24.4% of 6,672) and the collector (2,098, 24.1% of 8,691); not met at the top (6,629, 80.5% of 8,237), where the
       west ingress class keeps most of its cells after four attempts (record ``hold_recovery``)
   * - no level's setup slack below release 1.1's
     - met: lane +32.2 ps (+7.1), collector +37.5 ps (+27.2), top +80.3 ps (+59.2), ECO lane +32.2 ps
       (+5.9), at SS in the whole runs
   * - hold met at FF and SS in both modes, at every level, in flat timing and under the budgets
     - met: the least is the lane's +1.6 ps at FF; flat FF hold +3.12 ps in both modes; the budget
       checks pass at both levels in both builds
   * - global-route overflow does not grow
     - met: lane 85 tracks (111), collector 1 (1), top 1 (1)
   * - budgets, ECO lane, hand-off views and integration notes rebuilt
     - met: ``make budgets`` at ``e9e2074``, the ECO lane by its stage on the new frozen lane,
       ``check-abstract`` and ``check-late-case`` in the run, ``make handoff`` of both builds on the
       same layouts, and the integration notes' tables from that
   * - CI green within its time
     - met: CI of ``e9e2074`` in a fresh clone with an empty HOME, 42 passed, 3 failed (the three
       overflows that ``signoff/pending`` lists), in 15 minutes beside the release run

Before and after
----------------

Release 1.1's figures are from its clean run of ``efaaa56`` (``runs/release_1_1.rst``), release
1.2's from this run's ``report.json`` of each level. Hold cells are counted by ``make hold-census``
on the sign-off's extraction (``runs/hold_census_1_1.txt``, ``runs/hold_census_1_2.txt``).
Insertion delays are the hand-off sessions' means at SS and the timing views' earliest and latest
sinks (``doc/integration.rst``, Insertion delays).

.. list-table::
   :header-rows: 1

   * - figure
     - lane 1.1
     - lane 1.2
     - collector 1.1
     - collector 1.2
     - top 1.1
     - top 1.2
   * - hold cells
     - 6,672
     - 1,627 cells, 24.4% of 6,672N
     - 8,691
     - 2,098, 24.1% of 8,691N
     - 8,237
     - 6,629, 80.5% of 8,237N
   * - placed cells
     - 53,840
     - 49,562
     - 46,357
     - 39,818
     - 27,920
     - 18,706
   * - cell area (um2)
     - 7,745
     - 7,442
     - 7,648
     - 7,253
     - 3,385
     - 2,582
   * - utilization
     - 63.39%
     - 61.58%
     - 61.85%
     - 60.64%
     - 79.51%
     - 78.94%
   * - power (mW, workload)
     - 96.04
     - 96.08
     - 71.20
     - 71.24
     - 466.93 (block)
     - 465.16 (block)
   * - setup slack at SS (ps)
     - +7.1
     - +32.2
     - +27.2
     - +37.5
     - +59.2
     - +80.3
   * - hold slack at FF (ps)
     - +2.5
     - +1.6
     - +3.3
     - +2.4
     - +7.7
     - +5.0
   * - global-route overflow (tracks)
     - 111
     - 85
     - 1
     - 1
     - 1
     - 1
   * - insertion delay, SS mean (ps)
     - 279.9
     - 289.6
     - 232.3
     - 227.8
     - 504.3
     - 523.0
   * - view's earliest / latest sink at SS (ps)
     - 218.6 / 296.1
     - 223.8 / 319.7
     - 165.6 / 245.9
     - 162.0 / 242.2
     - 409.6 / 565.4
     - 431.7 / 561.7

Power hardly moves, because the banks and SRAMs (88 mW of the lane's 96 mW) are the
specification's estimates and the hold cells sit on paths of low activity. The lane spent part of
its freed area on its 10 ps setup margin: its setup slack rose from +7.1 to +32.2 ps with 4% less
cell area. The hold slack at FF is smaller than in release 1.1 at every level, since the routed
repair no longer pads ends that meet its margin; the lane's least is +1.6 ps at sign-off against
its 6 ps margin on the flow's extraction, which the spread between the two extractions takes.

The census of release 1.2 on the sign-off's extraction (``runs/hold_census_1_2.txt``), largest
classes:

.. list-table::
   :header-rows: 1

   * - level
     - endpoint from startpoint
     - cells
     - needed at FF
   * - lane (1,627)
     - D from an input port (write bus)
     - 1,330
     - 1,329
   * -
     - scan input SI from a register
     - 231
     - 126
   * - collector (2,098)
     - D from an input port (half-beats)
     - 963
     - 495
   * -
     - bank input from a register
     - 859
     - 799
   * -
     - scan input SI from a register
     - 274
     - 116
   * - top (6,629)
     - D from an input port (west ingress)
     - 5,197
     - 5,192
   * -
     - east output from the collector
     - 973
     - 786

Against release 1.1 the scan input class fell from 3,407 to 231 cells in the lane and from 5,890 to
274 in the collector, and the lane's write bus from 2,672 to 1,330. The collector's bank inputs
(859, most placed by the setup repair at global route) and the top's west ingress are the largest
classes left.

The ``tool:`` rows were tried again in this run. The command's top static drop still reads 7.0711%
(VDD) and 4.0406% (VSS) at ``u_lane0``, and it still refuses the ECO top's frozen table (``frozen.start is the final layout itself``), so every ``tool:`` row stands. The own check ``make check-top-ir`` read
0.955% (VDD) and 0.738% (VSS) at the top against 1.5%, and 1.709% for the worst sum with a
partition against 2.5%.

The five GDS that the clean checkout built (SHA-256): lane ``eb674f7e``, collector ``2fd77ee1``,
top ``0b9524db``, ECO lane ``46ba9bfc`` and ECO top ``cc76a410``; the partitions' and the top's DEF
equal those of trial S15 in the build folder byte for byte. The ``runs/signoff.csv`` that the run's
``--record`` runs wrote is committed with this record. The hand-off views of both builds, from which
the integration notes' budget, insertion delay and slack tables come, were written by ``make
handoff`` in the build folder on the same layouts.

Not run for this release: the release runs with ``--release``, further DRC draws with other seeds,
and a whole sign-off run of any trial but S15.

Commits after the candidate
---------------------------

Release 1.2 is commit ``ee68253``. The commits after ``e9e2074`` change only ``README.md``, ``doc/``
and ``runs/``: ``ee68253`` (this record and the release's documents) and the commit that names
``ee68253`` in the README and adds these lines. ``git diff --stat e9e2074 ee68253``:

::

    README.md                |  99 ++++++++----------
    doc/flow.rst             |  20 +++-
    doc/integration.rst      | 266 +++++++++++++++++++++++------------------------
    runs/README.rst          |  36 ++++++-
    runs/hold_census_1_2.txt |  28 +++++
    runs/hold_recovery.rst   | 207 +++++++++++++++++++++++++++++++++---
    runs/release_1_2.rst     | 249 ++++++++++++++++++++++++++++++++++++++++++++
    runs/signoff.csv         |  54 +++++-----
    runs/top_routed.png      | Bin 806963 -> 805451 bytes
    9 files changed, 718 insertions(+), 241 deletions(-)
