Release 1.0 runs
================

Release 1.0 is commit ``d717df6``, built from commit ``828c75f``, the release candidate: the last commit that changes a
file that the build reads. Over the earlier candidate ``dec8881`` it adds the ECO top's ``tool:``
rows for its frozen table and goals with the own check ``make check-eco-top-frozen``, and the late
change's case file in the ECO bench with ``make check-late-case`` (record ``late_case``). No layout
changed: every level's layout is that of commit ``521b2e4``.

Clean checkout of ``828c75f``
-----------------------------

A fresh clone of ``828c75f``, with the locked limits beside it and an empty build folder, ran
``make signoff`` (``scripts/signoff.sh``, which writes ``build/release/summary.txt``) from 19:29 to
22:55 UTC on 2026-12-23, 3 h 26 min. Its summary:

::

  PASS layouts (321 s)
  PASS signoff-lane (1398 s)
      SIGNOFF PASS ewu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS signoff-collector (1474 s)
      SIGNOFF PASS ewu_collector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS signoff-top (3721 s)
      SIGNOFF OPEN ewu (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
  PASS gds-unchanged (1 s)
  PASS check-top-ir (29 s)
  PASS eco-layouts (133 s)
  PASS signoff-lane-eco (1607 s)
      SIGNOFF PASS ewu_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS signoff-top-eco (2692 s)
      SIGNOFF OPEN ewu_eco (not signed off): 27 passed; open: frozen, ir, goals; not applicable: antenna, rebuilt, faults, record
  PASS eco-gds-unchanged (1 s)
  PASS check-eco-top-frozen (0 s)
  PASS check-late-case (3 s)
  PASS check-abstract (8 s)
  PASS flat-timing-eco (42 s)
  PASS check-scan (19 s)
  PASS check-reset (10 s)
  PASS flat-timing (39 s)
  PASS check-latency (4 s)
  PASS check-floorplan (6 s)
  PASS check-slvt (5 s)

Against the release's acceptance:

.. list-table::
   :header-rows: 1

   * - level or step
     - asked
     - found
   * - ``ewu_lane``, ``ewu_collector``, ``ewu_lane_eco``
     - SIGNOFF PASS
     - SIGNOFF PASS, 28, 28 and 29 checks passed
   * - ``ewu``
     - SIGNOFF OPEN only on ``ewu:ir``
     - OPEN on ir alone (drop/VDD 7.0686%, drop/VSS 4.0391%, both under the ``tool:`` row)
   * - ``ewu_eco``
     - SIGNOFF OPEN only on ``ewu_eco:ir``, ``ewu_eco:frozen``, ``ewu_eco:goals:cells_*`` and
       ``ewu_eco:goals:nets_rerouted``
     - OPEN on ir (the same two items), frozen ("frozen.start is the final layout itself") and goals
       (cells_added, cells_removed, cells_resized, cells_moved and nets_rerouted unmeasured; the other
       11 goals pass), each under its ``tool:`` row
   * - project steps
     - PASS on each
     - PASS on each: ``check-top-ir`` (top 0.955% VDD, 0.788% VSS; worst sum 1.709%),
       ``check-eco-top-frozen`` (the ECO top's DEF equals the frozen top's), ``check-late-case``,
       ``check-abstract`` (19 items equal), flat timing of both builds (func SS +16.86 ps, FF hold
       +3.27 ps, shift SS +375.49 ps, the same on both), scan (21 chains at the top), reset, latency
       (17 cycles worst, bound 24), floor plan and SLVT (10.9%, 0.3%, 7.9%)

Excerpts of the ECO top's open checks:

::

  OPEN  frozen       0 of 1 items passed, 24 s
          error run: frozen.start is the final layout itself [open: tool: ...]
  OPEN  ir           0 of 2 items passed, 1025 s
          fail drop/VDD: 7.0686 % (at most 1.5), 49.5 mV at u_lane0 (178.416, 253.617) [open: tool: ...]
          fail drop/VSS: 4.0391 % (at most 1.5), 28.3 mV at u_lane0 (178.416, 253.233) [open: tool: ...]
  OPEN  goals        11 of 16 items passed, 0 s
          error cells_added: this run measured no figure cells_added; ... [open: tool: ...]
  SIGNOFF OPEN ewu_eco (not signed off): 27 passed; open: frozen, ir, goals; not applicable: antenna, rebuilt, faults, record

The five GDS that the clean checkout built equal the build folder's byte for byte (SHA-256, also
``cmp``-equal at ``dec8881``):

