Flat timing across the hierarchy
================================

Method
------

The block is timed flat, with the top and every partition instance in one design, so that paths
across partition boundaries and the clock arrival at each level are seen as sign-off will see
them. ``make flat-timing`` runs one timer session for each mode (``func``, ``shift``) and corner
(slow, fast) through ``flow/flat_timing.tcl``, an OpenROAD Tcl script run by ``$(PLACE_ROUTE)``.

- Each session reads the final netlists of the lane, the collector and the top, links them with the
  hierarchy kept, and reads the top's SPEF at the top and each partition's SPEF at its instances
  ``u_lane0`` to ``u_lane3`` and ``u_collector``. A SPEF whose design name is not its level's
  module stops the session.
- Standard cells come from the LVT and SLVT libraries of the corner (SS or FF). The two macros have
  a typical view alone, which serves both corners with a derate of 10% early and late. Cells and
  nets take 5% early and late.
- The constraints are the mode's sign-off files, the mode's case analysis first and then the
  block's constraints. They are read with ``clock_tree_built`` set, so the clocks are propagated and
  the port delays count from the registers' mean clock arrival.
- Each session runs on four threads and writes its reports to ``build/flat/MODE_CORNER/``.

.. list-table::
   :header-rows: 1

   * - report
     - content
   * - ``inputs.rpt``
     - mode, corner, clocks, run time, the SHA-256 of each netlist, SPEF and SDC, the libraries,
       counts of leaf instances, registers and memories, masters without a timing model, units
   * - ``slack.rpt``
     - setup and hold WNS, TNS and violating endpoints, and the worst slack of each path group for
       setup, hold, recovery, removal and clock gating checks
   * - ``setup_paths.rpt``, ``hold_paths.rpt``
     - the 20 worst paths of each path group, one for each endpoint, with both clock paths expanded
   * - ``boundary.rpt``
     - the worst setup and hold path through the ports of each partition instance (its clock pin
       aside), and the 20 worst paths of each path group through any of them
   * - ``clocks.rpt``
     - early and late arrival of the rising edge at the registers and macros of each level, each
       level's mean against that of the top's registers, and the timer's latency and skew reports
   * - ``check_setup.rpt``
     - the timer's constraint check, unconstrained endpoints included
   * - ``parasitics.rpt``
     - annotation counts, drivers without parasitics by level, loaded and unloaded, and each loaded
       one by name

``scripts/flat_timing_check.py`` reads the reports of each run, prints the summary table (one line
for each mode and corner, also written to ``build/flat/summary.txt``) and exits with 1 on any of
the following.

- A report is missing, has its sections out of order, or lacks its end line.
- A line does not parse.
- A netlist, SPEF or SDC named in ``inputs.rpt`` is missing or has changed since the run, or a
  library is missing.
- A cell other than a tap, filler or decap has no timing model.
- A loaded driver has no parasitics, or only some of them.
- Setup or hold WNS is negative, an endpoint violates, a path group or check type has negative
  slack, or a path across a partition boundary does.
- The worst path of a path report differs from the WNS.
- A run with propagated clocks shows an ideal clock path or lacks the clock arrival of any level,
  or a run has ideal clocks without ``FLAT_CLOCKS=ideal``.
- The constraint check warns. Only ``rst_n`` and ``ring_rst_n`` may lack an input delay, since both
  assert asynchronously and carry a delay bound in its place (constraints, section RESETS).

Use
---

``make flat-timing`` runs the four sessions and the check; ``make flat-timing-func-slow`` and its
like run and check one. A session runs again when an input, the script or the tool version
changes. The inputs default to ``build/LEVEL/final.v`` and ``build/LEVEL/final.spef``, and
``FLAT_NETLIST_LEVEL``, ``FLAT_SPEF_LEVEL`` and ``FLAT_DIR`` point elsewhere. ``FLAT_CLOCKS=ideal``
times a netlist that has no clock tree yet, and its figures are no hand-off figures.

Development runs
----------------

The final netlists and parasitics did not exist yet. We exercised the script on the placed netlists
of all three levels, with SPEF that the place-and-route tool estimated from each level's global
route (``estimate_parasitics -global_routing``), in a scratch folder outside the repository. Their
figures are not recorded here, since neither the clock tree nor the routing was built.

