Extraction gap: the lane's hold at FF
=====================================

In release 1.2 (commit ``ee68253``) the final stage extracted the routed lane with the router's own
extraction. Its timing read the lane's worst hold slack at FF as +6.07 ps, where the sign-off read
+1.635 ps, and at single ends the router's figure lay up to 7.5 ps higher. The routed repair keeps
a 6 ps hold margin, so a gap of that size can hide a real miss. We compared the two extractions net
by net on the worst hold paths of release 1.2's lane.

Runs
----

All figures below come from one rebuild of release 1.2's lane from a clean checkout of ``ee68253``
(``make route-lane``, synthesis to the final stage). Its flow figures match the release record
(setup +27.1 ps at SS, hold +6.1 ps at FF).

- The router's extraction is the final stage's ``final.spef`` of that build.
- OpenROAD's extraction is ``flow/extract.tcl`` of ``b240f54`` run on the same ``final.def``
  (``openroad -no_splash -threads 1 -exit flow/extract.tcl`` with ``LEVEL=lane``).
- The sign-off ran ``signoff run signoff/ewu_lane.toml --only timing -j 4`` on the same build. It
  gave hold +1.635 ps and setup +32.2 ps. Its FF, SS and TT parasitics are one file, and that file
  equals OpenROAD's extraction above after the three header lines.
- Every slack, arrival and wire delay on the two extractions below comes from the sign-off's own
  FF timing script of that run, run again in OpenROAD with only the SPEF changed. So the
  constraints (the lane's port budgets in mode ``func``), the libraries and the derates are the
  sign-off's in every column. On the sign-off's SPEF this script gave the sign-off's own slack at
  all 16,912 hold checks. The before-and-after table gives the flow's own figures.

Hold at FF on the two extractions
---------------------------------

.. list-table:: Worst hold ends at FF on the sign-off's extraction (ps)
   :header-rows: 1

   * - end
     - router's extraction
     - sign-off's extraction
     - gap
   * - ``u_merge.issue_v_value[57]$_DFF_P_/SI``
     - +6.674
     - +1.635
     - +5.039
   * - ``u_merge.issue_select[1]$_DFF_P_/SI``
     - +6.740
     - +2.430
     - +4.310
   * - ``u_buffer_u.u_head.g_head[2].entry[42]$_DFFE_PP_/SI``
     - +6.807
     - +3.937
     - +2.870
   * - ``u_merge.g_slot[0].slot_value[16]$_DFF_P_/D``
     - +9.011
     - +4.513
     - +4.498
   * - ``u_merge.g_slot[0].slot_value[4]$_DFF_P_/D``
     - +9.352
     - +4.577
     - +4.775
   * - ``u_compactor.g_stage[0].index_q[54]$_DFF_P_/D``
     - +6.716
     - +5.116
     - +1.600
   * - ``u_output.out_data[114]$_DFF_P_/SI``
     - +6.293
     - +5.393
     - +0.900

Over the 3,468 hold checks within 15 ps the router's figure is higher by +0.35 ps in the median,
+4.43 ps at the 99th percentile and +7.50 ps at most (``u_merge.g_slot[0].slot_value[5]$_DFF_P_/SI``,
+14.84 against +7.34 ps). Of those ends whose gap exceeds 3 ps, 39 of 48 lie in the merge. The
router's own worst end (``u_buffer_u.u_head.g_head[2].entry[29]$_DFFE_PP_/SI``, +6.01 ps) reads
+6.39 ps at sign-off, so its extraction also pointed the repair at the wrong ends.

Diagnosis
---------

Only the parasitics differ. With the sign-off's SPEF fixed, neither the flow's own library set
(LVT and SLVT) nor the kit's unedited SEQ libraries in place of the sign-off's copies changed any
of the 16,912 hold slacks. The sign-off's copies blank one ``when`` condition on the clock gate
cells, which does not touch a hold check. The derates are the same six lines in the flow's and
the budget constraints, and both extractions read the kit's one rule set, which has one model.

Resistance is alike in both files. A fit of every net's resistance on its wire length per layer
and its cuts per cut layer gives the same ohms per micron on M2 to M6 in both SPEFs
(29.7, 31.3, 18.0, 19.0 and 11.9), and both carry about the kit's cut resistance (the router's
17.1 and 11.7 ohms a cut, OpenROAD's 17.7 and 12.2, against the kit's 17.2 and 11.8). So the
router's extraction already had its via resistance, which is why setting the kit's cut
resistances in it changed nothing.

