Hold cells of release 1.1 and the trials toward release 1.2
============================================================

Release 1.2 is to place hold cells for a measured need and put the freed area to the lane's setup
margin. This record gives the census of release 1.1's hold cells, the causes that the census and
the path reports show, and the trials that led to release 1.2: a hold repair once on the extracted
routed database (trials L1 to W3), and scan chains stitched by clock leaf after the tree (trials
S1 to S5). Release 1.2's own figures are in the record ``release_1_2``.

Census of release 1.1
---------------------

``make hold-census`` (``flow/hold_census.tcl``, ``scripts/hold_census.py``) follows every chain of
hold cells in a routed level along its worst hold path, on the sign-off's extracted parasitics and
sign-off constraints, in both modes at FF and SS, each in a session of its own. A hold cell is a
cell of the hold masters ``HB1`` to ``HB4`` or a buffer that hold repair inserted. A chain is needed
at a corner if its slack less its own delay misses there. ``runs/hold_census_1_1.txt`` is the full
table of release 1.1 (the clean checkout of ``efaaa56``). The table script stops with an error on a
missing session file and on a chain missing from one mode or corner (both tried once). Its largest
classes:

.. list-table:: Release 1.1, largest classes (cells; slack in ps at FF)
   :header-rows: 1

   * - level
     - endpoint from startpoint
     - cells
     - placed after the tree / global route / routed repair / port buffers
     - needed at FF
     - not needed anywhere
     - hold slack left, median
   * - lane (6,672)
     - scan input SI from a register
     - 3,407
     - 2,803 / 581 / 23 / 0
     - 1,374
     - 2,033
     - 18.2
   * -
     - D from an input port (write bus)
     - 2,672
     - 1,335 / 768 / 0 / 569
     - 2,671
     - 1
     - 46.8
   * -
     - D from a register
     - 575
     - 356 / 208 / 11 / 0
     - 0
     - 575
     - 30.0
   * - collector (8,691)
     - scan input SI from a register
     - 5,890
     - 4,406 / 1,484 / 0 / 0
     - 1,252
     - 4,638
     - 17.5
   * -
     - D from an input port
     - 1,161
     - 711 / 425 / 0 / 25
     - 507
     - 654
     - 18.3
   * -
     - bank input from a register
     - 1,051
     - 1,041 / 10 / 0 / 0
     - 902
     - 149
     - 31.0
   * - top (8,237)
     - D from an input port (west ingress)
     - 5,478
     - 4,242 / 1,213 / 8 / 15
     - 5,459
     - 19
     - 22.5
   * -
     - east output from the collector
     - 1,851
     - 496 / 47 / 1,306 / 2
     - 1,532
     - 319
     - 61.2
   * -
     - D from a register
     - 461
     - 61 / 42 / 358 / 0
     - 0
     - 461
     - 19.5
   * -
     - scan input SI from a register
     - 440
     - 20 / 303 / 117 / 0
     - 76
     - 364
     - 17.5

Every class is needed at FF if at all; SS needs a chain only where FF does (lane write bus, top
ingress) or in a few chains. The clock relation of the SI links is two leaves behind different clock
gates in nine of ten, with a median skew of +0.5 to +0.8 ps at FF; in trial L3 the 24 links under one gate needed as
much as the others (median -4.9 ps without their cells, against -3.0 ps), so the gates' places are
not the cause. The port classes are registers against the mean arrival that
the port delays count from.

Causes, with the paths that show them
-------------------------------------

Over-fix from the estimates before routing. A lane SI link across two clock gates (release 1.1, FF,
sign-off parasitics) leaves 62.8 ps of hold slack after four hold cells placed after the tree:

::

   154.8 ^ u_merge.g_slot[2].slot_value[2]$_DFF_P_/CLK
   198.7 v .../QN
   240.8 v hold6662/Y (HB4xp67)  251.9 hold12040 (HB1)  261.4 hold12489 (HB1)  272.2 hold14146 (HB1)
   272.2 v u_op2.out_result[6]$_DFF_P_/SI
   205.4 capture clock, +8.0 uncertainty, -10.2 reconvergence, +6.3 library hold: required 209.4
   slack +62.8

