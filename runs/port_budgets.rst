Port budgets at both levels
===========================

At release 1.0 ``make check-budgets`` failed on five groups of partition ports. Each group had one
budget, and the top's worst delay outside the partition was later than what the partition's own
constraints leave. We read the paths behind each figure, split the groups whose two worst figures
come from different pins, and fixed the top's hold repair, which had padded the paths out of the
partitions. The budgets are now the partitions' sign-off constraints, and the check holds both
levels to them.

Figures are in ps from the partition's mean register clock arrival at SS, from the hand-off's flat
runs: before at the layouts of release 1.0 (the same as the hand-off run of ``dec8881``), after at
commit ``2a1bf15``.

The five groups
---------------

.. list-table:: Where each group's two worst figures come from (release 1.0)
   :header-rows: 1

   * - group
     - top's latest (pin)
     - partition gives (pin)
     - narrowest window of one pin
   * - lane write bus in
     - 607.2 (``in_u_data[77]``, lane 3)
     - 574.8 (``in_v_data[205]``)
     - -17.4 at ``in_u_data[236]``, lane 3; every other pin at least +8.4
   * - lane test in
     - 622.7 (``scan_in[2]``, lane 2)
     - 592.8 (``scan_in[0]``)
     - +43.8 at ``scan_in[0]``
   * - lane test out
     - 674.2 (``scan_out[3]``, lane 1)
     - 650.4 (``scan_out[1]``)
     - +78.0 at ``scan_out[3]``
   * - collector east beats out
     - 762.1 (``east_data[150]``)
     - 701.1 (``east_data[153]``)
     - -12.1 at ``east_data[29]``; 31 of 518 pins below zero
   * - collector test out
     - 734.0 (``scan_out[0]``)
     - 730.5 (``scan_out[1]``)
     - +32.8 at ``scan_out[1]``

The three test groups are different pins on the two sides, and every pin has room on its own. They
need budgets per port. The write bus and the east beats also had pins whose own window was empty,
where the two sides together take more than the period.

The write bus at ``in_u_data[236]`` of lane 3 (flat, SS, slack +25.7 ps with 25.7 ps of clock
reconvergence credit):

::

  535.3 ^ u_ingress_u.wr_data_q[236]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  608.2 ^ u_ingress_u.wr_data_q[236]$_DFF_P_/QN
        8 buffers of the top over 245 um, from (22.2, 263.5) to lane 3
 1101.7 v u_lane3/input288/A (HB2xp67_ASAP7_75t_L)
 1389.0 v u_lane3/u_input.wr_u_data[236]$_DFF_P_/D, after four hold cells (232 ps)

The east beats at ``east_data[29]`` (flat, SS, slack +19.4 ps):

::

  576.1 ^ u_collector/u_east.east_data[29]$_DFF_P_/QN
  641.7 v wire25983/A (BUFx2_ASAP7_75t_SL), at the collector's east pin, x = 457.4 um
        10 cells of the top: 6 repair buffers at y = 152 to 191 um, 3 hold cells
  961.3 v east_data[29] (out), 6 um east of the collector's pin

The east strip, 5.9 um wide, held 2,121 hold cells of the top for 517 east outputs. The top's own
timing gave ``east_data[29]`` 144.6 ps of hold slack at FF: those cells were not needed there.

Cause
-----

The top repairs hold twice, after the clock tree on the placement estimate and after global route
on the global route's wires. Probes of the top's databases gave these clock arrivals (late, ps):

.. list-table::
   :header-rows: 1

   * - parasitics
     - top registers' mean, FF
     - collector clock pin, FF
     - difference, FF
     - difference, SS
   * - global route
     - 431.3
     - 196.7
     - 234.6
     - 336.4
   * - placement estimate
     - 371.9
     - 207.1
     - 164.8
     - 250.4
   * - extracted (final)
     - 341.0
     - 169.4
     - 171.6
     - 262.6

On the global route's wires the top's registers sit 63 ps (FF) and 74 ps (SS) later behind the
partitions' clock pins than extraction puts them. Hold repair there therefore saw every path out
of a partition, and every output port timed from the top's mean arrival, about 63 ps short, and
inserted 5,983 hold cells. In the narrow east strip they were legalized up to 39 um from their pins,
and repair then buffered the long wires again. The placement estimate lies within 12 ps of
extraction. At the lane's pins a second cost stays in the split itself: the flat path gets the clock
reconvergence credit of the shared trunk (25.7 ps), and each level alone counts from the other's
mean arrival, so a window is about 43 ps narrower than the flat slack there.

Fix
---

* The top repairs hold after global route on the placement estimate and then returns to the global
  route's wires (``flow/groute.tcl``).
* The top keeps 50 ps of setup in hand in both repairs (``flow/cts.tcl``, ``flow/groute.tcl``), for
  the 43 ps that the split costs against flat timing.
* The partitions are untouched. Their stages ran again on the changed scripts and gave the same
  GDS byte for byte (lane ``f798e6c8``, collector ``2805a354``, ECO lane ``8b91befa``).