::

  f798e6c81c79215da2aa7bfea4e76d6a4952a65c286d4de0c8eefb952fcfe0d1  build/lane/final.gds
  2805a3544a0196e737cd30aa1bf6c48d2c3257f7113a8fa1078e9bb8a099eabe  build/collector/final.gds
  ec877cc39b9919dfcfe30b46ec3336cf477761d81fb0f6c124b5af1f03ad29f4  build/top/final.gds
  8b91befad0f3c032f1115bf9214e6c29ef77f0c067458298dd50e5e3460a55d2  build/eco/lane/final.gds
  c92929200ceeb735477d501db23fb3da03b3ffd875634c4be9ec482f060aec27  build/eco/top/final.gds

Each whole run was given ``--record``, and the ``runs/signoff.csv`` that they wrote in the clone
equals the committed one byte for byte (87 lines, every level's rows): the figures of this run are
those that the earlier runs recorded.

The run took 16 minutes longer than that of ``dec8881`` (3 h 10 min): the top's run took 3,721 s
against 3,138 s, with a further DRC draw of the top beside it for most of its time. Two further DRC
draws (the top with seed 23 and the ECO top with seed 11) ran beside it at the lowest CPU priority
and with a raised out-of-memory score, and so did the ECO lane's release run below; the machine's
used memory, sampled each minute, peaked at 38 GB of 47 GB, and nothing was ended.

Release runs
------------

A release run is a whole run with the release bars: nothing may be open, and the record check
compares the main figures with ``runs/signoff.csv`` (2%, or 2% of the period for a slack). The
configurations list no ``[[fault]]`` and no ``[[extra_bench]]``, so the bars add the record check
and nothing else.

The release runs of the lane, the collector and the top were made at ``dec8881`` on the build
folder (below). They stand for ``828c75f``: each sign-off report lists the hashes of the files that
it read (44, 44 and 54), and those of the release runs equal those of the clean checkout's runs,
the three GDS among them. The ECO lane and the ECO top were run again after ``828c75f``, because
their bench now reads the late change's case file, which the command's list of inputs does not
show. The ECO lane's run was made in the build folder at ``828c75f``. The ECO top's was made on a
replaced machine, at ``02d8ef3``, whose files that the build reads equal those of ``828c75f``
(below, "On a replaced machine").

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - verdict
     - checks passed
     - setup / hold (ps)
     - DRC draw
     - record check
     - time
   * - lane
     - ``dec8881``
     - PASS
     - 29
     - +7.1 / +2.5
     - 42 of 210, 0
     - 18 of 18
     - 1,210 s
   * - collector
     - ``dec8881``
     - PASS
     - 29
     - +75.1 / +3.3
     - 71 of 351, 0
     - 18 of 18
     - 927 s
   * - top
     - ``dec8881``
     - FAIL on ir
     - 29
     - +37.2 / +8.0
     - seed 11: 292 of 1,457, 0
     - 21 of 21
     - 3,778 s
   * - ECO lane
     - ``828c75f``
     - PASS
     - 30
     - +5.9 / +2.5
     - 42 of 210, 0
     - 18 of 18
     - 1,425 s
   * - ECO top
     - ``828c75f``
     - FAIL on frozen, ir and goals, each under its ``tool:`` row
     - 28
     - +37.2 / +8.0
     - seed 23: 292 of 1,457, 0
     - 21 of 21
     - 1,790 s

The ECO lane's release run read the late change's case file (``cases:
tests/cases/late_minmax_specials.mem, 2 rows`` and ``BENCH PASS`` in its run of the test ``cases``):

::

  PASS  bench        15 of 15 items passed, 137 s
  PASS  mutants      2 of 2 items passed, 578 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ewu_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO top's release run (``signoff run signoff/ewu_eco.toml --release --seed 23 --out
build/rel_runs3/ewu_eco``) failed on its three ``tool:`` rows alone; its record check found every
compared figure within its bar of the ECO top's rows of ``runs/signoff.csv``:

::

  ERROR frozen       0 of 1 items passed, 21 s
          error run: frozen.start is the final layout itself [open: tool: ...]
  FAIL  ir           0 of 2 items passed, 862 s
          fail drop/VDD: 7.0686 % (at most 1.5), 49.5 mV at u_lane0 (178.416, 253.617) [open: tool: ...]
          fail drop/VSS: 4.0391 % (at most 1.5), 28.3 mV at u_lane0 (178.416, 253.233) [open: tool: ...]
  PASS  lvs          7 of 7 items passed, 1349 s
  PASS  drc          3 of 3 items passed, 1790 s
          note: the deck ran on 292 of the die's 1457 windows; --seed draws others
          note: 360725 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  levels       2 of 2 items passed, 0 s
  ERROR goals        11 of 16 items passed, 0 s
          error cells_added: this run measured no figure cells_added; ... [open: tool: ...]
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL ewu_eco (not signed off): 28 passed; failed: frozen, ir, goals; not applicable: antenna, rebuilt, faults

The DRC draw of seed 23 is the ECO top's release draw of ``dec8881`` again, on the same GDS, and
found the same 360,725 stock markers and no violation.

A release run fails on every open row, so the top and the ECO top cannot pass one while their
``tool:`` rows stand; their whole runs are OPEN on those rows alone, as the acceptance asks.

On a replaced machine
---------------------

The machine was replaced after the runs above, and its build folder went with it. On the new
machine, on 2026-12-24, at commit ``02d8ef3`` (whose files that the build reads equal those of
``828c75f``):

- ``make gds-lane gds-collector phys-views gds-top`` and ``make route-lane-eco gds-lane-eco
  views-lane-eco gds-top-eco`` rebuilt both builds from an empty build folder in about 6 minutes,
  and the five GDS have the SHA-256 sums listed above.
- Whole runs without ``--record`` gave ``SIGNOFF PASS ewu_collector: 29 passed``, ``SIGNOFF PASS
  ewu_lane_eco: 30 passed`` and ``SIGNOFF PASS ewu_lane: 29 passed``, each with its record check
  passing (18 of 18). The ECO lane's first attempt, beside the collector's, was ended by the
  kernel's out-of-memory killer seven minutes in (42 GB of 47 GB used); it passed when run again
  with the ECO top beside it at most. These runs fed the ECO top's levels check and the top's
  static drop below.
- The ECO top's release run above, with the ECO lane's and the collector's runs of this machine.
- The top's static drop, the ``tool:`` row ``ewu:ir``, tried again as ``signoff run
  signoff/ewu.toml --only ir``: with the lanes' runs in place (``--out build/x_top_ir2``, 311 s) it
  reads the same 7.0686% (VDD) and 4.0391% (VSS) at ``u_lane0``, so the row stands. An earlier try
  the same night, made before the lane's run existed on this machine (``--out build/x_top_ir``),
  passed at 1.2534% (VDD) and 0.6344% (VSS): the command's script gave each lane a power of 0 W
  when the lane's run was missing, with no note, and drew only the collector's 71.2 mW. That pass
  is not a result; it shows that the command's top analysis reads a missing partition run as no
  current. A whole run would fail such a top on its levels check, which wants each partition's run.

Commits after the candidate
---------------------------