A lane write-bus input keeps four cells (port buffer ``HB2`` and ``HB3``, ``HB4``, ``HB4``: 103 ps
at FF) and 50.2 ps of slack against its budget (``in_m_count[2]`` to ``u_input.wr_m_count[2]``).
Trials L1 to L3 below show the source: with the margins of the repairs after the tree and after
global route at 0 in place of 5 ps, the lane kept 6,017 hold cells (a repair on estimates pads
beyond its margin); with no hold repair before the routed database it kept 2,975.

Padding of ends that meet hold. The routed repair of release 1.1 put 1,306 cells on the top's east
outputs, which left them 61.2 ps of slack at FF. A trial session on the top's routed database
before that repair, with every net extracted, read ``east_data[470]`` at +26.2 ps, and the repair
still buffered it. Of the 521 east outputs, 520 received one to four hold cells. With the repair's
option to repair only the ends that miss the margin, 5 did (the option is named in
``tools/README.rst``):

::

   329.3 ^ u_collector/east_data[470]   344.9 wire19768   354.4 wire18140
   371.5 output1745 (HB2)   394.5 hold21033 (HB3)   413.6 hold8677 (BUFx2)   414.7 east_data[470]
   required 345.2 (reference register 346.1, +8.0 uncertainty, -8.9 reconvergence); slack +69.4

The ingress need is real. The top's west inputs count from the reference register's early clock
arrival (304.2 ps at FF) and are captured on the late arrival of an ingress register behind its
clock gate (350.6 ps): 46 ps of the spec's 5% derates and the gate's branch on a 570 ps (SS) tree,
plus 8 ps of uncertainty and 5.6 ps of library hold, against a port path of 20 ps. It needs about
40 ps a chain, which is two to three hold cells.

The margin is needed in part. On one layout of the lane (trial N1), the sign-off's extraction read
an endpoint's hold slack at FF 0.5 ps lower than the flow's own in the median, 3.8 ps lower at the
1% tail and 5.7 ps at the worst, over 4,807 endpoints within 15 ps. With a 2 ps margin, six SI
links missed hold at sign-off by up to 1.14 ps. A 6 ps margin on the routed repair covers the
measured spread; the trials with it (M6 and later) have no hold miss in the flow.

Trials
------

