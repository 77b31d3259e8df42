Scan shift and reset simulations
================================

Two project checks simulate the gate netlists in four states. The scan shift check traces every
chain from its ``scan_in`` bit to its ``scan_out`` bit through the scan flops, buffers and inverters
of each level (through the partitions at the top), and fails when a scan flop is on no chain or a
chain ends at another bit. It then shifts a random pattern of twice the longest chain plus 20 bits
with ``scan_en`` and ``test_mode`` high and compares every ``scan_out`` bit, from the cycle in which
the first pattern bit reaches it, against the pattern delayed by the traced length and inverted by
the traced parity. The ``clk`` chains shift first with ``ring_clk`` stopped, then the ``ring_clk``
chain with ``clk`` stopped. The reset check starts from an unknown state, holds every input at an
idle value (``east_ready`` high, all others low), holds ``rst_n`` low for 16 ``clk`` cycles and
``ring_rst_n`` low for 4 ``ring_clk`` cycles, and then samples every output except the data buses
at each ``clk`` falling edge for 80 cycles.

We ran both on the placed netlists (``build/LEVEL/place.v``) copied to a scratch folder, since no
level has a final netlist yet. Each run used one simulation thread.

Commands
--------

::

  make -f Makefile -f scripts/checks_sim.mk check-scan-lane check-scan-collector check-scan-top \
    check-reset-rtl check-reset-lane check-reset-collector check-reset-top \
    SIM_NETLIST_lane=$N/lane.v SIM_NETLIST_collector=$N/collector.v SIM_NETLIST_top=$N/top.v \
    SIM_WORK=$W

``N`` is the scratch folder that holds the netlist copies and ``W`` the scratch folder for the
generated benches.

Scan shift results
------------------

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - scan flops per chain
     - run time
     - result
   * - lane
     - 4
     - 1,970, 1,971, 1,970, 1,971
     - 3 s
     - pass
   * - collector
     - 2
     - 6,244, 6,245
     - 3 s
     - pass
   * - top with partitions
     - 21
     - lanes as above, collector as above, top ``clk`` 1,765 and 1,766, top ``ring_clk`` 25
     - 10 s
     - pass

Every scan flop of each level is on a chain (lane 7,882, collector 12,489, top 3,556). Some chains
pass inverters as well as the scan flops (lane chain 3 has 2,067 inversions for 1,971 flops), and
the check takes them into its expected stream.

::

  scan-top: chain 16 on clk: 6244 flops through u_collector chain 0, 6248 inversions
  scan-top: chain 20 on ring_clk: 25 flops, 25 inversions
  scan-top: CHAIN 16 length 6244 compared 6267 mismatches 0 unknown 0
  scan-top: PASS, 21 chains (10 s)

Reset results
-------------

.. list-table::
   :header-rows: 1

   * - level
     - outputs watched
     - run time
     - result
   * - top RTL
     - west readies, ``east_valid``, ``east_last``, ``east_count``, ``ring_out``, ``scan_out``
     - under 1 s
     - pass
   * - lane netlist
     - credits, row credits, ``out_valid``, ``out_last``, ``out_count``, ``scan_out``
     - 1 s
     - fail on ``scan_out[2:0]``
   * - collector netlist
     - ``in_credit``, ``in_hold``, ``east_valid``, ``east_last``, ``east_count``, ``scan_out``
     - 1 s
     - fail on ``scan_out[0]``
   * - top netlist with partitions
     - as the top RTL
     - 3 s
     - fail on 15 of the 21 ``scan_out`` bits

Every ready, valid, last, count and credit output and ``ring_out`` is known from the release of its
reset on at every level. The netlists fail only on ``scan_out``. With ``scan_en`` low a chain's
``scan_out`` shows the last flop of the chain, and the placement order ends most chains on a data
register that no reset clears.

.. list-table::
   :header-rows: 1

   * - chain
     - last flop
     - after reset
   * - lane 0
     - ``u_buffer_m.residue_copy[29]``
     - unknown
   * - lane 1
     - ``u_buffer_v.u_head.g_head[4].entry[33]``
     - unknown
   * - lane 2
     - ``u_buffer_v.u_head.row_end_slot[1][1]``
     - unknown
   * - lane 3
     - ``u_buffer_u.u_head.row_credit``
     - known
   * - collector 0
     - ``g_band[1].u_band.u_bank_b.slot1_data[12]``
     - unknown
   * - collector 1
     - ``g_band[0].u_band.in_credit``
     - known
   * - top 18 and 19
     - ``u_ingress_u.spare_data[360]`` and ``[343]``
     - unknown
   * - top 20
     - ``u_ring.op_q[2]``
     - known

