Release 1.3 runs
================

Release 1.3 holds the utilization target to one rule, extracts the final layout as the sign-off
does, and puts the released layouts through the release bars. Its candidate is commit ``b240f54``,
the last commit that changes a file that the build reads. Over release 1.2 it changes:

* One utilization rule, stated in the specification (section RTL freeze and outline). Cells, taps
  and macros over the core must lie within one point of the target. ``make check-floorplan``
  applies it to the globally routed layouts and ``make check-outline`` to the final ones, and both
  ``make ci`` and ``make signoff`` run them (record ``outline``).
* The final stage extracts with OpenROAD's extractor, as the sign-off does (``flow/extract.tcl``).
  The router's own extraction had read the lane's hold at FF up to 7.5 ps above the sign-off's
  (record ``extraction_gap``).
* The lane's scan chains are stitched at placement again, besides the stitch by clock leaf after
  the tree, so its placement and tree are release 1.1's (record ``lane_clock_spread``).
* The port budgets were written again by ``make budgets`` on the new layouts.

No RTL, test or bench changed. The outline, the floor plans and the collector's layout are those of
release 1.2.

Clean checkout of ``b240f54``
-----------------------------

A fresh clone of ``b240f54``, with the locked limits beside it and an empty build folder, ran
``make signoff`` in 2 h 40 min. Release runs, DRC draws and layout trials in other folders ran
beside it, so its times are longer than alone. The summary (``build/release/summary.txt``):

::

  PASS layouts (432 s)
  PASS signoff-lane (1613 s)
      SIGNOFF PASS ewu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS signoff-collector (1734 s)
      SIGNOFF PASS ewu_collector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS signoff-top (3262 s)
      SIGNOFF OPEN ewu (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
  PASS gds-unchanged (1 s)
  PASS check-top-ir (32 s)
  PASS eco-layouts (171 s)
  PASS signoff-lane-eco (1684 s)
      SIGNOFF PASS ewu_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  FAIL signoff-top-eco (199 s)
  PASS eco-gds-unchanged (1 s)
  PASS check-eco-top-frozen (1 s)
  PASS check-late-case (10 s)
  PASS check-abstract (13 s)
  PASS flat-timing-eco (69 s)
  PASS check-budgets-eco-frozen (142 s)
  PASS check-scan (21 s)
  PASS check-reset (10 s)
  PASS flat-timing (62 s)
  PASS check-budgets (123 s)
  PASS check-abstract-trial (10 s)
  PASS check-latency (3 s)
  MISS check-floorplan (9 s), its failures listed in signoff/pending: utilization-collector utilization-lane
  MISS check-outline (10 s), its failures listed in signoff/pending: utilization-collector utilization-lane
  PASS check-slvt (5 s)

The ECO top's whole run failed because the machine's out-of-memory killer ended its sign-off
process 199 s in, while two DRC draws and a release run of the top took memory in other folders.
The same run, ``signoff run signoff/ewu_eco.toml --record``, was started again in the same
checkout once ``make signoff`` had ended, with no other step of it running:

::

  signoff-top-eco, run again (3698 s)
      SIGNOFF OPEN ewu_eco (not signed off): 27 passed; open: frozen, ir, goals; not applicable: antenna, rebuilt, faults, record

The ECO GDS were held to their checksums across that run as well (``sha256sum --check
build/release/eco_gds.sha256``: both files OK, and the frozen GDS too). The release run of the top, started beside it with
``--seed 41``, was ended by the same killer and started again (below).

Against the release's acceptance:

.. list-table::
   :header-rows: 1

   * - acceptance
     - result
   * - ``make ci`` and ``make signoff`` run ``check-outline``; it passes, or each miss is listed with
       its figure and cause, and the README says so; one rule in the specification and both scripts
     - met: both run it; it fails on the lane's 61.53% and the collector's 60.64% alone, listed as
       ``utilization-lane`` and ``utilization-collector`` with cause; the README's targets table
       marks the miss (record ``outline``)
   * - outline table and floor plan figures from the candidate's layouts
     - met: ``make outline-table`` and ``make results-table`` on ``b240f54``'s layouts
       (``doc/outline_table.rst``, ``doc/floorplan_results.rst``)
   * - extraction gap explained with figures, or three attempts recorded
     - met: the coupling on the far node of a long wire, net by net on the lane's worst hold paths
       (record ``extraction_gap``); the final stage now extracts as the sign-off does
   * - the lane's spread explained
     - met in part: the placement without chain links gave a larger tree (514 buffers in 9 levels
       against 427 in 8); the links give back release 1.1's tree, but trials show that the tree
       builder swings by 20 to 30 ps with small placement changes, so no flow change bounds the
       spread (record ``lane_clock_spread``)
   * - ``--release`` passes at ``ewu_lane``, ``ewu_collector`` and ``ewu_lane_eco``; both tops fail
       only on their ``tool:`` rows
     - met at the partitions (29, 29 and 30 passed) and at the top (failed on ``ir`` alone);
       not met in full at the ECO top, whose release run also failed on ``power``, ``levels`` and
       ``record`` for a missing report in its checkout (below)
   * - two further DRC draws at every level with no violation
     - met: seeds 37 and 41 at all five levels, none with a violation (record
       ``drc_seeds``, Release 1.3); the tops' seed 41 and seed 37 draws came from their release runs
   * - the clean ``make signoff`` gives release 1.2's PASS and OPEN state, every project step passing
       or listed, the lock check passing at every level
     - met, with the ECO top's run made again after the killer ended it (above); every project
       step passed but ``check-floorplan`` and ``check-outline``, which are listed misses; the lock
       check passed in every whole run
   * - no setup or hold slack below release 1.2's without a recorded cause
     - met with causes: the lane's setup (+30.6 against +32.2 ps) and the flat FF hold (+2.43
       against +3.12 ps) are below, both explained under Before and after; every other slack is
       at or above release 1.2's
   * - every other target met, tests unchanged, CI green within its time
     - met: CI of ``3a20572`` in a fresh clone with an empty HOME, 41 passed, 5 failed (the
       three overflows and the two utilization checks, all listed), in 20 min 25 s beside release
       runs and DRC draws; the tests and the locked files are unchanged

