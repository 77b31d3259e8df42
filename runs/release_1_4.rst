Release 1.4 runs
================

Release 1.4 takes the lane's and the collector's widths from their utilization targets inside the
die fixed at RTL freeze, and puts both builds through the release bars in whole runs. Its candidate
is commit ``b4dfac3``, the last commit that changes a file that the build reads. Over release 1.3 it
changes:

* The outline (record ``floorplan_1_4``): lane 287.712 um, collector 124.848 um, each derived from
  its target and release 1.3's measured areas on the globally routed and the final layout; the top
  takes the die as fixed, keeps the origins on the partition grid and gives the freed 8.64 um to the
  west strip (lanes at x = 39.744 um, collector at x = 331.776 um). The locked limits of both
  partitions were copied again; ``utilization-lane`` and ``utilization-collector`` left
  ``signoff/pending``.
* The bank clock taps widen their reach where no tree net within 40 um comes within 30 ps of the
  target arrival; on the narrower collector two east banks had been clocked 80 ps late.
* The routed repair keeps 8 ps of hold margin (6 before), and the top's core output pads were
  measured again on the new layouts (``flow/port_offsets.tcl`` against flat timing's
  ``ports.rpt``): 10 ps at the east outputs, 30 ps at the west readies (22 and 36 before).
* The chain stitch removes the cells that it leaves driving nothing, and ``make check-loads`` and
  ``make check-loads-eco`` fail on any such cell in a final netlist (release 1.3's lane netlist fails
  with ``rebuffer4865`` and ``u_merge._05258_``).
* The port budgets were written again by ``make budgets`` on the new layouts, and the ECO lane's
  goals were derived again from the rebuilt frozen lane (24 cells added, 4 removed, 53 nets
  rerouted).
* ``make release-runs`` runs the release bars at every level of both builds, partitions first, into
  the sign-off's own folders, where the tops' configurations name their partitions' reports.
* The hold census counts a cell as a hold cell by its kit name or the repair's ``hold<N>`` name, no
  longer the lane's register ``hold_q``.

No RTL, test or bench changed.

Clean checkout of ``b4dfac3``
-----------------------------

A fresh clone of ``b4dfac3``, with the locked limits beside it and an empty build folder, ran
``make signoff`` from 05:21 to 08:32, in 3 h 11 min. Beside it, in other folders and each with a
raised out-of-memory score, ran CI, a second layout build for the hand-off notes, the release runs
and DRC draws; the killer ended four top-level DRC draws (two starts of each top, each started a third time after this run and passed) and no step of this run. The summary
(``build/release/summary.txt``):

::

  PASS layouts (497 s)
  PASS signoff-lane (1359 s)
      SIGNOFF PASS ewu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS signoff-collector (925 s)
      SIGNOFF PASS ewu_collector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS signoff-top (3538 s)
      SIGNOFF OPEN ewu (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
  PASS gds-unchanged (0 s)
  PASS check-top-ir (29 s)
  PASS eco-layouts (147 s)
  PASS signoff-lane-eco (1349 s)
      SIGNOFF PASS ewu_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS signoff-top-eco (3265 s)
      SIGNOFF OPEN ewu_eco (not signed off): 27 passed; open: frozen, ir, goals; not applicable: antenna, rebuilt, faults, record
  PASS eco-gds-unchanged (1 s)
  PASS check-eco-top-frozen (0 s)
  PASS check-late-case (4 s)
  PASS check-loads-eco (4 s)
  PASS check-abstract (8 s)
  PASS flat-timing-eco (43 s)
  PASS check-budgets-eco-frozen (93 s)
  PASS check-scan (16 s)
  PASS check-reset (5 s)
  PASS flat-timing (39 s)
  PASS check-budgets (99 s)
  PASS check-abstract-trial (9 s)
  PASS check-latency (2 s)
  PASS check-floorplan (7 s)
  PASS check-outline (8 s)
  PASS check-slvt (4 s)
  PASS check-loads (7 s)

The layouts of this checkout equal those of the build folder in which the floor plan was made: the
final DEF, netlist and SPEF of every level (the SPEF but for its date line) and the five GDS (lane
``7ffc2516``, collector ``5c1a80d5``, top ``5db3a698``, ECO lane ``809de2a2``, ECO top
``37735935``). The open rows are the ``tool:`` rows of ``signoff/pending``: the command's static
drop at the tops reads 6.00% (VDD) and 3.57% (VSS) at ``u_lane0`` (183.6, 253.6) um, the point above
the lane's centre where it draws the lane's whole current, and ``make check-top-ir``, with each
partition's current at its pins, reads 0.978% and 0.638% against 1.5% (worst sum with a partition
1.732% against 2.5%).

