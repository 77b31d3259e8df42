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

Frozen build at hand-off
------------------------

``make flat-timing`` on the routed layouts on disk when the hand-off views were written (lane
netlist sha256 ``e2ec14ba``, collector ``f3c497e5``, top ``054aae02``; SPEF ``65588a5a``,
``1a343db3`` and ``4054882f``), with the closure changes after ``25ff0fb`` still in the working
tree. The reports are in ``build/flat/``. Slacks in ps.

::

         run      clocks  setup_wns  setup_tns  setup_viol  hold_wns  hold_tns  hold_viol  cross_setup  cross_hold  clk_offset  unannotated  check_setup  seconds  result
   func_slow  propagated       2.09       0.00           0     13.83      0.00          0         2.09       87.62       25.92            0            1      8.2    PASS
   func_fast  propagated     234.29       0.00           0      3.27      0.00          0       234.29       44.15       31.13            0            1      8.0    PASS
  shift_slow  propagated     375.18       0.00           0     13.83      0.00          0      4870.34       87.62       25.92            0            0      8.2    PASS
  shift_fast  propagated     426.41       0.00           0      3.27      0.00          0      5288.86       44.15       31.13            0            0      8.1    PASS

Every run passes. The shift runs pass the constraint check since both resets are launched at their
clock's edge in shift mode (``d74ab5f``). The functional check still lists ``rst_n`` and
``ring_rst_n`` without an input delay, which the flat check accepts. The worst setup path at SS
leaves the collector for an east port:

::

  Startpoint: u_collector/u_east.east_data[52]$_DFF_P_
  Endpoint: east_data[52] (output port clocked by clk)
                   40.68    1.86  972.23 v east_data[52] (out)
                          -30.00 1389.05   clock uncertainty
                           15.27 1404.32   clock reconvergence pessimism
                         -430.00  974.32   output external delay
                                    2.09   slack (MET)

Paths across the partition boundaries, from ``boundary.rpt``:

::

  func_slow
  instance       setup_ps    hold_ps  worst setup path; worst hold path
  u_lane0           14.79      90.89  u_ingress_m.wr_data_q[56]$_DFF_P_/QN to u_lane0/u_input.wr_m_data[56]$_DFF_P_/D; scan_in[1] to u_lane0/u_merge.issue_v_value[64]$_DFF_P_/SI
  u_lane3            7.76      90.36  u_ingress_u.wr_data_q[44]$_DFF_P_/QN to u_lane3/u_input.wr_u_data[44]$_DFF_P_/D; scan_in[14] to u_lane3/u_buffer_u.u_head.g_head[4].entry[37]$_DFFE_PP_/SI
  u_collector        2.09      98.73  u_collector/u_east.east_data[52]$_DFF_P_/QN to east_data[52]; east_ready to u_collector/u_east.skid_valid$_DFFE_PP_/D
  func_fast
  u_lane1          245.61      44.15  scan_in[4] to u_lane1/u_input.wr_m_data[70]$_DFF_P_/SI; scan_in[5] to u_lane1/u_merge.issue_v_value[64]$_DFF_P_/SI
  u_collector      234.29      45.94  scan_in[16] to u_collector/g_band[3].u_band.join_data[47]$_DFF_P_/SI; u_reset_control.collector_q_n$_DFF_P_/QN to u_collector/rst_q_n$_DFF_P_/D

The worst hold path at FF (+3.27 ps) lies inside lane 3, from ``u_output.out_data[215]`` to
``u_output.out_valid``.

Register clock arrival at SS, from ``clocks.rpt``:

::

  clock     level        kind        pins early_min  late_max      mean    spread    vs_top
  clk       top          registers   3544    428.64    543.48    491.65    114.84      0.00
  clk       u_lane0      registers   7882    452.80    583.29    512.86    130.49     21.21
  clk       u_lane1      registers   7882    446.02    575.59    505.62    129.57     13.97
  clk       u_lane2      registers   7882    457.03    588.48    517.57    131.45     25.92
  clk       u_lane3      registers   7882    447.55    577.81    507.50    130.26     15.85
  clk       u_collector  registers  12489    415.03    543.81    488.64    128.78     -3.01
  clk       u_collector  macros         8    407.83    523.23    457.21    115.41    -34.44
  ring_clk  top          registers     28     67.29     80.30     73.75     13.01      0.00

