Lane clock spread
=================

Release 1.2's lane clocks its registers later than release 1.1's did. Its timing view gives the
earliest and latest sink at SS as 223.8 and 319.7 ps (spread 95.9 ps), against 218.6 and 296.1 ps in
release 1.1. Release 1.2 stitched the lane's scan chains after the clock tree, so the lane was placed
without its chain links. The candidate of release 1.3 (``b240f54``) stitches them at placement again,
and stitches them once more by clock leaf after the tree.

We built the lane of each release from an empty build folder with ``make final-lane`` at
``ee68253`` (release 1.2), ``b240f54`` (candidate) and ``3ad5b79`` (release 1.1). We then read every
clock sink's arrival at SS from ``final.odb`` with the final SPEF, using the flow's functional
constraints without driving cells, as the views are written. OpenROAD on ``final.def`` gave the same
arrivals within 0.2 ps. Each layout was also extracted the other way, so that both can be compared on
one extraction.

Cause
-----

The tree follows where the registers sit, and it responds strongly to small moves:

* The candidate's placed DEF is identical to release 1.1's, byte for byte. With only the lane's
  stitch at placement turned off, the candidate's flow gives release 1.2's placed DEF and tree
  exactly. The chain links are therefore the only input that differs, and the flow repeats itself.
* Placed without its links, each register moved 0.66 um on average (median 0.49 um). The module
  boxes, the register density and the clock gates' places stayed within 0.5 um, 0.03 um and 3.8 um.
* On that placement the tree builder made 455 leaf clusters instead of 379, with 18.4 registers a
  leaf instead of 22.5. The tree grew to 514 buffers in 9 levels, against 427 in 8, and 64
  registers sit behind nine cells (buffers and a clock gate), against at most eight.
* The latest sinks are the fiber-buffer head registers at x 148 to 196 um. In release 1.2 they are
  ``u_buffer_u`` and ``u_buffer_m`` in the north half, behind eight buffers whose path runs 53 um
  east to x 220 um and back. In the candidate they are ``u_buffer_v`` in the south half, behind seven
  buffers and a clock gate.
* Putting the links into release 1.2's placement just before the tree left the tree unchanged.
  Cutting them from the candidate's did too. The builder reacts to the places, not to the links.

The release 1.2 record and the candidate's commit compare release 1.2's view, which rests on the
router's extraction, with the candidate's view, which rests on OpenROAD's extractor. On one
extraction the candidate's latest sink is about 20 ps earlier, not 12.6 ps. The change of extractor
alone puts the latest sink about 7 ps later.

Fix
---

The candidate's stitch at placement gives back release 1.1's placement and tree, and it is kept.
It does not hold the spread down in general, however. We ran seven trials on ``b240f54``, changing
the placement's target density by hand from 0.59 to 0.61, once with the lane's chains stitched at
placement and once without. Each trial was routed to the final stage. The latest sink ran 304.1 to
326.7 ps with the links and 302.5 to 340.6 ps without, and the links gave the earlier latest sink in
four of seven pairs. In six of seven pairs they did lower three figures:

* the registers' mean arrival, by 2.5 ps on average
* the hold cells, by 216 on average
* global-route overflow, which rose by 19 tracks on average

Release 1.2's tree is one of the late outcomes of this spread. The tree builder's settings that we
tried on both placements gave no better tree on both:

* a skew limit of 30 or 40 ps
* sink clusters of 20 or 30
* a cluster diameter of 25 um
* a tree built without timing
* sink slew aims of 78 to 82 ps

The spread therefore stays open, and a change of placement can move the latest sink by 20 to 30 ps
either way.

Lines from the reports
----------------------

Scan stitching after the tree (``cts.log``), release 1.2 and candidate:

::

  scan flops on clk: 7882, 7881 links, 526 of them between two clock leaves, 14207.346 um long
  scan flops on clk: 7882, 7881 links, 466 of them between two clock leaves, 14797.08 um long

Timing views at SS (``ewu_lane_slow.lib``, ``max_clock_tree_path`` and ``min_clock_tree_path`` at
the smallest input slew), release 1.2 and candidate:

::

  min 223.75  max 319.66
  min 225.61  max 307.12

