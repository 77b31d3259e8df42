Release 1.4: partition outlines from the utilization targets
============================================================

Release 1.3's lane (60.79% globally routed, 61.53% final) and collector (60.51%, 60.64%) lay below
their bands of 63% and 62% within one point, on an outline sized at RTL freeze from routed areas
that still held release 1.1's hold cells. The die is fixed at 463.32 x 308.88 um; the partitions
inside it are floor plan. These runs take each partition's width from its target and its measured
areas, keep its height, pin edges, macro row or bands and regions, and give the freed width to the
top's west strip (Brant-EWU specification, section RTL freeze and outline; floor plan notes, section
Outline).

Every figure below is from the flow's own stage logs in the build folder, at the slow corner for
setup and the fast corner for hold; the final stage extracts as the sign-off does. Release 1.3 is
the candidate ``b240f54``. The sign-off figures of release 1.4 are in its release record.

Outline
-------

- Lane 287.712 um (core 283.392 um), collector 124.848 um (core 120.528 um): the points on the
  0.432 um macro grid nearest the targets on release 1.3's final areas (lane 7,512.2 um2 of cells
  and taps for 6,306.2 synthesized, collector 7,347.6 for 5,762.5). On release 1.3's globally routed
  areas they give 62.27% and 61.81%.
- Top: die as fixed, east strip at least 5.832 um, channel at least 4.32 um, origins snapped down to
  the 1.728 um grid. Lanes at x = 39.744 um (west strip 31.104 to 39.744 um), collector at
  x = 331.776 um, east strip 6.696 um.
- The floor plan scripts stop on a bad outline. Seen failing once each on a scratch copy: with the
  globally routed growth set to 7,000 / 6,306.2 the lane script stops with "lane core width
  283.392 um gives 59.90% on the groute layout, outside 63% within one point"; with a least die
  width of 288.0 um, "lane die width 287.712 um lies outside 288.0 to 288.6 um".
- ``make check-outline`` now also holds the die to its fixed size and each partition origin to the
  grid. Seen failing once each: the candidate's top DEF with u_lane0 moved to x = 40.176 um ("FAIL
  u_lane0 origin 40.176, 224.640 um on the partition grid") and with a die of 456.84 x 304.56 um
  ("FAIL die 456.840 x 304.560 um, as fixed at RTL freeze").

Trials
------

