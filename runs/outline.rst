Outline check
=============

The outline check (``make check-outline``, in ``scripts/checks_outline.mk``) reads the layouts of the
three levels with the kit's views and the partitions' abstracts. For each partition it measures the
die and the core (the box of the rows), the area of cells and taps without fill and decoupling cells,
the macro area and the utilization (cells, taps and macros over the core). At the top it measures
the die and its ratio, where the four lanes and the collector stand, the channels between
neighbouring lanes and between each lane and the collector, and the four strips. It then derives the
outline from the measured areas: each partition's core at its target utilization (63% in the lane,
62% in the collector), the lane at its measured height and the collector at the height of the lane
stack, widths snapped up to the macro grid, and a 3:2 die that holds them with the west strip and the
channels as measured and the least east, north and south strips of the top floor plan. It prints the
derived figures beside the measured ones, and ``make outline-table OUTLINE_TABLE=PATH`` writes both
as a table for the documents.

The check fails on a missing or unreadable layout or view, on a partition whose utilization is more
than 1.0 point from its target, on a channel wider than 12 um, on a die that is not 3:2 with its long
side west to east, and on partitions that overlap or leave the die. The top floor plan snaps the die
height to 2.16 um and takes 1.5 times that as the width, which lands on the site grid, so its die is
3:2 to the database unit. A die whose width was snapped to the site grid on its own could miss by up
to one site, so the check allows the width to lie within 0.054 um of 1.5 times the height.

What we ran
-----------

No routed top layout existed yet (``build/top/final.def``), so the default run fails on the missing
file. We developed on the placed layouts of all three levels (``OUTLINE_STAGE=place``), copied to a
scratch folder ``$D`` because the flow was rewriting them. Placed layouts have no clock tree, hold
repair or fill, so their figures are not the outline's and are not recorded as results here.

::

  make -f Makefile -f scripts/checks_outline.mk check-outline

  FAIL input: build/top/final.def: missing
  FAIL derived outline: not computed, inputs missing
  outline checks: FAIL

Bad inputs
----------

Each copy below has one fault. On the unchanged copies the check fails on one line only, the placed
lane's utilization (before its clock tree and repair), so each fault shows as the line that it adds.

.. list-table::
   :header-rows: 1

   * - copy
     - fault
     - result
   * - ``top_channel15.def``
     - ``u_lane0`` moved 7.98 um north
     - fail, channel ``u_lane0`` to ``u_lane1`` 15.000 um (7.020 um unchanged)
   * - ``collector_extra.def``
     - 8,000 ``BUFx4_ASAP7_75t_L`` added, with the component count raised to match
     - fail, collector utilization 63.59% (61.03% unchanged)
   * - ``collector_extra_uncounted.def``
     - the same cells without the count
     - fail, unreadable input, no derived outline
   * - ``top_ratio.def``
     - die 3.24 um wider
     - fail, die not 3:2
   * - ``top_overlap.def``
     - ``u_collector`` moved 7.776 um west
     - fail, the collector overlaps each lane by 3.456 um
   * - ``lane_cut.def``
     - the first 8 MB of the lane layout
     - fail, no ``END DESIGN``
   * - none
     - a top layout that does not exist
     - fail, missing input

::

  sed '29221s/( 31104 224640 )/( 31104 232620 )/' $D/top.def > $D/top_channel15.def
  sed '6s/456840 304560/460080 304560/' $D/top.def > $D/top_ratio.def
  sed '25677s/( 326592 17280 )/( 318816 17280 )/' $D/top.def > $D/top_overlap.def
  head -c 8000000 $D/lane.def > $D/lane_cut.def
  make -f Makefile -f scripts/checks_outline.mk check-outline \
    OUTLINE_DEF_lane=$D/lane.def OUTLINE_DEF_collector=$D/collector.def OUTLINE_DEF_top=$D/top_channel15.def

  FAIL channel u_lane0 to u_lane1 15.000 um, at most 12 um
  FAIL ewu_collector utilization 63.59%, target 62% within 1.0 point
  FAIL input: $D/collector_extra_uncounted.def: COMPONENTS declares 40735, 48735 read
  FAIL die 460.080 x 304.560 um, 3:2 west to east, width within 0.054 um of 1.5 x height
  FAIL u_collector and u_lane0 overlap by 3.456 x 62.100 um
  FAIL input: $D/lane_cut.def: no END DESIGN, the file is cut short
  FAIL input: $D/top_final_absent.def: missing

The extra cells were added by a short ``awk`` loop before ``END COMPONENTS``, in 40 rows of 200 cells.
``make outline-table OUTLINE_STAGE=place`` wrote a table that docutils reads without a warning.

What was not checked
--------------------

- No routed top layout exists yet, so the check has not been run on the routed layouts of all three
  levels, and no figure of it is recorded.
- The grids and the least east, north and south strips are typed into the script as the floor plan
  scripts set them, and must follow them if they change.
- The derived outline keeps the measured area of the taps and of the clock tree and repair cells,
  although a different core changes both.
- Channels are measured between partition outlines. The check does not look at what the top places
  in them.

Release 1.3: one rule, in CI and sign-off
-----------------------------------------

Until release 1.2 neither ``make ci`` nor ``make signoff`` ran the outline check, and the two floor
plan scripts held the utilization targets to different rules. ``scripts/check_floorplan.py`` read the
placed layouts and failed only above the target. It also took each row as one database unit tall, so
its core was one row short and its figure about 0.26 points high. ``scripts/outline.py`` failed a
final layout more than one point from its target.

The rule now stands once in the specification (section RTL freeze and outline). Utilization counts
cells, taps and macros over the core, without fillers and decaps, and must lie within one point of
the target. ``outline.py`` holds the rule and the count (``utilization_result``, ``measure``), and
``check_floorplan.py`` imports both and applies them to the globally routed layouts, which also hold
the clock tree, the repair's cells and the stitched chains. ``outline.py`` applies them to the final
layouts. A utilization miss prints its key (``FAIL utilization-lane: ...``). ``scripts/listed.sh``
makes a failed check a listed miss in CI and in ``make signoff`` when the log ends on its verdict and
every ``FAIL`` line names a row of ``signoff/pending``.

Both checks on the layouts of two releases, run from the new scripts in the two clean checkouts:

.. list-table::
   :header-rows: 1

   * - layouts
     - lane, global route
     - lane, final
     - collector, global route
     - collector, final
     - result
   * - release 1.1 (``efaaa56``)
     - 63.38%
     - 63.39%
     - 61.85%
     - 61.88%
     - both checks pass
   * - release 1.2 (``e9e2074``)
     - 60.84%
     - 61.58%
     - 60.51%
     - 60.64%
     - both checks fail on the two utilization keys alone

The outline was fixed at RTL freeze from routed areas that held release 1.1's hold cells. Release
1.2 repairs hold only where its routed repair measures a miss, and its lane holds 302.7 um2 less of
cells and taps (7,521.0 against 7,823.7 um2). The final lane is 69.8 um2 of cells short of 62%, and
the collector 116.2 um2 short of 61%. The die goals in the locked limits fix the outline, and no cell
with a measured need is left to add, so both misses stand in ``signoff/pending`` as
``utilization-lane`` and ``utilization-collector`` with their figures and cause.

``listed.sh`` on four logs: the release 1.2 outline check's log gives a listed miss
(``utilization-collector utilization-lane``, exit 0); the same log with one key misspelt, without
its verdict line, or with an added channel failure each gives exit 1, so the step fails.