- The flat design held 264,983 leaf instances (22,177 of them taps without a timing model).
- Every loaded net of the top and of every partition instance was annotated, through the SPEF's
  name map and its escaped names. The 142 drivers without parasitics were all outputs without a load.
- With ideal clocks a session took 4 to 5 s and ``make flat-timing`` 19 s. With propagated clocks,
  which we ran once to exercise the clock reports and the port delays from the mean arrival, a
  session took 8 to 10 s and the target 36 s. On the unbuffered clock nets of a placed netlist the
  propagated figures mean nothing.
- Every run failed the check on negative slack, as it should before the tree and hold repair.

Bad inputs
----------

Each bad input failed, with these messages beside the slack failures of the development data.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``setup_paths.rpt`` cut to its first half
     - the check reports ``setup_paths.rpt: cut short (no end line)``
   * - collector SPEF named but absent
     - make stops with no rule for the file, and the session alone stops with ``missing input``
   * - collector SPEF removed after the run
     - the check reports ``missing input ... (spef_collector)``
   * - top SPEF with every tenth net taken out (2,003 of 20,030)
     - the check reports 1,455 loaded nets of the top without parasitics and 156 drivers partly
       annotated
   * - collector SPEF given for the lanes
     - the session stops, since the file describes ``ewu_collector`` and not ``ewu_lane``

With a tenth of the top's nets unannotated the worst setup slack came out better than with all of
them, since a net without parasitics is timed without its wire. Only the annotation check showed it.

Routed layouts
--------------

``make flat-timing`` on the final netlists and SPEF of all three levels, with the top synthesized
on the partitions' routed views (commit ``6a25818``; 265,000 leaf instances, every loaded net
annotated). Slacks are in ps.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS
     - hold WNS
     - worst across a partition boundary, setup / hold
     - result
   * - func, SS
     - +12.84
     - +13.83
     - +12.84 / +44.39
     - pass
   * - func, FF
     - +233.63
     - +3.27
     - +236.19 / +28.22
     - pass
   * - shift, SS
     - +374.55
     - +13.83
     - +5,352.77 / +44.39
     - fail on the constraint check
   * - shift, FF
     - +425.93
     - +3.27
     - +5,592.61 / +28.22
     - fail on the constraint check

In the shift mode the constraint check lists ``u_reset_control.core_hold_n`` as unconstrained. In
test mode its only path comes from ``rst_n`` through the synchronizer bypass, and the 6 ns
``set_max_delay`` from ``rst_n`` times it (+5,588 ps at SS in the top alone), but the check does not
count a path-delay bound. It stands in ``signoff/pending`` under ``flat-timing``. The shift-mode
reset paths to the west readies, which had no time left with the bound of 3 ns, now meet it.

An earlier run, on a top that synthesis had built against old views (the top's synthesis stamp did
not name the views, fixed in ``6a25818``), missed setup by 0.53 ps at ``east_data[48]``, behind five
hold cells on the collector's east output.

The clocks of the levels, from ``clocks.rpt`` at SS (means of the register clock pins against the
top's registers):

::

  clock     level        kind        pins early_min  late_max      mean    spread    vs_top
  clk       top          registers   3544    436.62    531.33    480.23     94.72      0.00
  clk       u_lane0      registers   7882    450.01    580.26    509.95    130.25     29.72
  clk       u_lane1      registers   7882    442.69    572.30    502.31    129.61     22.08
  clk       u_collector  registers  12489    375.21    500.94    448.26    125.72    -31.97
  clk       u_collector  macros         8    364.20    462.84    405.98     98.64    -74.25

Open points
-----------

- In the shift mode the constraint check finds the data pin of ``u_reset_control.core_hold_n``
  unconstrained. With ``test_mode`` high the reset synchronizer is bypassed, so its only path comes
  from ``rst_n``, whose hold check the constraints cut.
- The clock arrival procedure that the constraints source leaves macros out of the mean by a
  property that these sessions do not set for them. Here the 48 macros count among about
  47,600 clock pins, which moves the mean by well under a picosecond but may pick a different
  reference register than sign-off.
- The reports leave out pulse width, slew, capacitance and fanout limits, which sign-off checks.
  Couplings in the SPEF are timed as grounded capacitance.