Against the release's acceptance:

.. list-table::
   :header-rows: 1

   * - acceptance
     - result
   * - ``check-outline`` and ``check-floorplan`` pass at every level, the lane and the collector
       within their bands on the final layouts; the die goals pass at every level of both builds;
       ``signoff lock`` passes
     - met: lane 62.45% / 63.28%, collector 61.65% / 61.82% (globally routed / final), top die
       463.32 x 308.88 um with every origin on the partition grid; the die goals and the lock check
       passed in every whole run (record ``floorplan_1_4``)
   * - clean ``make signoff``: PASS at the three partitions, OPEN at both tops only on their
       ``tool:`` rows, every project step passing or listed
     - met (above); no project step is a listed miss any more
   * - ``--release`` passes at the three partitions; both tops fail only on their ``tool:`` rows,
       each in one whole run
     - met: ``make release-runs`` passes at ``ewu_lane`` (29), ``ewu_collector`` (29) and
       ``ewu_lane_eco`` (30); the top fails on ``ir`` alone and the ECO top on ``frozen``, ``ir`` and
       ``goals`` alone, each in one whole run (below)
   * - two further DRC draws at every level with no violation
     - met: seeds 53 (the release runs) and 59 at all five levels, none with a violation (record
       ``drc_seeds``, Release 1.4)
   * - global-route overflow grows at no level, or its cause and attempts are recorded; the detailed
       router closes every level with no violation
     - met: lane 112 to 55 tracks, collector 1 to 1, top 1 to 1; no router violation at any level
   * - no setup or hold slack below release 1.3's without a recorded cause; flat timing, budgets,
       abstract check, latency, scan, reset and SLVT share still pass
     - met with causes: the collector's setup (+34.6 against +45.3 ps), the lane's hold (+0.82
       against +2.7 ps), the top's hold (+1.81 against +5.2 ps) and flat func SS setup (+37.92
       against +45.35 ps) are below, each explained under Causes; every other slack is at or above
       release 1.3's, and every named check passes
   * - no cell drives nothing; the ``east_data[131]`` difference explained; tests unchanged; CI
       green within its time
     - met: ``make check-loads`` and ``check-loads-eco`` find none (release 1.3's lane netlist
       fails with two); the integration notes give the cause with figures (the two timers'
       reading of a ``-reference_pin`` register); tests and locked files unchanged; CI of
       ``b4dfac3`` in a fresh clone with an empty HOME, 44 passed and 3 listed misses (the three
       overflows) in 14 min 29 s beside this run

Release runs and further DRC draws
----------------------------------

``make release-runs`` (``scripts/release_runs.sh``) ran in the build folder of the floor plan work,
whose five GDS equal the clean checkout's, with ``RELEASE_SEED=53``: ``signoff run
signoff/NAME.toml --release --seed 53`` at every level, partitions first, each into the sign-off's
own folder ``build/signoff/NAME/``, where the tops' configurations name their partitions' whole-run
reports. The clean checkout's ``runs/signoff.csv`` was copied in as each of its ``--record`` runs
wrote it, and each release run's record check ran after its level's record was in place. The
script raised its own out-of-memory score to 600, and the runs inherited it.

::

  PASS ewu_lane (1598 s)          06:08 to 06:34
      SIGNOFF PASS ewu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS ewu_collector (1345 s)     06:34 to 06:57
      SIGNOFF PASS ewu_collector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  FAIL ewu (3567 s)               06:57 to 07:56
      FAIL  ir           0 of 2 items passed, 1203 s
      SIGNOFF FAIL ewu (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
  PASS ewu_lane_eco (1544 s)      07:56 to 08:22
      SIGNOFF PASS ewu_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  FAIL ewu_eco (3594 s)           08:22 to 09:22
      FAIL  ir           0 of 2 items passed, 1029 s
      SIGNOFF FAIL ewu_eco (not signed off): 28 passed; failed: frozen, ir, goals; not applicable: antenna, rebuilt, faults
  PASS gds-unchanged

The partitions' release runs add the record check to the whole run's checks, and it passes. The
top's run fails on ``ir`` alone, its ``tool:`` row, which a release may not leave open; its
``levels`` check read the lane's and the collector's release reports. The ECO top's run, in one whole run, fails on ``frozen``, ``ir`` and
``goals`` alone, its ``tool:`` rows; ``power``, ``levels`` and ``record`` pass, since the ECO lane's
release run had written its report to ``build/signoff/ewu_lane_eco/report.json`` before it, where
the ECO top's configuration names it (release 1.3's ECO top failed on those three for want of it).