Release runs and further DRC draws
----------------------------------

Each level of both builds ran ``signoff run signoff/NAME.toml --release -j 6`` in a second checkout
of ``b240f54``, whose five GDS equal the clean checkout's (lane ``8389b4c4``, collector
``2fd77ee1``, top ``3318a1ae``, ECO lane ``7af6b658``, ECO top ``68160938``), with the clean
checkout's ``runs/signoff.csv`` copied in after that level's ``--record`` run:

::

  ewu_lane       (23:18 to 23:51)  SIGNOFF PASS ewu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  ewu_collector  (23:51 to 00:14)  SIGNOFF PASS ewu_collector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  ewu_lane_eco   (01:13 to 02:01)  SIGNOFF PASS ewu_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ewu            (02:01 to 03:27)  SIGNOFF FAIL ewu (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
  ewu_eco        (02:26 to 03:49)  SIGNOFF FAIL ewu_eco (not signed off): 25 passed; failed: frozen, power, ir, levels, goals, record; not applicable: antenna, rebuilt, faults

The partitions' release runs add the record check to the whole run's checks, and it passes. The
tops' runs were given ``--seed 41`` (top) and ``--seed 37`` (ECO top), so that their DRC draws are
further ones. The top's run fails on ``ir`` alone, its ``tool:`` row, which a
release may not leave open.

The ECO top's run failed on ``frozen``, ``ir`` and ``goals``, its ``tool:`` rows, and also on
``power`` and ``levels``, each with ``macro.report: there is no file
build/signoff/ewu_lane_eco/report.json``, and on ``record``, which then had no power figure. The ECO
top's configuration names the ECO lane's whole-run report at that path, and in the second checkout
the ECO lane's runs had written theirs elsewhere (``--out``). The ECO lane's release report was then
copied to that path, and ``signoff run signoff/ewu_eco.toml --only power,levels,record`` (``--release``
refuses ``--only``) gave:

::

  PASS  power        4 of 4 items passed, 187 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  record       2 of 2 items passed, 0 s
  SIGNOFF PARTIAL ewu_eco (not signed off): 3 passed; not run: ...

A whole release run of the ECO top with the report in place did not fit in the session, so that
bar stands as not shown in full.

Two further DRC draws, seeds 37 and 41, were made at every level (record ``drc_seeds``, Release
1.3), none with a violation.

Before and after
----------------

Release 1.2's figures are from its clean run of ``e9e2074`` (``runs/release_1_2.rst``), release
1.3's from this run's ``report.json`` of each level. Hold cells are counted by ``make hold-census``
on the sign-off's extraction (``runs/hold_census_1_2.txt``, ``runs/hold_census_1_3.txt``).
Insertion delays are the hand-off sessions' means at SS and the timing views' earliest and latest
sinks (``doc/integration.rst``, Insertion delays). Release 1.2's flow figures rest on the router's
extraction, release 1.3's on the sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - lane 1.2
     - lane 1.3
     - collector 1.2
     - collector 1.3
     - top 1.2
     - top 1.3
   * - hold cells
     - 1,627
     - 1,608
     - 2,098
     - 2,098
     - 6,629
     - 5,372
   * - placed cells
     - 49,562
     - 49,353
     - 39,818
     - 39,818
     - 18,706
     - 17,341
   * - cell area (um2)
     - 7,442
     - 7,434
     - 7,253
     - 7,253
     - 2,582
     - 2,497
   * - utilization
     - 61.58%
     - 61.53%
     - 60.64%
     - 60.64%
     - 78.94%
     - 78.88%
   * - power (mW, workload)
     - 96.08
     - 95.90
     - 71.24
     - 71.24
     - 465.16 (block)
     - 464.47 (block)
   * - setup slack at SS (ps)
     - +32.2
     - +30.6
     - +37.5
     - +45.3
     - +80.3
     - +83.4
   * - hold slack at FF (ps)
     - +1.6
     - +2.7
     - +2.4
     - +2.4
     - +5.0
     - +5.2
   * - global-route overflow (tracks)
     - 85
     - 112
     - 1
     - 1
     - 1
     - 1
   * - insertion delay, SS mean (ps)
     - 289.6
     - 288.7
     - 227.8
     - 227.8
     - 523.0
     - 497.4
   * - view's earliest / latest sink at SS (ps)
     - 223.8 / 319.7
     - 225.6 / 307.1
     - 162.0 / 242.2
     - 162.8 / 242.3
     - 431.7 / 561.7
     - 400.0 / 548.8

The lane's setup slack at sign-off fell by 1.6 ps. Its worst path now runs from ``scan_in[0]`` to
the scan input of ``u_input.wr_m_data[70]``, a test input whose budget is 571 ps late and 45 ps
early. The new tree clocks that register 44.3 ps before the reference register of the budget, so
the early budget asks for five hold cells (262 ps at SS), and they take the setup slack to +30.6
ps. The path had +47.3 ps in release 1.2. The lane's worst path between registers has +52.7 ps:

::

  0.5710    0.8817 v input external delay
  0.0572    0.9429 v hold8919/Y (HB3xp67_ASAP7_75t_L)
  ...
  0.0264    1.1476 v hold9082/Y (HB1xp67_ASAP7_75t_L)
  0.0079    1.2184 ^ u_input.wr_m_data[70]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
            0.0306   slack (MET)

The collector's layout is release 1.2's. Its setup slack rose from +37.5 to +45.3 ps under the
budgets that ``make budgets`` wrote again on the new layouts. Flat timing's FF hold fell from +3.12
to +2.43 ps. Its worst end is the collector's bank input ``u_ram_a0`` (``wd_in[204]``), the
collector's own worst hold end at sign-off (+2.41 ps in both releases). Flat timing now reads the
final stage's SPEF, which is extracted as the sign-off does, where release 1.2's read the router's
extraction. Flat func SS setup rose from +27.13 to +45.35 ps.

The top's hold cells fell from 6,629 to 5,372 (65% of release 1.1's 8,237), most of them in the
west ingress class (3,684 against 5,197), which follows the top's tree. The block's mean insertion
delay at SS came 25.6 ps earlier (497.4 ps). The top's synthesis reads the partitions' slow views,
so the lane's new view changed its netlist (8,824 cells against 8,805). The lane keeps 1,608 hold
cells against 1,627; the census's cell rule also counts the register ``hold_q``, so both counts are
one high.