The commits after ``828c75f`` change only the README and the records under ``doc/`` and
``runs/``, which no build step reads (``git diff --stat 828c75f`` at the release commit)::

   README.md             | 103 ++++++++++++-------
   doc/integration.rst   |  29 +++---
   runs/drc_seeds.rst    |  36 +++++--
   runs/late_case.rst    |  42 ++++++++
   runs/release.rst      | 271 +++++++++++++++++++++++++++++++++++++++++++++++---
   runs/signoff_runs.rst |   7 +-
   runs/top_ir.rst       |   6 ++

The commit after the release commit names it in the README and here, and changes nothing else.

Earlier candidate ``dec8881``
-----------------------------

Clean checkout of ``dec8881``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checkout was a fresh clone of ``dec8881`` with the locked limits beside it and an empty build
folder, run as ``make signoff`` (``scripts/signoff.sh``, which writes ``build/release/summary.txt``).

Every GDS that the clean checkout built equals the build folder's byte for byte (lane, collector,
top, ECO lane and ECO top compared with ``cmp``), so the release runs below judged the same
layouts. Its summary:

::

  PASS layouts (329 s)
  PASS signoff-lane (1609 s)
      SIGNOFF PASS ewu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS signoff-collector (1370 s)
      SIGNOFF PASS ewu_collector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS signoff-top (3138 s)
      SIGNOFF OPEN ewu (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
  PASS gds-unchanged (0 s)
  PASS check-top-ir (27 s)
  PASS eco-layouts (112 s)
  PASS signoff-lane-eco (1364 s)
      SIGNOFF PASS ewu_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  FAIL signoff-top-eco (3183 s)
      SIGNOFF FAIL ewu_eco (not signed off): 27 passed; failed: frozen, goals; open: ir; not applicable: antenna, rebuilt, faults, record
  PASS eco-gds-unchanged (1 s)
  PASS check-abstract (9 s)
  PASS flat-timing-eco (48 s)
  PASS check-scan (23 s)
  PASS check-reset (7 s)
  PASS flat-timing (42 s)
  PASS check-latency (3 s)
  PASS check-floorplan (5 s)
  PASS check-slvt (4 s)

The frozen build meets the closure's acceptance: PASS at the lane and the collector, OPEN at the
top only on the ``tool:`` row of static drop, with the own check passing (top 0.955% VDD, 0.788%
VSS; worst sum 1.709%). Flat timing passes in both modes at SS and FF on both builds (func SS
+16.86 ps, FF hold +3.27 ps; shift SS +375.49 ps). The ECO top failed on its frozen table and the
goals that it measures (below), and its ``--record`` wrote the ECO top's rows of
``runs/signoff.csv``. The lane's run took longer than the others because a release run went beside
it.

The ECO top's failure means that this commit does not sign off every level of both builds, so
release 1.0 is not declared at it. Commit ``fb33bfe`` adds the two ``tool:`` rows and the own check
that stand in; a clean ``make signoff`` of a commit that carries them has not been run.

Release runs of ``dec8881``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A release run is a whole run with the release bars: nothing may be open, and the record check
compares the main figures with ``runs/signoff.csv`` (2%, or 2% of the period for a slack), which a
``--record`` run renews instead. The configurations list no ``[[fault]]`` and no
``[[extra_bench]]``, so the release bars add the record check and nothing else here. The top's and
the ECO top's runs drew their DRC windows with seeds of their own, so they count as further draws
as well.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks passed
     - setup / hold (ps)
     - DRC draw
     - record check
     - time
   * - lane
     - PASS
     - 29
     - +7.1 / +2.5
     - 42 of 210, 0
     - 18 of 18
     - 1,210 s
   * - collector
     - PASS
     - 29
     - +75.1 / +3.3
     - 71 of 351, 0
     - 18 of 18
     - 927 s
   * - ECO lane
     - PASS
     - 30
     - +5.9 / +2.5
     - 42 of 210, 0
     - 18 of 18
     - 1,483 s
   * - top
     - FAIL on ir
     - 29
     - +37.2 / +8.0
     - seed 11: 292 of 1,457, 0
     - 21 of 21
     - 3,778 s
   * - ECO top
     - FAIL on frozen, goals, record and ir
     - 27
     - +37.2 / +8.0
     - seed 23: 292 of 1,457, 0
     - no row
     - 3,440 s

::

  SIGNOFF PASS ewu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ewu_collector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ewu_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  FAIL  ir           0 of 2 items passed, 1403 s
          fail drop/VDD: 7.0686 % (at most 1.5), 49.5 mV at u_lane0 (178.416, 253.617) [open: tool: ...]
          fail drop/VSS: 4.0391 % (at most 1.5), 28.3 mV at u_lane0 (178.416, 253.233) [open: tool: ...]
  PASS  drc          3 of 3 items passed, 3778 s
          note: the deck ran on 292 of the die's 1457 windows; --seed draws others
          note: 350636 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  levels       2 of 2 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL ewu (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Every figure that the record check compares lies within its bar of ``runs/signoff.csv``, at every
level. The only finding of the release bars is the one expected: the top's static drop, which a
whole run lists as open under its ``tool:`` row, fails a release. The partitions' overflow rows are
the project's own keys, which the command does not judge. The top's levels check found the lane's
and the collector's own runs on the same GDS. The times of the top's and the ECO top's release runs
are those of runs at the lowest CPU priority beside the clean checkout's runs.

The ECO top's release run found three more failures:

::

  ERROR frozen       0 of 1 items passed, 20 s
          error run: frozen.start is the final layout itself
  ERROR goals        11 of 16 items passed, 0 s
          error cells_added: this run measured no figure cells_added; ...
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for ewu_eco: run once with --record, and commit it
  SIGNOFF FAIL ewu_eco (not signed off): 27 passed; failed: frozen, ir, goals, record

The ECO top is the frozen top's database with the ECO lane's views and GDS, as the late change
asks, so its DEF equals the frozen top's byte for byte, and the command refuses a frozen table
whose start equals the final layout. The five ECO goals on cells and nets are that check's figures,
so they were not measured either. This is the command failing to serve an ECO that leaves a level
unchanged, so it stands in ``signoff/pending`` as the ``tool:`` row ``ewu_eco:frozen``, with rows
for the five goals, and the own check ``make check-eco-top-frozen`` (the two DEFs compared byte for
byte, seen to fail on a moved filler and on a missing DEF) stands in and passes. ``make signoff``
runs it after the ECO top. The rows were added after the clean checkout's run had started, so that
run still judged the ECO top without them. The record row of the ECO top comes from the clean
checkout's ``--record`` run.

Failed and stopped runs
~~~~~~~~~~~~~~~~~~~~~~~

The first attempts at this set of runs went side by side, up to four at once, and failed on the
machine rather than the design:

- The build disk filled (scratch folders of earlier experiments, about 60 GB, beside two DRC draws
  of the top), and the clean checkout's collector run was ended by the kernel's out-of-memory killer
  with the collector's release run and two further DRC draws of the top beside it. The scratch
  folders were deleted.
- In the second attempt the clean checkout's collector run was ended again by the out-of-memory
  killer, while the ECO lane's release run compiled its bench and a DRC draw of the top ran. The
  ECO lane's release run and the DRC draw went with it.

Both clean attempts had passed the lane (``SIGNOFF PASS ewu_lane: 28 passed``). The third attempt
began again from an empty build folder, with at most one other run beside it, started at the
lowest CPU priority and with the kernel's out-of-memory score raised, so that it rather than the
clean run would be ended. Two partition runs side by side peaked at 35 GB of the machine's 47 GB;
a partition run beside the top's release run peaked at 39 GB.

Not run
-------

- LVS in the command traces the GDS's metal and vias to the cells' pins and extracts no device,
  since the kit has no LVS deck; the partitions are traced to their pins at the top.