In the flat session the mean clock arrival that the constraints take is that of every register of
the block, lanes and collector included, where the top's own sign-off counts its own registers
alone (491.65 ps here). The flat run therefore counts the block's port delays from a later
reference than the top's sign-off, by up to 30 ps on the layouts of this record. An earlier top of
the same closure work missed by 0.36 ps at SS on ``west_u_valid`` in the flat run for that reason,
while it met the path alone. Whether the flat run should count the block's ports from the top's
registers alone is open.

The ECO build's flat run (the frozen top and collector, the ECO lane in all four places) had not
been made when this was written.

Port budgets from the flat run
------------------------------

``make handoff`` measures, on the same flat design at SS and FF, each partition pin's delay outside
the partition against the partition's mean register clock arrival (``flow/handoff_budgets.tcl``),
takes each partition's own port slack under its sign-off constraints from the hand-off sessions,
and places the budgets between the two (``scripts/port_budgets.py``, derivation in the integration
notes). ``make check-budgets`` then holds the flat design to those budgets. On the frozen build it
fails at SS on three groups and passes at FF:

::

  line delay            ports   top late  own late    max  own early top early    min  flat setup flat hold  note
    25 set_input_delay    661     647.35    574.84    574     -40.59    -11.46    -25        7.76     65.17  conflict
    41 set_input_delay      4     665.54    592.82    592     -33.32    -23.87    -30       62.77     44.15  conflict
  (collector)
    32 set_output_delay   518     767.92    701.06    701     -25.31     42.70     10        2.09     62.97  conflict

These are the lanes' write bus and test inputs and the collector's east beats, where the top's
delay outside exceeds what the partition leaves under its own sign-off constraints, although flat
timing meets each of them. The split cannot carry the difference between the registers' own clock
arrivals and a reference register's late or early one (21 ps in the lane at SS), nor the clock
reconvergence credit of the clock trunk that top and partition share (26.43 ps on the worst
write-bus path). They stay open.

On an earlier top of the same closure work the check failed at SS on 32 pins, the first
``u_lane0/in_m_data[102] takes 581.75 ps outside, over its budget of 574``, and passed at FF. A
doctored collector budget (write half-beats at 150 ps in place of 480 ps) failed the check at FF on
212 pins, the first ``u_collector/in_count[6] takes 152.25 ps outside, over its budget of 150``. The
flat sessions took 9 to 12 s each, the whole of ``make handoff`` 1 min 54 s.

Hand-off constraints against the sign-off constraints
-----------------------------------------------------

Each hand-off SDC (``flow/handoff_sdc.tcl``) is read in a session of its own on the level's routed
database and SPEF, and its slacks are compared with those of the sign-off constraints: every port's
setup and hold slack within the range that the resolution allows (exact for an input, within the
reference register's derate spread for an output), and the 500 worst paths between registers, and
the 500 worst through the banks, SRAMs or partitions, with the same slack to 0.01 ps. All 24 hand-off
files of the frozen build passed. Bad inputs, each a copy of the lane's functional SDC at SS:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - write-bus input delay 10 ps early
     - FAIL on 661 ports: ``in_m_count[0] setup slack 50.167, was 18.839: a change of 31.33 outside 21.33 to 21.33``
   * - the virtual clock's source latency 50 ps short
     - FAIL on 554 port slacks: ``m_credit[0] setup slack 57.477, was 107.193``
   * - the banks' late derate removed
     - FAIL on 362 paths: ``block setup path to u_buffer_u.u_head.g_head[0].entry[16]$_DFFE_PP_/D: slack 140.037, was 129.138``
   * - the scan outputs' delays removed
     - FAIL on 8: ``scan_out[0] setup slack Inf, was 122.427``
   * - hold uncertainty 4 ps in place of 8 ps
     - FAIL on 1,667

The removed derate passed at first, when only port slacks and the 1,000 worst paths between
registers were compared, since no bank path ranks among them. The comparison now takes the paths
through the banks, SRAMs and partitions apart.

The hand-off also fails when a layout or view that it copied was rebuilt while it ran. It did so
once on a top whose GDS was merged again during the run (``build/top/final.gds changed during the
hand-off``), and the run above was made with no flow running.
