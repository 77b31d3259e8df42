Implementation flow
===================

The unit is built at three levels: the lane partition (``ewu_lane``, four copies), the collector
partition (``ewu_collector``) and the top (``ewu``). Each level is synthesized on its own, and each
partition is laid out on its own. The top sees the partitions as blocks. Every step runs from the
repository root through ``make``, and its outputs go to ``build/LEVEL/``. The tools that run each step
and their versions are listed in ``tools/README.rst``.

Stages
------

Each stage keeps a stamp of the content of its inputs (sources, constraints, scripts, the previous
stage's database and the tool's version), written by ``scripts/stamp.sh``. A stage runs again only
when its stamp changes, so a new file date alone redoes nothing. Synthesis rules stand in the
``Makefile``, and the layout stages, partition views and pictures in ``flow/stages.mk``, which the
``Makefile`` includes.

==============  ===========================  ===============================  ==================
stage           make target                  script                           output
==============  ===========================  ===============================  ==================
synthesis       ``synth-LEVEL``              synthesis script in ``tools/``   ``synth.v``
floor plan      ``floorplan-LEVEL``          ``flow/floorplan.tcl``           ``floorplan.odb``
scan flops      ``scan-LEVEL``               ``flow/scan.tcl``                ``scan.odb``
power grid      ``power-LEVEL``              ``flow/power.tcl``               ``power.odb``
placement       ``place-LEVEL``              ``flow/place.tcl``               ``place.odb``, ``.def``, ``.v``
global route    ``groute-LEVEL``             ``flow/groute.tcl``              ``groute.odb``
partition views ``phys-views``               ``flow/views.tcl``               ``views/*.lef``, ``*.lib``
==============  ===========================  ===============================  ==================

``make phys-lane`` and ``make phys-collector`` run a partition from synthesis to global routing and
draw its placement and congestion map. ``make phys-views`` writes each placed partition's abstract
and its timing views at the slow, typical and fast corners, one session a corner. ``make phys-top``
synthesizes the top against those views and runs it from the floor plan to global routing. The
clock tree, detailed routing and the hand-off views are not written yet.

Constraints
-----------

Constraints are written in ps and fF, by mode, and arranged by clock and interface.

======================================  =====================================================
file                                    content
======================================  =====================================================
``constraints/ewu_func.sdc``            top, functional mode: ``clk`` 952 ps, ``ring_clk`` 5 ns
``constraints/ewu_shift.sdc``           top, scan shift: both clocks at 10 ns
``constraints/ewu_lane_func.sdc``       lane, functional mode
``constraints/ewu_lane_shift.sdc``      lane, scan shift
``constraints/ewu_collector_func.sdc``  collector, functional mode
``constraints/ewu_collector_shift.sdc`` collector, scan shift
``constraints/mode_func.sdc``           case analysis of the functional mode (sign-off only)
``constraints/mode_shift.sdc``          case analysis of the shift mode (sign-off only)
``constraints/ewu_flow.sdc``            exceptions for the free test pins (flow only)
======================================  =====================================================

Every clock has 30 ps of setup and 8 ps of hold uncertainty. Cells and nets carry 5% derates, early
and late, and the SRAM macros, which have a typical view alone, carry 10% on their cell delays. Top
inputs are driven by ``BUFx2_ASAP7_75t_L``. Outputs load 4 fF, and the east outputs 8 fF.

Port delays count from the mean clock arrival at the registers. Each constraint file sources the
sign-off helper and takes ``at_mean_arrival`` of its clock, which is the plain clock before the tree
and adds a reference pin after it. The flow therefore reads the constraints again once the tree is
built.

The flow leaves ``scan_en`` and ``test_mode`` free, so that registers behind clock gates and reset
bypasses stay timed and shift paths get hold repair. Sign-off's modes read the case-analysis file
ahead of the level's constraints, and hold both pins low in the functional mode and high in the shift
mode. The flow also reads ``constraints/ewu_flow.sdc`` at the top and
``constraints/ewu_partition_flow.sdc`` in the partitions. ``test_mode`` is constant in both modes, so
its own paths are cut there. ``scan_en`` changes only in the shift mode, whose clocks run at 10 ns,
so its setup is given 11 core cycles by a multicycle path with hold kept at the launch edge. Without
it, its port delay (476 ps at the top, 571 ps at the partitions) and a buffer tree to about 8,000
scan enable pins could not meet one core cycle, and set the top's worst slack and most of the lane's
total. At the top ``scan_en`` is also not timed into the ring domain, whose edges would be taken
within 8 ps of a core edge. The partitions' timing views are written from the sign-off constraints of
the functional mode alone.

Both reset pins assert asynchronously. They carry no input delay. A ``set_max_delay
-ignore_clock_latency`` of one period of their own clock bounds every path from them, to the
synchronizers and through the asynchronously asserted reset to the port gates, and ``set_false_path
-hold`` removes their hold and removal checks, since the synchronizers retime the release. In the
shift mode the bound is 3 ns, as for every other port there.

The configuration crosses from ``ring_clk`` into ``clk`` through one two-stage synchronizer per bit
and a filter that waits for two equal samples. The crossing is bounded at 476 ps (half a core period)
with ``set_max_delay -ignore_clock_latency`` and has no hold relation. The bound keeps the five bits
of one ring write within one core sample of each other.

Partition port budgets
----------------------

Every partition port but the clock and the test pins is registered inside the partition, and its
other end is a register of the top or of the other partition. A path across the boundary therefore
has one register at each end, and its cycle of 952 ps, less 30 ps of uncertainty, is shared between
the inside of the sending level, the wire between the levels and the inside of the receiving level.

We give each port 60% of the period (571 ps) outside the partition and leave 40% inside it. The
inside of an input holds a port buffer, the wire to the input register and its setup time, and the
inside of an output holds the register's clock-to-output, the wire to the pin and a port buffer.
Both need about 100 to 150 ps at the slow corner, against the 351 ps (952 less 571 less 30) that
the budget leaves.

===============================  ==========  ===========  =========================================
path                             outside     inside       what the outside holds
===============================  ==========  ===========  =========================================
top write bus to a lane          571 ps      351 ps       broadcast register, 260 um of bus
lane credits to the top          571 ps      351 ps       wire to the west strip, credit counters
lane half-beats to collector     571 ps      351 ps       collector's inside and the channel
collector credit, hold to lane   571 ps      351 ps       lane's inside and the channel
collector east beats to the top  571 ps      351 ps       east port buffer, 430 ps port budget
top ``east_ready`` to collector  571 ps      351 ps       430 ps port budget and the reset gate
scan and test pins               571 ps      351 ps       top port budget (476 ps) and the tree
===============================  ==========  ===========  =========================================

Where both ends are partitions (lane to collector and back), the two insides take at most 702 ps
together, which leaves 190 ps, a fifth of the period, for the channel's wire and buffers. Where one
end is a top register, the top's own path is timed at the top against the partition's timing view.
The shift mode keeps the same shares of its 10 ns period (6 ns outside). All hold budgets start at 0.

The top is synthesized against the partitions' slow timing views, so ``make synth-top`` first lays
out both partitions. Without the views, the synthesis script takes each partition as a black box
whose inputs are due at 0.6 of the period and whose outputs leave at 0.4 of it, the same shares as
the budgets.

Synthesis
---------

Synthesis maps to the slow (SS) ASAP7 libraries, LVT alone by default (``make VT="LVT SLVT"`` adds
SLVT where the flow needs it; ``scripts/slvt_share.py`` holds its share to 28% of the cells). The
macros are black boxes by their Liberty, and at the top the partitions are cells of their timing views. Registers
keep their names and their polarity, and constant or equal registers are kept, so that sign-off
pairs the netlist with the RTL register by register. ``DFFHQx4`` is kept out, because it has no scan
twin, and so are the scan flops themselves, which the flow swaps in after the floor plan. The clock
gates that the RTL instantiates stay as placed.

First synthesis of each level, as measured on the RTL of the first landing (cell counts move with
each RTL change and are kept in ``runs/``):

===========  =======  =========  ============  ====================================
level        cells    registers  area um2      estimated slack at 952 ps
===========  =======  =========  ============  ====================================
lane         44,406   8,008      9,204         -14 ps (output register to port)
collector    28,575   9,268      16,656        -9 ps (east register to port)
top (own)    8,506    3,570      1,482         +3 ps
===========  =======  =========  ============  ====================================

The areas include the macros (2,809 um2 in a lane, 12,448 um2 in the collector). The four lanes,
the collector and the top add up to about 215,000 synthesized cells.

Floor plan
----------

Each partition's outline is derived from its synthesized area. The lane's height is set by the top's
die, in which the four lanes stack north to south, and its width follows from the cells with 15% more
for scan, taps, the clock tree and repair, plus the banks, at 63% utilization. The collector spans
the height of the four lane slots and its width follows in the same way at 62%.

In the lane, the ten ``fakeregfile_128x64`` banks (8.36 x 33.6 um, pins on M4 along one edge) stand
upright in one row along the south edge of the west half, in facing pairs (u0 u1, u2 u3, v0 v1, v2
v3, m0 m1). The west bank of each pair is mirrored, so that both pin edges face a channel of about
15 um between them, wide enough for rows with taps. Banks are mirrored and never rotated.

In the collector, each lane's band holds its ``fakeram7_64x256`` macros A and B (33.25 x 46.8 um). A
stands at the west edge, mirrored so that its pins face east, and B at the east edge, so that both
pin edges face the band's logic channel. Band i sits in lane i's slot, and each lane's half-beat pins
enter the west edge within that slot.

Macro origins lie on a 0.432 um grid horizontally and a 2.16 um grid vertically, where rows and M4
tracks meet, so every macro pin sits on a track. ``scripts/check_floorplan.py`` checks the placed
partitions and the top for utilization, macro keep-outs, macro orientation, pin edges and layers,
scan chains and routing layers.

Checks in CI
------------

``make ci`` (``scripts/ci.sh``) runs each step below even when an earlier one failed, and ends with a
line ``N passed, N failed``. A failing step whose key stands in ``signoff/pending`` is a listed miss,
and so is a sign-off run that ends open on rows of that list. Any other failure fails the run. Every
layout run takes four threads. The two partitions are synthesized and laid out side by side, and
their early sign-off and equivalence run beside the top's layout.

- ``design-json``: the design descriptions match the RTL folders (``scripts/design_json.py``
  writes ``design.json`` and ``designs/*.json`` from them).
- ``bench-LEVEL``: the sign-off groups lock, design and bench at each level, started first and run
  in the background.
- ``model-tests``, ``model-cases``: the reference model's unit tests and the check that the case
  files match what the model gives.
- ``synth-LEVEL`` (partitions), ``flow-LEVEL``: synthesis and the layout at full size to global
  routing, the top after ``views`` on the partitions' views.
- ``early-LEVEL``: the early sign-off on the placed DEF of each level.
- ``equivalence-LEVEL``: the placed netlist of each level against its RTL.
- ``slack-LEVEL``, ``overflow-LEVEL``: no negative setup slack and no overflow after global routing
  (``scripts/check_stage.py``).
- ``check-floorplan``: utilization, macro keep-outs and orientation (mirrored, never turned), pin
  edges and layers and scan chains on the three placed designs, the layers of their global routes,
  and the flow's routing layer settings (``scripts/check_floorplan.py``).
- ``check-slvt``: the SLVT share of the placed netlists.

Each project script was seen to fail on a bad input: ``slvt_share.py`` on a netlist rewritten to SLVT
cells and on a missing file, ``check_floorplan.py`` on a DEF with a bank turned by 90 degrees (which
also put cells into its keep-out), on a DEF with one scan input disconnected (chain 3 no longer
reached its scan input and 1,010 flops were on no chain), on lane guides with an M7 segment, on
missing guides and on a flow script that gave the lane M7, and ``check_stage.py`` on a missing log
and on the lane's global route.

In a fresh clone the whole run took 5 minutes 4 seconds (commit ``f93f2ee``). The bench runs are
the longest steps; the layout of all three levels with its checks took about 4 minutes.

Open work
---------

- The clock tree, detailed routing and the hand-off views are not written yet. The partitions'
  views come from their placed databases with ideal clocks, so every top figure is an estimate.
- SRAM clock pins are to be taken from a tree level about 60 ps ahead of the register leaves that
  drive their inputs, to avoid hold buffers on every macro input.