::

  reset-top: UNKNOWN scan_out at 20.944 ns: 1xx1x1xxx1xxx1xxx1xxx
  reset-top: OUTPUT ring_out samples 80 unknown 0
  reset-top: OUTPUT scan_out samples 80 unknown 80
  reset-top: FAIL: scan_out: unknown in 80 of 80 samples after reset

We then left ``scan_out`` out of the watched outputs of the reset check. It is a test output: with
``scan_en`` low it carries the content of a data register, which the specification leaves unknown
after reset, and the scan shift check covers it in shift. The table above is the result of the
first version of the check on the placed netlists.

Bad inputs
----------

Each check was run once on a copy with one fault. The line numbers are those of the placed netlists.

.. list-table::
   :header-rows: 1

   * - check
     - fault in the copy
     - result
   * - scan, lane
     - SI of ``u_op2.b_q[15]`` and ``u_op2.b_q[2]`` swapped (10 flops apart on chain 1)
     - fail, 10 of 7,882 scan flops on no chain, chain 1 traced at 1,961
   * - scan, lane
     - SI of ``u_merge.g_slot[0].slot_index[14]`` tied to 0
     - fail, chain 3 reaches nothing after the flop before it
   * - scan, lane
     - SI of ``u_merge.g_slot[0].slot_index[11]`` (chain 2) and ``slot_index[13]`` (chain 3) swapped
     - fail, chain 2 ends at ``scan_out[3]``
   * - scan, collector
     - SE of ``u_east.east_count[0]`` tied to 0
     - fail, chain 0 unknown in all 6,267 compared cycles
   * - scan, lane
     - the synthesized netlist, before stitching
     - fail, chain 0 reaches nothing after ``scan_in[0]``
   * - reset, top RTL
     - ``east_count <= 4'd0`` removed from the reset branch of ``ewu_collector_east``
     - fail, ``east_count`` unknown in 86 of 86 samples
   * - reset, lane
     - D of ``u_output.out_valid`` taken from its own QN
     - fail, ``out_valid`` unknown in 86 of 86 samples

::

  sed -e '257385s/_003769_/_003777_/' -e '257465s/_003777_/_003769_/' lane.v > lane_si_swapped.v
  sed -e "251926s/\.SI(_006043_)/.SI(1'b0)/" lane.v > lane_si_tied.v
  sed -e '251911s/_004262_/_006172_/' -e '251921s/_006172_/_004262_/' lane.v > lane_si_crossed.v
  sed -e "204988s/\.SE(net2180)/.SE(1'b0)/" collector.v > collector_se_tied.v
  sed -e '272229s/\.D(_015656_)/.D(_007882_)/' lane.v > lane_valid_no_reset.v
  python3 scripts/scan_shift.py lane --netlist $N/lane_si_swapped.v --work $W
  python3 scripts/scan_shift.py lane --netlist build/lane/synth.v --work $W
  python3 scripts/reset_unknowns.py lane --netlist $N/lane_valid_no_reset.v --work $W
  cp -r rtl $W/rtl
  sed -i "/east_count <= 4'd0;/d" $W/rtl/collector/ewu_collector_east.sv
  python3 scripts/reset_unknowns.py rtl --work $W --rtl $W/rtl/ewu_pkg.sv $W/rtl/common/*.sv \
    $W/rtl/top/*.sv $W/rtl/lane/*.sv $W/rtl/collector/*.sv

  scan-lane: FAIL: ewu_lane: 10 of 7882 scan flops on no chain (\u_op2.a_q[11]$_DFF_P_, ...)
  scan-collector: MISMATCH chain 0 cycle 6243: scan_out x, expected 0
  reset-rtl: FAIL: east_count: unknown in 86 of 86 samples after reset
  reset-lane: FAIL: out_valid: unknown in 86 of 86 samples after reset

A missing or truncated netlist also fails (``cannot read netlist build/lane/final.v``, ``the text
ends inside a module``). A copy of the collector netlist with filler, decoupling and tap cells
without pins passed the scan check, with empty models for them.

What was not checked
--------------------

- No final netlist exists yet, so the default inputs (``build/LEVEL/final.v``) were not run.
- The trace follows only buffers, inverters and assignments between scan flops. A lock-up latch or a
  gate on ``scan_out`` would end the trace, and the check would fail until the trace learns it.
- Cells switch in zero time, so the shift does not check hold between neighbouring flops. That is
  the shift mode's timing in sign-off.
- The reset run holds the inputs idle and starts both resets at time 0. It does not release a reset
  near a clock edge, and it does not check outputs while the resets are asserted.