The release runs' DRC draws are seed 53; one more draw of each level ran as ``signoff run
signoff/NAME.toml --only drc --seed 59 -j 3`` (``-j 4`` at the tops) into folders of their own
(record ``drc_seeds``, Release 1.4).

Before and after
----------------

Release 1.3's figures are from its clean run of ``b240f54`` (``runs/release_1_3.rst``), release
1.4's from this run's ``report.json`` of each level. Hold cells are counted by the hold census on
the sign-off's extraction (``runs/hold_census_1_3.txt``, one high at the lane, and
``runs/hold_census_1_4.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - lane 1.3
     - lane 1.4
     - collector 1.3
     - collector 1.4
     - top 1.3
     - top 1.4
   * - die width (um)
     - 294.624
     - 287.712
     - 127.440
     - 124.848
     - 463.320
     - 463.320
   * - utilization, final
     - 61.53%
     - 63.28%
     - 60.64%
     - 61.82%
     - 78.88%
     - 77.14%
   * - setup at SS (ps)
     - +30.6
     - +33.1
     - +45.3
     - +34.6
     - +83.4
     - +90.6
   * - hold at FF (ps)
     - +2.7
     - +0.8
     - +2.4
     - +6.6
     - +5.2
     - +1.8
   * - global-route overflow (tracks)
     - 112
     - 55
     - 1
     - 1
     - 1
     - 1
   * - hold cells
     - 1,607
     - 1,694
     - 2,098
     - 1,735
     - 5,372
     - 5,308
   * - placed cells
     - 49,353
     - 49,725
     - 39,818
     - 39,486
     - 17,341
     - 17,329
   * - cell area (um2)
     - 7,434
     - 7,474
     - 7,253
     - 7,213
     - 2,497
     - 2,482
   * - wire length (um)
     - 467,892
     - 474,720
     - 559,251
     - 567,110
     - 289,896
     - 284,161
   * - power (mW)
     - 95.90
     - 96.23
     - 71.24
     - 71.08
     - 464.47
     - 465.67
   * - SLVT share
     - 7.3%
     - 12.2%
     - 0.2%
     - 0.7%
     - 3.7%
     - 2.3%

Flat timing: func SS +37.92 ps (release 1.3: +45.35), FF hold +2.89 ps (+2.43); shift SS +374.55 ps
(+358.53), FF hold +2.89 ps. The lane's count of hold cells in release 1.3 is given without the
register ``hold_q``, which its census counted.

Causes
------

- Lane hold, +0.82 ps at FF (release 1.3: +2.72). The worst end is the write-bus input
  ``in_v_data[209]`` into ``u_input.wr_v_data[209]``, through two hold cells, under the new budget of
  -10 ps. ``make budgets`` put the write bus at -10 ps (release 1.3: -5) because its window runs
  from -13.4 ps, what the lane takes by the layout tool's reading, to -4.9 ps, what the top gives.
  The sign-off's timer counts the input from the reference register's early arrival and reads the
  end 2.6 ps lower than the layout tool (integration notes, Hand-off timing).
- Top hold, +1.81 ps at FF (release 1.3: +5.2). The worst end is ``west_v_data[76]`` into
  ``u_ingress_v.beat_data[76]``, whose register the tree clocks 47 ps after the reference register;
  the routed repair put two hold cells there. An OpenROAD session on the final netlist and SPEF
  with the flow's own constraints reads the same +1.81 ps, where the routed repair, in the layout
  tool, held 8 ps: the two timers read an input's ``-reference_pin`` launch differently, as at the
  lane. Padding the top's and the lane's inputs in the routed repair by the measured difference is
  the fix that this release did not take.
- Collector setup, +34.6 ps at SS (release 1.3: +45.3). The worst path runs from ``east_ready`` to
  the enable of ``u_east.u_gate_skid``, a clock gate that the new tree clocks three buffers from the
  root, about 150 ps before the reference register from which the input counts.
