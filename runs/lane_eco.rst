Lane ECO: FP32 min and max with one NaN operand
===============================================

The late change makes FP32 min and max return the numeric operand when the other operand is a NaN,
and the canonical NaN (0x7FC00000) only when both are NaNs. We took it as an ECO on the frozen
lane's routed database. ``eco/rtl.patch`` changes ``ewu_fp_minmax_select`` in a copy of the sources
(``make eco-sources``), the project's synthesis runs on that copy, and ``flow/eco_lane.tcl`` edits a
copy of the frozen lane's final database (``make route-lane-eco``). The start was the frozen lane of
the first full pass, whose DEF (checksum ``411068d5``) is the one its whole sign-off run passed on.

Finding the select
------------------

The lane's synthesis keeps ``ewu_op_unit`` as a module but flattens ``ewu_fp_minmax`` and its
select into it, so no gate of the select carries a name of its own. ``flow/eco_select_patch.py``
finds them by function. It simulates the logic in front of each unit's stage 2 registers on 8,192
operand pairs rich in NaNs, infinities, zeros and subnormals, and matches every net against the
select's signals. In each unit it found two points:

- the NaN force, a net that is low when either operand is a NaN (``_1005_``, from the exponent and
  fraction tests of both operands);
- the order pick, a net that is high when the order takes ``a`` (``_1203_``).

The change gives the force both flags and makes the pick take the numeric operand when one flag is
set. The pick is free when both operands are NaNs, since the force then decides, so each unit takes
six cells:

.. list-table:: Cells of the change in each operator unit
   :header-rows: 1

   * - cell
     - function
     - on the order pick's path
   * - ``eco_a_not_nan_driver`` (OR2x2)
     - ``a`` is no NaN
     - no
   * - ``eco_b_is_nan_driver`` (NOR2x1)
     - ``b`` is a NaN
     - no
   * - ``eco_not_both_nan_driver`` (OR3x1)
     - new NaN force, for the loads that reach the value register
     - no
   * - ``eco_copy_0_driver`` (INVx1)
     - its complement, in place of the old force's inverter on the value side
     - no
   * - ``eco_take_a_driver`` (AO21x1, SLVT)
     - new pick
     - yes
   * - ``eco_take_b_driver`` (AOI21x1, SLVT)
     - its complement, in place of the old pick's inverter, which is removed
     - yes

The old NaN force stays. It also feeds the FP add's NaN, infinity and zero flags (``nan_q``,
``inf_q``, ``zero_q``), which must keep their function, so only the loads that reach the value
register move to the new force, and the inverter that feeds both sides is copied. In ``u_op3`` the
layout's repair had merged a gate across the pick (``remap5840``, an OA211 that read the pick's own
inputs), so the change maps it onto the pick first (``u_op3.eco_remap_0``, AND3x1, SLVT).

Before any edit, the script compares the changed netlist with the netlist synthesized from the
patched RTL on a second set of 8,192 pairs, register by register (the 35 registers that the points
reach in each unit), and stops on any difference. The frozen netlist differs in all 32 value
registers of every unit, and the changed one in none.

Layout
------

Each new cell starts at the middle of the cells that it connects, the fillers within 2 um and a row
and a half of that point are taken out, and the detailed placer puts it on a free site there, with
every other cell locked (largest move 1.2 um). The wires of the touched nets are removed, and an
incremental global route and the detailed router route them. The router left no violation and no
unrouted net. The extracted layout missed no setup, hold, slew or capacitance limit, so no repair
ran. The final stage of the frozen flow then filled the rows, extracted and wrote the netlist.