.. list-table:: The top, frozen build (flow's figures)
   :header-rows: 1

   * - run
     - hold cells after global route
     - overflow
     - setup, final
     - hold, final
     - router violations
   * - release 1.0
     - 5,983
     - 6 tracks on 6 edges
     - +5.3
     - +8.4
     - 0
   * - hold at global route on the placement estimate
     - 1,567
     - 2 on 2
     - +37.5
     - +8.0
     - 0
   * - and 50 ps of setup in hand (commit ``2a1bf15``)
     - 1,519
     - 1 on 1
     - +50.3
     - +8.0
     - 0

After the fix the two paths read:

::

  u_lane3/in_u_data[236]: lane pin at 871.0 (was 1101.7), flat slack +262.8 ps
  east_data[29]: port at 793.0 (was 961.3), one hold cell left, flat slack +189.1 ps

The east strip holds 1,806 hold cells, between y = 120 and 188 um. Most come from the repair after
the clock tree, which still reads ``east_data[29]`` 50.7 ps over its hold need at FF. We left them,
since every east window is now open by at least 100 ps.

.. list-table:: Narrowest window of one pin, before and after
   :header-rows: 1

   * - group
     - release 1.0
     - commit ``2a1bf15``
   * - lane write bus in
     - -17.4 (``in_u_data[236]``)
     - +31.8 (``in_u_data[3]``, top 580.3, lane 612.0)
   * - lane test in
     - +43.8
     - +61.2 (``scan_in[0]``)
   * - lane test out
     - +78.0
     - +105.1 (``scan_out[1]``)
   * - collector east beats out
     - -12.1 (31 pins below zero)
     - +100.3 (``east_data[454]``)
   * - collector test out
     - +32.8
     - +117.3 (``scan_out[0]``)

Budgets
-------

``scripts/port_budgets.py`` gives a group one budget where the group's window allows it, and each
port its own where it does not (lane write bus and lane test in, both over the maximum; the test
inputs also over the minimum). A budget is the partition's own constraint (571 ps, 0 ps) wherever
the window holds it, so the partition keeps the delays that it was built to, and otherwise the 5 ps
step nearest the window's middle. In the frozen build one write-bus port takes its own maximum (595 ps at
``in_u_data[3]``), and the lanes' four test inputs take 571, 660, 640 and 615 ps, with minima of
-50, -15, 0 and -40 ps. ``make budgets`` writes the frozen build's into
``constraints/ewu_lane_budget.sdc`` and ``ewu_collector_budget.sdc`` (and the shift mode's
``*_shift_budget.sdc``), which are committed and are the partitions' sign-off constraints, in the
ECO lane's configuration too. In the shift mode the 6 ns maximum stands. The minimum moves below 0
where the top delivers before the partition's mean arrival (write bus -25, ``out_credit`` and
``out_hold`` -20, test inputs -50 to 0 per port).

``make check-budgets`` now holds:

* the top's side, on the flat design at SS and FF in both modes, against the committed budgets;
* each partition's own timing under its committed budgets at SS, TT and FF in both modes, from the
  hand-off's sessions of its routed database;
* the flat design's own timing (``make flat-timing``, for the ECO build ``flat-timing-eco``), from
  commit ``efaaa56``.

``make check-budgets-eco-frozen`` holds the ECO build to the same committed budgets. Both passed at
commit ``073a702``:

::

  conflicts 0 (lane and collector, func and shift)
  build/handoff/frozen/lane/checks/budget_slow.signoff_slacks setup 3.843 hold 13.829
  build/handoff/frozen/collector/checks/budget_slow.signoff_slacks setup 21.062 hold 21.104
  build/handoff/frozen/collector/checks/budget_fast.signoff_slacks setup 120.654 hold 3.457

The partitions' check was seen to fail on a copy of the hand-off folder with one session's setup
slack set to -1.25 ps and on one with a hold line removed. A first version of it passed both, since
a pipe hid the failure; that was fixed before the run above.

Test pins in the functional mode
--------------------------------

The functional constraints hold ``scan_en`` at 0, and the three test groups measure no live
functional path. The flat functional run times them because the scan flop's arcs from ``SI`` carry
no condition on ``SE``:

::

  scan_in[9] (in) -> u_lane2/u_merge.issue_v_value[64]$_DFF_P_/SI        slack +144.8
  u_lane1/u_input.wr_u_data[159]$_DFF_P_/QN -> scan_out[7] (out)          slack +184.7
  u_collector/g_band[2].u_band.b_count[45][0]$_DFFE_PP_/QN -> scan_out[16] slack +110.0
  scan_in[16] (in) -> u_collector/g_band[3].u_band.join_data[47]$_DFF_P_/SI slack +78.8

A test input ends on a chain's first ``SI``, which the flop ignores with ``scan_en`` low. A test
output starts at the chain's last flop, a functional register, and ends at the block's
``scan_out`` port, which nothing reads in functional operation. The budgets treat the groups as the
timer does: they are budgeted per port in the functional mode, so that the partition's sign-off and
the top both keep them timed, and the shift mode's budgets are the ones that the chains need.

Not run
-------

* The sign-off command ran on the partitions with the budgets as their constraints in the release
  1.1 run (record Release 1.1 runs), after this record: lane and ECO lane PASS, collector PASS with
  +27.2 ps of setup slack, 109 ps tighter at its east beats than the layout was built to.
* The lane's write-bus inputs keep up to 232 ps (SS) of hold cells where its own timing leaves 71.6
  ps of hold slack at FF, from the repair after its clock tree, which read the capture register 41
  ps after the mean and a library hold time of 7.3 ps (-4.7 ps extracted). We left the lane as it
  is, signed off, since the per-port budgets close.