- Flat func SS setup, +37.92 ps (release 1.3: +45.35). The worst path is the lane's own, from a
  stream head's entry register ``u_buffer_u.u_head.g_head[2].entry[13]`` to ``u_input.row_op[0]``,
  across the lane from the heads to the input strip; the lane's own run reads its worst path at the
  port ``scan_in[0]`` (+33.1 ps), and this one at +37.9 ps. The narrower lane placed at +55.5 ps
  against +65.7 ps.
- The lane's SLVT share rose from 7.3% to 12.2%, within the 28% limit, as the repair met the lane's
  paths on the narrower outline.

Commits after the candidate
---------------------------

The commits after ``b4dfac3`` change only ``README.md``, ``doc/`` and ``runs/``. Up to ``bfb5e44``
(``git diff --stat b4dfac3..bfb5e44``):

::

   doc/design_review.rst             |  57 +++++++
   doc/floorplan.rst                 |  95 ++++++-----
   doc/floorplan_results.rst         |  26 +--
   doc/flow.rst                      |  31 +++-
   doc/integration.rst               | 348 ++++++++++++++++++++++++--------------
   doc/outline_table.rst             |  86 ++++++----
   doc/specification.rst             | 108 ++++++++----
   runs/README.rst                   |  90 ++++++++++
   runs/collector_congestion_1_3.png | Bin 0 -> 3595 bytes
   runs/collector_congestion_1_4.png | Bin 0 -> 3548 bytes
   runs/drc_seeds.rst                | 115 +++++++++++++
   runs/floorplan_1_4.rst            | 161 ++++++++++++++++++
   runs/hold_census_1_4.txt          |  29 ++++
   runs/lane_congestion_1_3.png      | Bin 0 -> 1979 bytes
   runs/lane_congestion_1_4.png      | Bin 0 -> 1855 bytes
   runs/signoff.csv                  |  66 ++++----
   runs/top_congestion_1_3.png       | Bin 0 -> 8701 bytes
   runs/top_congestion_1_4.png       | Bin 0 -> 8762 bytes
   runs/top_routed.png               | Bin 797681 -> 841561 bytes
   19 files changed, 918 insertions(+), 294 deletions(-)

The commit that writes this record changes ``README.md`` and ``runs/release_1_4.rst``, and the one
after it names the release in the README.

Tool rows tried again
---------------------

On 2026-12-25, at commit ``f1ec04a`` (whose files that the build reads are release 1.4's), with
signoff 1.6d and the layouts of release 1.4 (GDS SHA-256 prefixes: lane ``7ffc2516``, collector
``5c1a80d5``, top ``5db3a698``, ECO lane ``809de2a2``, ECO top ``37735935``), each ``tool:`` row
was run again with its own output folder:

- Whole runs gave ``SIGNOFF PASS ewu_lane: 29 passed``, ``SIGNOFF PASS ewu_collector: 29 passed``
  and ``SIGNOFF PASS ewu_lane_eco: 30 passed``, so the partitions' runs were in place for the tops'
  static drop. The collector's first attempt, beside the lane's run and CI, was ended by the
  kernel's out-of-memory killer; it passed when run again alone.
- ``signoff run signoff/ewu.toml --only ir`` (667 s) and ``signoff run signoff/ewu_eco.toml --only
  ir`` (663 s) read the same figures at the same point as release 1.4's whole runs, so the rows
  ``ewu:ir`` and ``ewu_eco:ir`` stand::

    OPEN  ir           0 of 2 items passed, 667 s
            fail drop/VDD: 6.0026 % (at most 1.5), 42 mV at u_lane0 (183.6, 253.617) [open: tool: ...]
            fail drop/VSS: 3.5653 % (at most 1.5), 25 mV at u_lane0 (183.6, 253.233) [open: tool: ...]
            note: static, with ideal supplies: VDD over its 42 pin shapes on M9; VSS over its 43 pin shapes on M9

- ``signoff run signoff/ewu_eco.toml --only frozen`` (155 s) still refuses the frozen table, so the
  rows ``ewu_eco:frozen`` and ``ewu_eco:goals:*`` stand::

    OPEN  frozen       0 of 1 items passed, 155 s
            error run: frozen.start is the final layout itself [open: tool: ...]