A. New outline alone (hold margin 6 ps, the top's pads of 22 and 36 ps). The lane placed at
   +55.5 ps (release 1.3: +65.7), routed globally with 70 tracks of overflow (112) and closed at
   +46.0 / +2.1 ps. The collector placed at +84.6 ps (+112.3), but its tree left hold at -64.0 ps
   after the taps (-22.7) and the routed repair added 2,060 cells (707). The paths showed why: the
   east banks b1 and b2, whose nearest tree nets within 40 um were all late leaves, took taps at
   258 ps for a target of 131 ps, so each bank was clocked 80 ps after the registers that write
   it (``u_ram_b1.u_macro/clk`` at 195.9 ps against 116.0 ps at FF).
B. Bank taps widen their reach (``flow/clock_taps.tcl``): where no net within 40 um comes within
   30 ps of the target, the reach doubles up to 160 um. The collector's banks then lead its registers
   by 61 ps (target 60), the tree's hold after the taps is -20.2 ps and the routed repair adds 696
   cells. The lane (all banks within 30 ps at 40 um) kept its taps; its overflow is 55 tracks. Final:
   lane +37.8 / +1.3 ps, collector +7.3 / +4.7 ps, top +62.2 / +5.1 ps. Flat timing: func SS +37.93,
   FF hold +1.29 ps. The lane's worst hold end is a scan link in u_merge that the routed repair left
   at +6.1 ps on the router's extraction and the sign-off's extraction reads 4.8 ps lower. The top's
   worst setup path is east_valid, behind a hold buffer in its port buffer (output1847 sized to
   HB1xp67, 84 ps) that the pad of 22 ps asked for.
C. Routed repair margin 8 ps, pads measured again (``flow/port_offsets.tcl`` against flat timing's
   ``ports.rpt``): on trial B's layouts the gap between the top's own hold and flat hold was 9.63 ps
   at every east output and 22.8 to 28.3 ps at the west readies, so the pads became 6 and 25 ps.
   The partitions' new views made the top synthesize and place again. Final: lane +37.9 / +2.9 ps,
   collector +35.5 / +6.6 ps, top +85.9 / +5.5 ps; flat func FF hold +2.89 ps, shift FF hold
   +0.75 ps at east_data[484]. On this top the gap was 21.3 to 21.7 ps at the east outputs and 30.5
   to 33.7 ps at the west readies, the same at every port of a group: it is the distance between the
   top's own and flat timing's mean clock arrivals and follows the top's tree.
D. Pads 18 and 30 ps on trial C's top (only the routed repair and the final stage run again): flat
   shift FF hold at the east outputs +16.65 ps, top setup +65.9 ps. The repair overshoots its margin
   in steps of a hold cell, so the pad is set from C and D. The west readies read 18.5 to 22.9 ps in
   flat timing with 25 or 30 ps: the pad does not bind there.
E. Pad 10 ps at the east outputs (the candidate): top +73.8 / +5.6 ps, flat func SS +37.92, FF hold
   +2.89 ps (lane), shift FF hold +2.89 ps (lane; east outputs +4.74 ps).

.. list-table:: Before and after (flow stage logs; setup at SS / hold at FF, ps)
   :header-rows: 1

   * - level
     - placement setup
     - global route setup / hold
     - overflow (tracks)
     - routed repair cells
     - final setup / hold
     - utilization, globally routed / final
   * - lane, release 1.3
     - +65.7
     - +31.0 / -139.9
     - 112
     - 1,515
     - +36.3 / +2.7
     - 60.79% / 61.53%
   * - lane, release 1.4
     - +55.5
     - +30.8 / -136.9
     - 55
     - 1,549
     - +37.9 / +2.9
     - 62.45% / 63.28%
   * - collector, release 1.3
     - +112.3
     - +23.2 / -2.9
     - 1
     - 707
     - +6.8 / +2.4
     - 60.51% / 60.64%
   * - collector, release 1.4
     - +84.6
     - +9.2 / -2.5
     - 1
     - 927
     - +35.5 / +6.6
     - 61.65% / 61.82%
   * - top, release 1.3
     - +33.6
     - +35.4 / -58.4
     - 1
     - 4,883
     - +86.9 / +5.2
     - 78.59% / n/a
   * - top, release 1.4
     - +14.6
     - +69.5 / -102.0
     - 1
     - 4,779
     - +73.8 / +5.6
     - 76.88% / 77.14%

The global route's hold is before the routed repair, the level's only hold repair. The top's
global-route hold is lower because its flow constraints pad the east outputs; its final hold is
higher. The flow's final setup of the collector is its flow constraints' figure, not its budgets'.

Congestion
----------

.. image:: lane_congestion_1_3.png
.. image:: lane_congestion_1_4.png

The lane's overflowing gcell edges, release 1.3 above and 1.4 below (``flow/congestion_map.py`` on
the global route's report; banks green). In both, most lie at the east end of the bank row, where
the read data of the ten banks crosses to the stream heads: 36 of the 51 edges that 1.4's router
reports lie between x = 140 and 180 um (1.3: 89 of 110). The narrower lane gives the merge and the
operators less room east of the heads, yet the overflow halved; the row and the heads did not move.

.. image:: collector_congestion_1_3.png
.. image:: collector_congestion_1_4.png

The collector's map is empty in 1.4 (its last report names no edge; the log reads 1 track) and
shows one edge in band 0's channel in 1.3.

.. image:: top_congestion_1_3.png
.. image:: top_congestion_1_4.png

The top's single overflowing edge lies in the west strip by the lanes' west pins in both, now at
(36.5, 148.2) um, 3.3 um west of the lanes.

Causes of the lower figures
---------------------------

- Lane: the worst setup path (+37.9 ps) runs from a stream head's entry register
  (``u_buffer_u.u_head.g_head[2].entry[13]``) to the input register's ``row_op``, across the lane
  from the heads region to the input strip; it also sets flat func SS (+37.92 ps, release 1.3
  +45.35 ps at another path). Placement setup fell by 10 ps with the 6.9 um narrower logic area.
- Collector: placement setup fell from +112.3 to +84.6 ps and global-route setup from +23.2 to
  +9.2 ps with the 2.6 um narrower band channels; the final stage reads +35.5 ps.
- Top: the worst setup path is east_valid from the core reset synchroniser, which the tree clocks
  late (535 ps at SS), through the hold cell that the east pad asks for (+73.8 ps; +85.9 ps with a
  pad of 6 ps, which left +0.75 ps of flat hold).