The ``tool:`` rows were tried again in this run. The command's top static drop still reads
7.0583% (VDD) and 4.0331% (VSS) at ``u_lane0``, and it still refuses the ECO top's frozen table (``frozen.start is the final layout itself``), so every ``tool:`` row stands.
The own check ``make check-top-ir`` read 0.955% (VDD) and 0.799% (VSS) at the top against 1.5%
(release 1.2: 0.738% at VSS), and 1.709% for the worst sum with a partition against 2.5%. The
pending rows still give release 1.2's 0.738%.

The ``runs/signoff.csv`` that the run's ``--record`` runs wrote is committed with this record. The
census, the outline and results tables, the integration notes' hand-off figures and the layout
picture come from the same layouts in the second checkout and in a third one whose GDS equal these.

Not run for this release: a whole sign-off run of the density trials of record
``lane_clock_spread``, and a second clean ``make signoff`` with nothing beside it.

Commits after the candidate
---------------------------

Release 1.3 is commit ``68eac33``. The commits after ``b240f54`` change only ``README.md``, ``doc/``
and ``runs/``: ``eee60ad`` (flow notes), ``81d8144`` (outline table and floor plan results),
``b7286fe`` (records of the extraction gap and the clock spread, integration and flow notes),
``3cf3e46`` (hold census and picture), ``3a20572`` (sign-off figures), ``68eac33`` (this record and
the README), and the commit that names ``68eac33`` and adds these lines. ``git diff --stat b240f54
68eac33``:

::

     README.md                  | 136 +++++++++++++--------
     doc/floorplan.rst          |  60 +++------
     doc/floorplan_results.rst  |  34 ++++++
     doc/flow.rst               |  36 ++++--
     doc/integration.rst        | 270 +++++++++++++++++++++-------------------
     doc/outline_table.rst      |  46 +++----
     doc/specification.rst      |  11 +-
     runs/README.rst            |  56 ++++++++-
     runs/drc_seeds.rst         | 116 ++++++++++++++++++
     runs/extraction_gap.rst    | 234 +++++++++++++++++++++++++++++++++++
     runs/hold_census_1_3.txt   |  27 ++++
     runs/lane_clock_spread.rst | 216 ++++++++++++++++++++++++++++++++
     runs/release_1_3.rst       | 298 +++++++++++++++++++++++++++++++++++++++++++++
     runs/signoff.csv           |  46 +++----
     runs/top_routed.png        | Bin 805451 -> 797681 bytes
     15 files changed, 1307 insertions(+), 279 deletions(-)
