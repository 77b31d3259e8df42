Hold cells of release 1.1 and the trials toward release 1.2
============================================================

Release 1.2 is to place hold cells for a measured need and put the freed area to the lane's setup
margin. This record gives the census of release 1.1's hold cells, the causes that the census and
the path reports show, and the trials of a new hold repair. No trial reached a release candidate
in this session: the new repair is on the branch ``hold-1.2`` (commits ``1a128eb`` and later), and
main builds release 1.1's flow.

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
3.34 ps. That is where the branch stands.

What stays open
---------------

- No release 1.2 candidate was built, and no whole sign-off run was made of a trial; release 1.1
  stands as signed off. The trials' only sign-off figures are the command's timing group on N1's
  lane and collector, against release 1.1's budgets.
- Global-route overflow grew in every trial at the collector (1 to 2 or 3 tracks) and the top (1 to
  5 or more), and the lane's varies from 7 to 125 tracks with the thread count and the trial.
  Overflow is the first figure to close on the branch before a candidate.
- The top's west ingress needs its hold cells (5,459 of 5,478 needed at FF in release 1.1); the
  trials brought them from 5,478 to 3,671 (N1), not to half. Three attempts on the class: repair
  on extraction only, repair only the ends that miss, and port taps that reach the beat registers.
- The flow's extraction reads hold up to 5.7 ps more than the sign-off's; the cause was not found
  (setting the kit's via resistances on the cut layers, and extraction with couplings, did not
  narrow it).