Capacitance differs in amount and in place. OpenROAD's SPEF has 6.1% less in all (87.1 against
92.7 pF), and fitted per layer it has 18% less on M2 and 4 to 5% less on M3 to M5, but 6% more
on M6. The larger difference is where it sits. OpenROAD's extractor keeps a straight wire as one
resistor (18,287 resistors in the lane's SPEF exceed 100 ohms, the largest 1,828 ohms). It splits
that wire's ground capacitance over both its ends, but puts all of the wire's coupling on its far
node. The router cuts its wires into pieces of at most 50 ohms and spreads all of its
capacitance along them. The timer grounds each coupling on its own node, so on a long
M6 clock trunk about half of the net's capacitance moves to the trunk's far end::

  clknet_0_clk (M6 68.7 um, M5 4.5 um, 10 cuts)
    router     10.63 fF on 24 resistors                 1054 ohm   Elmore 5.43 ps
    OpenROAD   11.28 fF, 5.65 ground + 5.63 coupling    1060 ohm   Elmore 8.04 ps
               5.43 fF of the coupling on node 23, the far end of one 817 ohm M6 resistor

On the sign-off's worst path the branch after the merge's group clock gate carries the largest
change. It lies on the capture side alone, so the common path pessimism removal does not take it
back. Wire delays at FF from the same timing runs (late, ps):

.. list-table:: Capture side of u_merge.issue_v_value[57] (ps)
   :header-rows: 1

   * - step
     - router's extraction
     - sign-off's extraction
   * - wire ``clknet_0_clk`` (M6 68.7 um)
     - 6.95
     - 8.91
   * - wire ``clknet_2_0__f_clk`` to ``clkbuf_leaf_0_clk`` (M6 131.0 um)
     - 8.55
     - 9.29
   * - wire ``clknet_0_u_merge__00415_`` (M6 138.4 um)
     - 8.03
     - 10.80
   * - buffer ``clkbuf_2_3__f_u_merge__00415_``, slower input slew
     - 25.58
     - 26.74
   * - arrival at the capture register's clock pin
     - 187.84
     - 194.65
   * - arrival at the launch register's clock pin
     - 165.67
     - 167.51

The capture clock arrives 6.82 ps later and the launch clock 1.84 ps later. The data path gets
0.37 ps faster, and the pessimism removal gives back 0.26 ps and the library's hold time 0.04 ps,
which leaves the gap of 5.04 ps. The shared trunk up to ``clkbuf_2_0__f_clk`` moves both sides
alike. A trunk's driver sees less of the far capacitance through the wire's resistance, so its own
delay falls a little (``clkbuf_0_u_merge__00415_`` 15.83 against 15.32 ps), but the wire gains
more. The largest single gap follows the same pattern
through ``clknet_0_u_merge__00418_`` (M6 87.6 um, wire delay 9.52 against 12.44 ps), where one
node at the end of the long resistor holds 9.6 of the net's 13.3 fF of coupling. Over the lane's
514 clock nets, the 16 with at least 50 um of M6 gain a median 1.6 ps of Elmore delay in
OpenROAD's SPEF, and the 270 with under 10 um gain none. The leaf and data nets on M2 and M3
carry 3 to 16% less capacitance there, which moves their wire delay by under 0.1 ps and their
drivers by up to 0.4 ps.

We split the gap on the worst end with two altered SPEFs, timed as above. Scaling each net of the
router's SPEF to OpenROAD's total for that net moves the slack from +6.674 to +6.005 ps.
OpenROAD's SPEF with every coupling grounded half on its node and half on the near end of its
wire gives +5.639 ps, against +1.635 ps with the couplings where the extractor puts them. Over
the checks within 15 ps, that split alone brings the largest gap from 7.50 to 2.62 ps. Grounding
each coupling on its own node changes no slack by more than 0.001 ps, so the timer sees the
couplings as grounded capacitance and no crosstalk enters these figures.

Fix
---

Release 1.3's candidate (``8118fa6``, tool notes ``b240f54``) extracts the final DEF with
OpenROAD's extractor as the sign-off does (``flow/extract.tcl``), with the kit's rule set, the
couplings kept where the extractor puts them and the kit's cut resistances from the platform's RC
script. The routed repair still extracts with the router while it edits the database, and keeps its
margin of 6 ps at FF against the gap measured above, so the final stage's figures show any end
that the gap leaves short. The final stage of ``b240f54``, run on release 1.2's routed lane, wrote the same DEF as
release 1.2, and a SPEF equal to the sign-off's after its header.

.. list-table:: Release 1.2's lane, before and after (ps)
   :header-rows: 1

   * - run
     - extraction
     - hold at FF
     - setup at SS
   * - flow, release 1.2 (``ee68253``)
     - router's
     - +6.07
     - +27.1
   * - sign-off, release 1.2
     - sign-off's
     - +1.635
     - +32.2
   * - flow, final stage of ``b240f54`` on the same routed lane
     - OpenROAD, as the sign-off's
     - +1.64
     - +31.7

The flow reports two decimals. The fixed flow's ten worst hold ends agree with the sign-off's
within 0.05 ps at the eight ends launched from registers. The other two start at the
``scan_in[0]`` and ``in_m_data[3]`` ports, whose constraints differ between the flow and the port
budgets. They were not traced further.

On release 1.3's own layouts the clean checkout's ``make signoff`` of ``b240f54`` compares the
final stage's worst hold at FF, under the flow's constraints, with the whole sign-off runs, under
the port budgets at the partitions:

.. list-table:: Release 1.3's candidate, hold at FF (ps)
   :header-rows: 1

   * - level
     - final stage
     - sign-off
   * - lane
     - +2.7
     - +2.723
   * - collector
     - +2.4
     - +2.412
   * - top
     - +5.2
     - +5.218

Attempts that did not close the gap
-----------------------------------

- The kit's cut resistances in the router's extraction (not rerun for this record). Its SPEF
  already carries about those values (above).
- The router's extraction with its couplings kept. Rerun on release 1.2's final database, it
  listed 515,141 couplings but spread them along each wire like its ground capacitance, and every
  hold slack stayed within 0.011 ps of the run without them.

Not checked
-----------

- Only mode ``func`` at FF was compared net by net, and only on release 1.2's lane. Shift mode at
  FF gave the same hold figures end by end. At SS the router's extraction read setup 4.6 ps lower
  than the sign-off at the worst end (+27.6 against +32.2 ps), and those paths were not compared
  net by net. The collector and the top were not compared between the extractions.
- The per-layer capacitances are fitted over all nets from the DEF's wire lengths, since neither
  SPEF names a layer. The split of each net's resistance into wire and via uses the kit's value
  for each cut.
- The Elmore figures come from the SPEF's resistor tree with couplings grounded. The wire delays
  and slacks are the timer's.
- No crosstalk analysis was run, and no third extraction says which of the two is closer to the
  layout. The sign-off's extraction is the one that counts.
- The router's other extraction settings (coupling reach, context depth, segment length) were not
  tried.