Each trial rebuilt the levels named from the same synthesized netlists, at the flow's pinned
thread count of 4 unless stated, and each figure is the flow's own (the ``final`` stage on its own
extraction; hold cells by ``scripts/hold_census.py`` on the flow's extraction). Release 1.1's
figures are from its clean run: lane 6,672 hold cells, setup +9.9 ps (flow), overflow 111 tracks;
collector 8,691, +69.4 ps (flow; the port-bound paths), 1; top 8,237, +50.3 ps, 1.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - lane
     - collector
     - top
   * - L1
     - hold margins 0 (after the tree, after global route)
     - 6,017 (hold inserted names), setup +1.2
     - -
     - -
   * - L2
     - no hold repair after the tree; margin 0 after global route
     - 4,429, setup +0.7
     - -
     - -
   * - L3, T3 (T3 at 6 threads)
     - no hold repair before the routed database; the routed repair extracts every net
     - 3,636, setup +6.8, overflow 86
     - 4,004, +58.6, 2
     - 6,051, +60.7, 2 (release 1.1's partitions)
   * - N1 (6 threads)
     - L3 with hold repaired only at the ends that miss the 2 ps margin; lane setup margin 10 ps
     - 2,567, +16.4, 7
     - 2,064, +58.6, 2
     - 4,211, +50.2, 7
   * - M6
     - N1 with a 6 ps hold margin
     - 3,490, +16.4, 124
     - 4,785, +58.5, 2
     - 5,108, +26.0, 6
   * - T4
     - M6 with the port taps reaching registers behind a multiplexer (ingress beat registers)
     - 3,393 (names), +44.2, 125
     - 4,428 (names), +67.3, 3
     - 6,554 (names), +6.3, 22
   * - W2
     - M6 with the partitions' scan inputs repaired against 45 ps early, and 50 ps of setup kept at
       the top's routed repair
     - +22.2, 85
     - +35.7, 3
     - -8.8 (scan_in[16] to the collector's scan input), 5
   * - W3
     - W2 with the early scan input repair in the lane alone
     - 3,506, +22.2, 85
     - 4,785, +58.5, 2
     - 5,327, +58.6, 6
   * - S1
     - W3 with the partitions' chains stitched after the tree, leaf by leaf in the order of each
       leaf's mean place
     - overflow 217
     - overflow 4
     - -
   * - S2
     - S1 with each next flop the nearest one left, a flop on another leaf counting 10 um more
       (the top's chains too)
     - 1,577 (inserted), +20.7, 88
     - 1,636 (inserted), +33.1, 1
     - 4,398 (inserted), +57.5, 14
   * - S3
     - S2 with the hold checks lifted while setup is repaired before the routed database
     - 1,588 (inserted), +14.9, 99
     - 900 (inserted), +59.5, 2
     - -
   * - S4
     - S2 with the lane's ``out_hold`` and ``out_credit`` repaired against 20 ps early
     - 1,627, +27.1, 85
     - 1,637, +33.1, 1
     - 5,638, +53.7, 4
   * - S5
     - S4 with the top's chains stitched by location at placement, as in release 1.1
     - 1,627, +27.1, 85
     - 1,637, +33.1, 1
     - 5,044, +56.3, 1
   * - S6
     - S5 with the collector's half-beat inputs repaired against 10 ps early at every stage
     - as S5
     - overflow 3
     - -
   * - S7
     - S6 with the hold checks lifted while setup is repaired before the routed database
     - overflow 99, +14.9
     - overflow 2
     - overflow 23
   * - S8
     - S5 with the collector's half-beat inputs padded against 10 ps early by the routed repair
       alone
     - as S5
     - 1,934 (inserted), +33.1, 1
     - +21.7, 18
   * - S9
     - S8 with no repair buffers against crosstalk at the top
     - as S5
     - as S8
     - 4,962 (inserted), +67.8, 1
   * - S14
     - S9 with the routed repair padding the top's east outputs against 22 ps early and its west
       readies against 36 ps
     - as S5
     - as S8
     - 4,951 (inserted), +68.0, 1
   * - S15
     - S14 with the collector's routed repair taking its scan inputs as 715 ps late
     - 1,627, +27.1, 85
     - 2,098, +2.5 (against the 715 ps), 1
     - 6,629, +73.5, 1

Trial N1 halves every level but the top (38%, 24% and 51% of release 1.1's cells), and the
command's timing group on its lane missed hold on six SI links (above). M6 closes hold in the flow
at 52%, 55% and 62%; its sign-off timing was started and stopped for W2, so it was not read. T4 moved more gates
but gave the top more hold cells and 22 tracks of overflow, and was dropped.

Port budgets of the trials. ``make budgets`` on N1 and M6 left one window empty: the lane's
``scan_in[0]``, where the top's scan input arrives up to 16 ps (N1) and 38 ps (M6) before the
lane's mean and the lane allows 5.7 ps and 31.9 ps. The top's arrival follows what the lane's view
allows, so W2 repaired the partitions' scan inputs against 45 ps early in the flow. That raised the
collector's setup requirement at its own scan inputs (40.2 ps library setup) and the top missed
setup by 8.8 ps on ``scan_in[16]`` to ``u_collector/scan_in[0]`` in the flow's functional mode. W3
keeps the early repair to the lane alone (``constraints/ewu_lane_flow.sdc`` on the branch): the
lane's scan input window opens (lane allows -55.5 ps, the top gives -46.2 ps) and the top meets
setup, but 36 of the collector's east outputs have no window in the shift mode (the collector
allows about -31 to -36 ps, the top gives 2 to 8 ps less) and flat shift timing misses hold by
3.34 ps. The top's flow constraints now repair the east outputs on the shift mode's 4 fF load
and against 15 ps early, since flat timing measures them from the mean arrival of all the
registers, which lay 18.9 to 19.6 ps after the top's own in every east output's path.

Scan chains by clock leaf
-------------------------

Nine in ten of W3's scan input hold cells sat on links between two clock leaves: release 1.1 cut
the chains by location before the tree, and 55% of the lane's links and 62% of the collector's
joined two leaves, whose paths lose most of the reconvergence credit. A link on one leaf keeps the
whole tree's credit, and its hold slack at FF is about the flop's clock-to-output less 8 ps of
uncertainty and the library's hold time, some 25 ps. The partitions now stitch their chains after
the tree (``flow/stitch.tcl``, from ``flow/cts.tcl``).

* S1 took each leaf's flops together, the leaves in the order of their mean place. It doubled the
  links' length (lane 21,755 to 44,178 um, collector 18,964 to 48,667 um, 350 and 381 links over
  20 um), and the lane's overflow rose to 217 tracks. Dropped.
* S2 takes each next flop as the nearest one left, a flop on another leaf counting 10 um more. The
  links between two leaves fell to 526 in the lane and 654 in the collector, and the links'
  length to 14,207 um and 27,200 um. The lane's and collector's overflow stayed at 88 and 1. Their
  scan input hold cells fell from 2,136 to 231 and from 3,514 to 274 (W3 to S5, whose partitions
  are S4's).
* The setup repair before the routed database also pads the ends that miss hold by far on the
  estimates. None of its options tried left that out (``-skip_last_gasp``, ``-skip_cell_moves``,
  ``-sequence``, ``-max_iterations 0``, a hold margin of -1 ns). In S2 it placed 289 cells in the
  collector after the tree and 938 at global route, most at the bank inputs (859 of the
  collector's bank input cells in S5 are from there). S3 lifted the hold checks by a hold
  uncertainty of -1 ns while setup was repaired: the collector then took 900 hold cells in all,
  but its overflow rose to 2 tracks and the lane's setup fell to +14.9 ps, so S3 was not taken.
* S2's budgets left one window of the lane empty (``out_hold``: the collector's side came 11.8 ps
  early, the lane allowed 10.5 ps). S4 repairs the lane's ``out_hold`` and ``out_credit`` against
  20 ps early in its flow constraints.
* Stitched after the tree, the top's registers were placed without their links. Its tree's mean
  arrival rose from 542 ps (W3) to 647 ps at SS, and the west ingress took 5,035 hold cells
  against 4,131 in W3 (S4). S5 stitches the top's chains by location at placement again, as in
  release 1.1: its mean arrival is 565 ps, the ingress class 3,925 cells and the overflow 1 track.

Budgets and flat timing of the new layouts
------------------------------------------

* The early run of the sign-off command refused S5's collector budgets: the half-beat inputs
  needed 1.05 ps after the collector's mean arrival, so their minimum delay was 15 ps, where the
  limits allow none above 0. Repaired against 10 ps early at every stage (S6), the collector's
  overflow rose to 3 tracks. S8 gives that constraint to the routed repair alone
  (``constraints/ewu_collector_routed.sdc``), so that placement, the tree and global route stay as
  in S5: overflow 1, 297 more hold cells at the routed repair.
* The top, rebuilt on S8's collector views, overflowed by 18 tracks in the west strip. Its repair
  after global route had buffered 3,737 nets into or over the partitions against crosstalk, which
  no limit asks for: 4,706 buffers, most of them in the strip. Without them (S9) the overflow is 1
  track, and the share of the die above the router's capacity fell from 1.0% to 0.6%.
* Flat timing then missed hold at FF by 3.76 ps at the east outputs (shift) and by 0.43 ps at
  ``west_m_ready``. Flat timing reads these ports against a reference register among all the
  registers, and their hold slack came 24.8 to 25.3 ps (east) and 39.5 ps (west readies) lower
  than in the top's own timing; the reference of ``west_m_ready`` there is a lane register behind
  a clock gate, which shares less of the tree with the launch. The top's routed repair now pads
  them against 22 ps and 36 ps early (``constraints/ewu_routed.sdc``, S14): flat FF hold +6.07 ps
  (functional) and +2.98 ps (shift).
* S14's collector read +25.0 ps of setup at sign-off, below release 1.1's +27.2 ps. The worst path
  is ``scan_in[0]`` to the first flop of chain 0 through one ``BUFx2``: the budget there is 685 ps,
  the 5 ps step nearest the middle of the window between the top's latest arrival (670.9 ps) and
  the collector's own (701.0 ps). The collector's routed repair now takes its scan inputs as 715 ps
  late, which it meets only by a faster path (S15): its own latest arrival moved to 727.9 ps, the
  budget to 695 ps, and the sign-off setup to +37.5 ps.
* The top, rebuilt on S15's collector views, drew a tree with a mean arrival of 595 ps at SS
  against 571 ps in S14, and its west ingress took 5,197 hold cells against 3,925 (S5). The top's
  ingress class follows its tree's latency from draw to draw.

S15 is release 1.2's flow. Census on the flow's extraction (S15, ``scripts/hold_census.py``):

.. list-table:: S15, largest classes (cells)
   :header-rows: 1

   * - level
     - endpoint from startpoint
     - cells
     - placed after the tree / global route / routed repair / port buffers
     - needed at FF
   * - lane (1,627)
     - D from an input port (write bus)
     - 1,330
     - 0 / 0 / 1,311 / 19
     - 1,329
   * -
     - scan input SI from a register
     - 231
     - 8 / 2 / 221 / 0
     - 126
   * - collector (2,098)
     - D from an input port
     - 963
     - 135 / 177 / 487 / 164
     - 495
   * -
     - bank input from a register
     - 859
     - 152 / 620 / 87 / 0
     - 799
   * -
     - scan input SI from a register
     - 274
     - 2 / 139 / 133 / 0
     - 116
   * - top (6,629)
     - D from an input port (west ingress)
     - 5,197
     - 4 / 0 / 5,181 / 12
     - 5,192
   * -
     - east output from the collector
     - 973
     - 24 / 2 / 500 / 447
     - 846
   * -
     - scan input SI from a register
     - 392
     - 0 / 0 / 392 / 0
     - 264

The command's timing group on S15's layouts, against S15's budgets, read setup +32.2 ps and hold
+1.6 ps (lane), +37.5 and +2.4 ps (collector), and +122.3 and +5.0 ps (top), at SS and FF.

What stays open
---------------

- The top's west ingress keeps 5,197 hold cells (S15), 95% of release 1.1's class and more than
  half the top's count of release 1.1 alone; the top as a whole keeps 80% of release 1.1's. The
  class follows the top's tree: 3,925 cells at a mean arrival of 565 ps (S5), 5,197 at 595 ps
  (S15). Four attempts on the class missed half: repair on extraction only (L3, T3), repair only
  the ends that miss (N1, M6), port taps that reach the beat registers (T4), and the top's chains
  stitched by leaf (S2, S4), which lengthened its tree. The class's need is real (above): about
  40 ps a chain from the spec's derates on a tree of 565 to 595 ps, the gates' branches, 8 ps of
  uncertainty and the library's hold time.
- The flow's extraction reads hold up to 5.7 ps more than the sign-off's; the cause was not found
  (setting the kit's via resistances on the cut layers, and extraction with couplings, did not
  narrow it), and the routed repair keeps a 6 ps margin for it.
- The setup repair before the routed database still pads ends that miss hold by far on the
  estimates, which in the collector are most of its bank input cells (above).