Worst setup path of release 1.2 at SS (router's extraction), launched late and captured early:

::

   313.18  313.18   clock network delay (propagated)
   0.00  313.18 ^ u_merge.issue_v_value[97]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
   261.51 1213.51   clock network delay (propagated)
          27.13   slack (MET)

In the candidate the same endpoint has a launch of 311.2 ps and a capture of 255.9 ps, a skew no
smaller. Its slack is 54.7 ps through another startpoint.

Before and after
----------------

Tree figures are from the clock tree stage. Arrivals are at SS with the 5% derate taken out (view
terms). The register mean is the late arrival, with the derate. Hold cells are counted in
``final.def`` by the census's rule, less the register ``hold_q``, which that rule also matches.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``ee68253``)
     - candidate (``b240f54``)
   * - clock buffers, levels, leaf clusters
     - 514, 9, 455
     - 427, 8, 379
   * - earliest / latest sink / spread, router's extraction (ps)
     - 223.8 / 319.7 / 95.9
     - 218.7 / 299.7 / 81.1
   * - the same, OpenROAD's extractor (ps)
     - 228.6 / 326.6 / 98.0
     - 225.4 / 307.1 / 81.7
   * - registers, min / mean / max, OpenROAD's extractor (ps)
     - 267.6 / 293.7 / 343.0
     - 267.5 / 288.0 / 322.5
   * - root net, level-two net (routed um)
     - 73.4, 75.7
     - 73.6, 83.5
   * - hold cells
     - 1,626
     - 1,607
   * - setup slack at SS, router's / OpenROAD's extraction (ps)
     - +27.1 / +31.7
     - +34.8 / +36.3
   * - hold slack at FF, router's / OpenROAD's extraction (ps)
     - +6.1 / +1.6
     - +6.0 / +2.7
   * - global-route overflow (tracks)
     - 85
     - 112

The tree saves 19 hold cells, not about 95. All 200 worst setup endpoints of both builds launch
later than they capture, by 23 to 55 ps. Most of the setup gain, however, comes from changed data
paths after repair and routing, not from the clock. In the density trials setup ran +15.9 to +39.3
ps, with no consistent sign between the pairs. The hold cells that change are almost all on the
write bus into ``u_input``, whose need follows where the taps leave the port registers. They ran
863 to 1,655 across the trials.

Density trials, each pair with and without the chain links at placement:

.. list-table::
   :header-rows: 1

   * - density
     - buffers, with / without
     - latest sink (ps)
     - spread (ps)
     - hold cells
     - overflow
   * - 0.59
     - 453 / 422
     - 318.4 / 306.3
     - 83.1 / 67.1
     - 1,178 / 1,464
     - 114 / 75
   * - 0.595
     - 444 / 382
     - 304.1 / 311.0
     - 109.9 / 85.1
     - 1,548 / 1,344
     - 143 / 84
   * - 0.5975
     - 411 / 446
     - 326.7 / 323.6
     - 91.3 / 90.8
     - 1,192 / 1,655
     - 77 / 60
   * - 0.60
     - 427 / 514
     - 307.1 / 326.6
     - 81.7 / 98.0
     - 1,607 / 1,626
     - 112 / 85
   * - 0.6025
     - 422 / 467
     - 308.6 / 319.2
     - 75.8 / 113.6
     - 863 / 1,276
     - 60 / 96
   * - 0.605
     - 447 / 565
     - 311.5 / 340.6
     - 82.8 / 112.9
     - 1,007 / 1,115
     - 103 / 82
   * - 0.61
     - 440 / 448
     - 319.9 / 302.5
     - 107.1 / 66.9
     - 1,125 / 1,551
     - 109 / 103

Failed or unchecked
-------------------

* Two inverters in the candidate's lane drive nothing (``rebuffer4865`` and ``u_merge._05258_``).
  They are left over when the chains stitched at placement are stitched again after the tree.
* The census's hold-cell rule also matches the register ``hold_q``, so its counts are one high.
* One trial (density 0.595, without links) misses hold at FF by 3.4 ps on OpenROAD's extractor
  after the routed repair. That repair keeps a 6 ps margin on the router's extraction. This was not
  followed up.
* We read only SS arrivals and the flow's own constraints. FF and TT insertion delays, the shift
  mode, the sign-off's extraction, ``make hold-census``, flat timing and the port budgets were not
  run. The collector and the top were not rebuilt.
* The trials vary one input, the target density, over seven pairs. They ran with settings passed in
  by hand and are not part of the flow.
* The tree builder's response to sub-micron moves, and why its sink slew argument has no effect,
  were not explained.