.. list-table:: ECO figures (sign-off's frozen check against the start DEF)
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 25
   * - cells removed
     - 5 (four inverters on the pick, ``remap5840``)
   * - cells resized
     - 0
   * - cells moved
     - 0
   * - nets rerouted
     - 60: 20 new nets, 36 whose pins changed, and four that the router moved to make way
       (``net2006``, ``u_op1._1012_``, ``u_op1._1273_``, ``u_op3._1011_``)
   * - outline, pins, pin order
     - unchanged
   * - abstract (``views/ewu_lane.lef``)
     - equal to the frozen one, byte for byte

.. image:: lane_eco.png

The new cells of ``u_op3`` (green) and their nets (yellow), with M2 and above hidden, drawn by
``make picture-lane-eco`` (``flow/eco_picture.tcl``) from the ECO lane's DEF.

Sign-off groups run
-------------------

``signoff run signoff/ewu_lane_eco.toml --only equiv,rtl,frozen,timing,layout,goals`` passed every
check it ran (equiv, rtl, frozen, placement, macros, grid, routing, power, ir, parasitics, corners,
slack, clocks, electrical, sdc, constrained, exceptions; antenna is N/A) but the goal on rerouted
nets, which then stood at 51 from an earlier form of the change and read 60. With the goal at 60,
``--only frozen,slack,goals`` passed every ECO goal; the outline goals had no figure in that run,
since placement was left out, and had passed in the first. Power read 96.04 mW and the worst static
drop 0.754%, as in the frozen lane.

::

  PASS  equiv        6 of 6 items passed, 140 s
  PASS  rtl          6 of 6 items passed, 195 s
  PASS  frozen       3 of 3 items passed, 190 s
  PASS  slack        36 of 36 items passed, 217 s
  PASS  routing      6 of 6 items passed, 307 s

Timing around the select
------------------------

Setup slack at SS through each unit's select, from ``make route-lane-eco``
(``flow/eco_select_slack.tcl``: the timer on each layout's own SPEF with the functional sign-off
constraints):

.. list-table:: Setup slack at SS (ps)
   :header-rows: 1

   * - unit
     - through the pick, frozen
     - through the pick, ECO
     - through the NaN force, frozen
     - through the NaN force, ECO
     - into the value register, frozen
     - into the value register, ECO
   * - ``u_op0``
     - 107.4
     - 99.9
     - 351.2
     - 342.7
     - 78.0
     - 78.0
   * - ``u_op1``
     - 100.0
     - 86.6
     - 335.0
     - 315.0
     - 51.8
     - 51.8
   * - ``u_op2``
     - 110.4
     - 100.8
     - 320.8
     - 308.0
     - 77.7
     - 77.7
   * - ``u_op3``
     - 79.3
     - 48.7
     - 249.1
     - 234.0
     - 58.2
     - 48.7

The select had 79 ps or more before the change, and keeps 48.7 ps after it, in ``u_op3``. Its pick
now runs through the complement cell and the remapped AND3 where the frozen lane had the one OA211::

  u_op3._4696_/Y (NOR2x1_ASAP7_75t_SL)                          16.65   825.31 v
  u_op3.u_minmax.u_select.eco_take_b_driver/Y (AOI21x1_..._SL)  18.30   843.61 ^
  u_op3.eco_remap_0/Y (AND3x1_ASAP7_75t_SL)                     31.12   874.73 ^
  ...
  u_op3.value_q[1]$_DFF_P_/D                                            1106.85   slack 48.7

The lane's sign-off slack (``signoff run signoff/ewu_lane_eco.toml --only
equiv,rtl,frozen,timing,layout,goals``) is +5.9 ps setup and +2.5 ps hold, against +7.1 and +2.5 ps
in the frozen lane's whole run. The worst path is the same input port path
(``in_v_data[205]`` to ``u_input.wr_v_data[205]``). Its budget counts from the register whose clock
arrival is nearest the mean, and that is now another register, 1.2 ps later.

Flat timing of the reassembled block (``make flat-timing-eco``: the frozen top and collector, the ECO
lane in all four places) gave the same figures as the frozen lane on the same top and collector:
+223.9 ps (func, FF), +376.2 ps (shift, SS), +426.4 ps (shift, FF), hold +0.2 ps at FF, and -0.36 ps
in func at SS on the top's own path from ``west_u_valid`` to ``u_ingress_u.beat_count[1]``, which the
frozen lane shows too on that top.

What failed on the way
----------------------

- The first change read the pick where ``u_op3``'s merged OA211 bypassed it, and 22 of its value
  registers differed from the resynthesized netlist. The script now maps such gates onto the point.
- Placing the new pick in series with the old inverter and the remapped gate left ``u_op3`` with
  8.8 ps (from 79.3 ps). The complement cell in place of the inverter, on SLVT, gives 48.7 ps.
- The first change moved every load of the NaN force. The script then compared only the value
  registers, and sign-off's ``equiv`` and ``rtl`` failed on ``nan_q``, ``inf_q`` and ``zero_q`` of
  all four units (12 registers). The force now splits by the registers that a load reaches, and the
  comparison covers every register that the points reach; with the old split put back it stops on
  those registers.
- A new cell named like its net stopped sign-off's netlist reader. New cells are now named after
  their net with ``_driver``.

What went unchecked
-------------------

- The ECO lane's bench, gate simulation, coverage, mutants, DRC, LVS and the lock, design, structure,
  crossings and levels checks were not run here; nor was any check of the ECO top
  (``signoff/ewu_eco.toml`` was only validated).
- The bench opens its case files by their path from the project root, so in a run on the ECO
  sources it reads the frozen ``tests/cases/``, not the copy's patched ones.
- The project's equivalence job (``make equivalence-lane``) has no form for the ECO sources, so the ECO netlist was proved
  only by sign-off's ``equiv`` and ``rtl``.
- The search for the select rests on random simulation. It needs each point to exist as a net and
  handles gates merged one level across a point; anything else stops the script, and sign-off's
  proofs are the final word.
- The flat timing above used the top as built at the time of this record, which was still changing.
