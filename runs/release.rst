Release 1.0 runs
================

Commit ``dec8881`` was taken as the candidate for release 1.0. Two kinds of run judged it: ``make signoff`` from a clean
checkout of that commit, which rebuilds every level of both builds to GDS and signs them off one
at a time, and ``signoff run signoff/NAME.toml --release`` at each level on the build folder, whose
layouts are the same (the flow's stages are stamped by content, and a ``make`` of every layout
target there rebuilt nothing at that commit).

Clean checkout
--------------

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

Release runs
------------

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
-----------------------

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

- A second further DRC draw at the top (seed 23) and at the ECO top (seed 11): a draw of the top
  takes about an hour, and there was no room for it beside the clean checkout's runs
  (``runs/drc_seeds.rst``).
- LVS in the command traces the GDS's metal and vias to the cells' pins and extracts no device,
  since the kit has no LVS deck; the partitions are traced to their pins at the top.
