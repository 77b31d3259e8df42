Implementation flow
===================

The unit is built at three levels: the lane partition (``ewu_lane``, four copies), the collector
partition (``ewu_collector``) and the top (``ewu``). Each level is synthesized on its own, and each
partition is laid out on its own, from synthesis to GDS. The top sees the partitions as blocks,
through the abstracts and timing views of their routed layouts. Every step runs from the repository
root through ``make``, and its outputs go to ``build/LEVEL/``. The tools that run each step and their
versions are listed in the Tools note of ``tools/``.

Stages
------

Each stage keeps a stamp of the content of its inputs (sources, constraints, scripts, the previous
stage's database and the tool's version), written by ``scripts/stamp.sh``. A stage runs again only
when its stamp changes, so a new file date alone redoes nothing. Synthesis rules stand in the
``Makefile``. The layout stages, GDS, partition views and pictures stand in ``flow/stages.mk``, flat
timing in ``flow/flat.mk`` and the project's checks in the ``scripts/checks_*.mk`` includes, all of
which the ``Makefile`` includes. Where the layout tool's own commands serve (kept port buffers, the clock
tree's sink slew aim, the routed repair and its extraction), the stage scripts call the
procedures of ``tools/layout_hooks.tcl``, which is part of every stage's stamp. The final stage
extracts its DEF with OpenROAD's extractor (``flow/extract.tcl``), whose version is part of that
stage's stamp.

Every layout stage reads the database of the stage before it and writes its own database and DEF.

===============  ===================  ====================================================  ==========================================
stage            make target          script                                                output
===============  ===================  ====================================================  ==========================================
synthesis        ``synth-LEVEL``      synthesis script in ``tools/``                        ``synth.v``
floor plan       ``floorplan-LEVEL``  ``flow/floorplan.tcl``, ``flow/LEVEL_floorplan.tcl``  ``floorplan.odb``
scan flops       ``scan-LEVEL``       ``flow/scan.tcl``                                     ``scan.odb``
power grid       ``power-LEVEL``      ``flow/power.tcl`` and the level's grid               ``power.odb``
placement        ``place-LEVEL``      ``flow/place.tcl``                                    ``place.odb``, ``place.v``
clock tree       ``cts-LEVEL``        ``flow/cts.tcl``, ``flow/clock_taps.tcl``,            ``cts.odb``
                                      ``flow/stitch.tcl``
global route     ``groute-LEVEL``     ``flow/groute.tcl``                                   ``groute.odb``, ``groute.guide``
detailed route   ``droute-LEVEL``     ``flow/droute.tcl``                                   ``droute.odb``
routed repair    ``eco-LEVEL``        ``flow/eco.tcl``                                      ``eco.odb``
final            ``final-LEVEL``      ``flow/final.tcl``, ``flow/extract.tcl``              ``final.odb``, ``.def``, ``.spef``, ``.v``
GDS              ``gds-LEVEL``        KLayout with the flow's ``def2stream`` script         ``final.gds``
partition views  ``phys-views``       ``flow/views.tcl``                                    ``views/*.lef``, ``*.lib``
===============  ===================  ====================================================  ==========================================

The make targets that run several stages, or that report on a built level, are these.

=========================  ===================================================================
target                     what it runs
=========================  ===================================================================
``phys-LEVEL``             synthesis to global route, with the placement picture and the
                           global route's congestion map
``route-LEVEL``            synthesis to the final stage, with its slack and the router's counts
``gds-LEVEL``              the level's GDS, and every stage before it
``phys-views``             both partitions to the final stage, then their views
``bank-report-LEVEL``      hold slack at every macro input at the fast corner, the hold cells
                           on those nets and the clock latency, on the final database
``early-LEVEL``            the early sign-off on the placed DEF
``bench-LEVEL``            the sign-off groups lock, design, bench, coverage and mutants
``equivalence-LEVEL``      the level's ``final.v`` against its RTL
``check-*``                the project's checks (see below)
``flat-timing``            flat timing of the three levels, per mode and corner
``check-outline``          the outline check on each level's layout
``outline-table``          the outline figures as a table, written to ``OUTLINE_TABLE``
``signoff``                every level to GDS, the sign-off command and the project's checks
``ci``                     the CI run
=========================  ===================================================================

``make synth-top`` and every top stage need the partitions' views, so they first take both
partitions to the final stage. ``make gds-top`` also takes the partitions' GDS.

Constraints
-----------

Constraints are written in ps and fF, by mode, and arranged by clock and interface.

=======================================  ==================================================================
file                                     content
=======================================  ==================================================================
``constraints/ewu_func.sdc``             top, functional mode: ``clk`` 952 ps, ``ring_clk`` 5 ns
``constraints/ewu_shift.sdc``            top, scan shift: both clocks at 10 ns
``constraints/ewu_lane_func.sdc``        lane, functional mode
``constraints/ewu_lane_shift.sdc``       lane, scan shift
``constraints/ewu_collector_func.sdc``   collector, functional mode
``constraints/ewu_collector_shift.sdc``  collector, scan shift
``constraints/mode_func.sdc``            case analysis of the functional mode (sign-off only)
``constraints/mode_shift.sdc``           case analysis of the shift mode (sign-off only)
``constraints/ewu_flow.sdc``             exceptions for the free test pins at the top (flow only)
``constraints/ewu_partition_flow.sdc``   exceptions for the free test pins in the partitions (flow only)
=======================================  ==================================================================

Every clock has 30 ps of setup and 8 ps of hold uncertainty. Cells and nets carry 5% derates, early
and late, and the SRAM macros, which have a typical view alone, carry 10% on their cell delays. Inputs
are driven by ``BUFx2_ASAP7_75t_L``. Outputs load 4 fF, and the top's east outputs 8 fF.

Port delays count from the mean clock arrival at the registers. Each constraint file sources the
sign-off helper and takes ``at_mean_arrival`` of its clock, which is the plain clock before the tree
and adds a reference pin after it. The flow therefore reads the constraints again once the tree is
built, and once more after the clock taps have moved sinks on it. The routing stages read them with
the tree in place.

The flow leaves ``scan_en`` and ``test_mode`` free, so that registers behind clock gates and reset
bypasses stay timed and shift paths get hold repair. Sign-off's modes read the case-analysis file
ahead of the level's constraints, and hold both pins low in the functional mode and high in the shift
mode. ``test_mode`` is constant in both modes, so the flow's exceptions cut its own paths.
``scan_en`` changes only in the shift mode, whose clocks run at 10 ns, so its setup is given 11 core
cycles by a multicycle path with hold kept at the launch edge. Without it, its port delay (476 ps at
the top, 571 ps at the partitions) and a buffer tree to about 8,000 scan enable pins could not meet
one core cycle, and set the top's worst slack and most of the lane's total. At the top ``scan_en`` is
also not timed into the ring domain, whose edges would be taken within 8 ps of a core edge. The
partitions' timing views are written from the sign-off constraints of the functional mode alone.

Both reset pins of the top assert asynchronously. They carry no input delay. A ``set_max_delay
-ignore_clock_latency`` of one period of their own clock bounds every path from them, to the
synchronizers and through the asynchronously asserted reset to the port gates, and ``set_false_path
-hold`` removes their hold and removal checks, since the synchronizers retime the release. In the
shift mode the bound is 6 ns, six tenths of the shift period. It also bounds the paths from ``rst_n``
through the reset gating of the west readies, whose outputs keep three tenths of the period outside.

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

The top is synthesized against the partitions' slow timing views, which come from their routed
layouts. Without the views, the synthesis script takes each partition as a black box whose inputs are
due at 0.6 of the period and whose outputs leave at 0.4 of it, the same shares as the budgets.

Synthesis
---------

Synthesis maps to the slow (SS) ASAP7 libraries, LVT alone by default. ``make VT="LVT SLVT"`` adds
SLVT where the flow needs it, and ``scripts/slvt_share.py`` holds its share to 28% of the cells. The
macros are black boxes by their Liberty, and at the top the partitions are cells of their timing
views. Registers keep their names and their polarity, and constant or equal registers are kept, so
that sign-off pairs the netlist with the RTL register by register. ``DFFHQx4`` is kept out, because
it has no scan twin, and so are the scan flops themselves, which the flow swaps in after the floor
plan. The clock gates that the RTL instantiates stay as instantiated.

In the lane, synthesis keeps the main blocks (input register, stream heads, merge, operator units,
compactor and output register) as named modules, optimized across their borders, and writes the
netlist flat with each gate named by its module's path. The floor plan holds some of them in regions
by those names.

First synthesis of each level, as measured on the RTL of the first landing (cell counts move with
each RTL change and are kept in the run records):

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
die, in which the four lanes stack north to south (214 rows at a pitch of 69.12 um). Its width
follows from the banks and from the synthesized cells grown by 23%, at 63% utilization. The growth
is what the routed lane measured for scan flops, port buffers, taps, repair, the clock tree and hold
repair (7,735 um2 of cells for 6,306 um2 synthesized). The collector spans the height of the four
lane slots, and its width follows in the same way from a growth of 35% at 62% (7,794 um2 of cells
for 5,763 um2 synthesized).

In the lane, the ten ``fakeregfile_128x64`` banks (8.36 x 33.6 um, pins on M4 along one edge) stand
upright in one row along the south edge of the west half, in facing pairs (u0 u1, u2 u3, v0 v1, v2
v3, m0 m1). The west bank of each pair is mirrored, so that both pin edges face a pin channel of
12.96 um between them, which holds the escapes of both banks' pins on M3 and M5. Banks are mirrored
and never rotated.

The banks' pins are 24 nm wide at the pin edge. With its edge on the M5 grid, an unmirrored bank had
an M5 track inside every pin, and the router left some 350 M4 faults along each such edge. We
therefore place the east bank of each pair 32 nm east of the grid, where the mirrored banks' pins
fall, and both route clean.

Three inclusive regions hold the lane's blocks where the data flow wants them. Other cells may enter
them.

===============  ==============================================  ===========================================
region           cells                                           place
===============  ==============================================  ===========================================
input strip      input register, west port buffers               strip of 14.04 um west of the bank row
heads            stream heads                                    east of the bank row, sized at 80% density
output           compactor, output register, east port buffers   at the east edge, sized at 80% density
===============  ==============================================  ===========================================

Left free, the placer pulls the input register east towards the banks, and its 640 pin wires then
cross the u banks on M6, the only horizontal layer over them. The heads stand together east of the
row so that only the banks' read data crosses it. Spread over the row, their queue outputs (512 bits
each) filled M6 over the banks. The compactor and output register stand at the east edge, beside the
collector's pins, so that the merge lies between them and the heads and the operators take the rows
above the banks. Left free, the output register at times went over the banks, and the heads' outputs
then crossed it twice.

In the collector, each lane's band holds its ``fakeram7_64x256`` macros A and B (33.25 x 46.8 um). A
stands at the west edge, mirrored so that its pins face east, and B at the east edge, so that both
pin edges face the band's logic channel. Band i sits in lane i's slot, and each lane's half-beat pins
enter the west edge within that slot.

At the top, each lane's chain ports enter and leave the west edge at the lane's south end, beside the
lane's own scan pins. From the south edge of the die, lane 0's chain ports ran 229 um and missed the
476 ps port delay by up to 81 ps.

Macro origins lie on a 0.432 um grid horizontally and a 2.16 um grid vertically, where rows and M4
tracks meet, so every macro pin sits on a track. The lane's unmirrored banks, 32 nm east of that
grid, are the one exception. Taps stand every 25 um, with tap endcaps at each row end.
``scripts/check_floorplan.py`` checks the globally routed partitions and the top for utilization,
macro keep-outs, macro orientation, pin edges and layers, scan chains and routing layers. It takes
its utilization rule and count from ``scripts/outline.py``, which applies them to the final layouts.

Scan flops and placement
------------------------

After the floor plan, every register but the synchronizer stages becomes a scan flop (``SDFHx``) of
the same drive and threshold, built under the register's own name so that equivalence pairs it with
the RTL. ``SDFHx`` has only QN, as the ``DFFHQNx`` that synthesis maps to, so each swap keeps its
polarity and the chains invert at every stage.

Every port that switches gets a ``BUFx3`` port buffer of its own, on every level, which the placer
keeps next to the port and repair keeps. In the lane, the west port buffers join the input strip and
the east ones the output region. Global placement is timing driven on an estimated clock tree, at a
target density that leaves room for the wires that cross the macros (on M6 alone over the lane's bank
row, on M3 and M5 where the collector's four bands meet).

The partitions' scan chains are stitched once the clock tree is built (``flow/stitch.tcl``, sourced
by ``flow/cts.tcl``), by clock leaf and location. The lane's chains are also stitched at placement,
by location alone, and the tree's stitch replaces them. Without them the lane's placement repair and
legalization placed the registers 0.66 um differently on average, and the tree builder, which reacts
strongly to such moves, built a later tree (release 1.2: 514 buffers in 9 levels against 427 in 8,
latest sink 326.6 against 307.1 ps at SS on one extraction). With the links the lane's placement is
release 1.1's byte for byte. The links are no general cure, however: in seven trials of the target
density the latest sink moved by 20 to 30 ps either way, and the links gave the earlier tree in four
(record ``lane_clock_spread``). The collector is placed without its chains, since with them its tree
came out no earlier and its global route overflowed by 3 tracks against 1. The flops of one clock are taken from the first of a
serpentine over horizontal stripes, south to north, and each next flop is the nearest one left,
where a flop on another clock leaf counts 10 um more. A leaf's flops are thus taken together, and
most links launch and capture on one leaf, keeping the reconvergence credit of the whole tree. The
order is cut into that clock's chains of nearly equal length. Each chain starts at its ``scan_in``
bit, and its last flop drives its ``scan_out`` bit. Setup repair at the slow corner and
legalization follow. Stitched by location alone before the tree, as in release 1.1, 55% of the
lane's links and 62% of the collector's joined two leaves, and their hold repair placed 2,136 and
3,514 hold cells on scan inputs (release 1.2 trial W3); stitched by leaf, 526 of the lane's 7,881
links and 654 of the collector's 12,488 join two leaves (trial S2). The top's chains are stitched
after global placement, in the serpentine alone: stitched after the tree, the strip's registers
were placed without their links, and the top's tree grew from a mean arrival of 542 to 647 ps at
SS (trial S4), which the west ingress paid for in hold cells.

A stitch takes loads away: each scan input that it connects again leaves its old net, and the old
port buffer of each ``scan_out`` goes. A cell left driving nothing on such a net is removed with
its output net, and the nets at its inputs are then looked at in turn, so that a dead chain of
buffers goes whole; registers, clock gates and macros are never removed. In release 1.3 the lane
kept two such inverters, ``rebuffer4865`` behind ``scan_out[1]`` and ``u_merge._05258_``, which the
placement's repair had put on a link and which the tree's stitch left without a load. ``make
check-loads`` reads every level's final netlist with the LEFs' pin directions and fails on any cell
whose outputs drive nothing (``scripts/check_loads.py``); release 1.3's lane netlist fails it with
those two.

===========  =================================  ===============  =================
level        chains (scan bits, clock)          stripes a chain  placement density
===========  =================================  ===============  =================
lane         0 to 3 on ``clk``                  2                60%
collector    0 and 1 on ``clk``                 56               45%
top          18 and 19 on ``clk``, 20 on        40               50%
             ``ring_clk``
===========  =================================  ===============  =================

The collector's chains and the top's chains on ``clk`` span the lane stack. With two stripes a
chain, links between flops taken in x order ran up to 66 um north or south, and over a thousand of
them crossed the middle of each stripe. Their stripes are therefore a few um tall, near the height
that makes the links shortest.

Clock tree
----------

We build the tree with ``BUFx4``, ``BUFx8``, ``BUFx12`` and ``BUFx16f`` (LVT), rooted at
``BUFx16f``, with a sink slew aim of 80 ps. The aim applies at the slow corner, the first of the
session, and the slew limit at the typical corner. Clock wires are estimated with M5's parasitics,
where the trunks run, since the kit's own clock wire estimate is far above M5's resistance.

In the partitions, the macros' clock pins (the lane's banks and the collector's RAMs) are taken off
the clock before the tree is built, so that the tree balances the registers alone. Afterwards each
macro hangs behind a ``BUFx8`` of its own, placed beside its clock pins, on the net of the free tree
(the clock's buffers ahead of the clock gates) whose arrival puts the macro about 60 ps ahead of the
registers' mean. Each input of the typical-only macro views asks for about 50 ps of hold, which the
early clock gives without hold buffers on every input (R11 of the Brant-EWU design review).

Registers that take an input port move to the net of the free tree that clocks them 30 ps ahead of
the mean, and so do the clock gates whose registers mostly take a port. The port budgets let input
data change at the mean arrival, so a port register that the tree clocks late would need hold
buffers. A register takes a port when an input port drives its data input directly or through one
cell. Each move takes the net nearest in arrival to its aim, weighed with its distance, within 40 um.
A bank's tap looks further when no net within 40 um comes within 30 ps of its aim: the reach doubles
up to 160 um. On release 1.4's narrower collector, the east banks b1 and b2 had found only late
leaves within 40 um and were clocked 80 ps after the registers that write them; with the wider
reach the banks lead the registers by 61 ps (record ``floorplan_1_4``). Arrivals are those of the
slow corner on estimated wires.

At the top, each partition's clock pin should arrive so that, with the insertion delay of the
partition's slow view, the partition's registers sit at the top registers' mean
(``flow/partition_clock_pins.tcl``). The tree builder alone had left the collector's registers
112 ps ahead of the top's, so the collector's pin is fed through a ``BUFx8`` beside it and as many
``BUFx4`` delay buffers as bring it within 8 ps of its aim. The lanes, which come late, are left as
built.

The constraints are read again after the tree and again after the taps, since port delays count from
the mean arrival. The table gives the mean arrivals at the slow corner on the routed partitions of
commit ``47165c0``. The taps are chosen on estimated wires, and the routed leads come out smaller
than the aims.

===========  ==========  =================  ==============
partition    registers   macro clock pins   port registers
===========  ==========  =================  ==============
lane         326 ps      291 ps             303 ps
collector    260 ps      215 ps             234 ps
===========  ==========  =================  ==============

Repair
------

From the clock tree on, each stage times the slow and fast corners in one session. Setup is repaired
at the slow corner, with 10 ps in hand in the lane, whose banks and their paths rest on a typical
view alone, and 50 ps at the top, whose side of the port budgets counts from the partitions' mean
clock arrival without the reconvergence credit of its own timing. Hold is asked for once, on the
extracted routed database, and only at the ends that miss a margin of 8 ps (6 ps up to release
1.3, which left +1.29 ps at the final stage on release 1.4's first lane). The repair times on
the router's own extraction, which read an end's hold slack at FF up to 7.5 ps higher than the
sign-off's on release 1.2's lane, mostly through the coupling of the M6 clock trunks (record
``extraction_gap``). No end within the margin had a gap as large as its slack there, and the final
stage, which extracts as the sign-off does, shows any miss that remains. Before routing, the estimates put the clock arrivals and the library's hold times
where extraction does not, and the hold cells that they asked for in release 1.1 were up to 50 ps
over the need. The setup repair still pads the ends that miss hold by far on the estimates, which
none of its options tried left out. The kit's hold cells ``HB1xp67`` to ``HB4xp67`` are fractional
drives, which the flow keeps out of layout with the others. ``with_hold_cells`` in
``flow/setup.tcl`` frees them for hold repair alone, where one of them takes the place of several
buffers.

==================  ==============================  ===============================  ===========
after               parasitics                      repair                           hold margin
==================  ==============================  ===============================  ===========
placement           estimated from placement        electrical, setup (slow alone)   none
clock tree          estimated, propagated clocks    setup                            none asked
global route        global route                    electrical, setup                none asked
detailed route      every net extracted exactly     slew, setup, hold at the ends    8 ps
                                                    that miss the margin
==================  ==============================  ===============================  ===========

The lane's flow constraints repair its scan inputs against 45 ps early, since the top's scan inputs
reach a lane up to 38 ps before the lane's mean clock arrival, and its ``out_hold`` and
``out_credit`` against 20 ps early. The top's flow constraints repair the east outputs on the shift
mode's load of 4 fF and against 15 ps early: flat timing measures them from a reference register
among all the registers, whose arrival lies after the top's own.

The routed repair and the final stage read one more file of constraints at the collector and the
top (``constraints/ewu_collector_routed.sdc``, ``constraints/ewu_routed.sdc``), so that placement,
the tree and global route do not see them. The collector pads its half-beat inputs against 10 ps
early, since its budgets count from its mean arrival and a budget's minimum delay may not lie above
0, and takes its scan inputs as 715 ps late, so that the repair speeds up the long paths to the
chains' first flops and the budget window there widens. The top pads its east outputs against
10 ps early and its west readies against 30 ps. Flat timing reads their hold lower than the top's
own timing by the distance between the two timings' mean clock arrivals, the same at every port of
a group: 21.3 to 21.7 ps at the east outputs and 30.5 to 33.7 ps at the west readies on release
1.4's layouts, measured by ``flow/port_offsets.tcl`` against flat timing's ``ports.rpt``. The gap
follows the top's tree, so the pads are measured again whenever it changes. Since the repair
overshoots in steps of a hold cell, the east pad was set from two trials (6 ps left +0.75 ps of
flat shift hold, 18 ps cost the top 20 ps of setup); the west pad does not bind (record
``floorplan_1_4``). Release 1.2's layouts had read 25 and 39.5 ps, with pads of 22 and 36 ps.

At the top the repair does not buffer nets into or over the partitions against crosstalk, which no
limit asks for: after global route it had buffered 3,737 such nets with 4,706 buffers, most of them
in the west strip, whose global route then overflowed.

After global routing, the global route runs again once repair is done. After detailed routing,
``flow/eco.tcl`` runs the router's own repair on the routed database. Wires that detoured round the
crowded rows break slew limits and setup once extracted, so each round repairs on extracted
parasitics, routes the changed nets again and keeps only rounds that gain.

Routing
-------

The partitions route on M2 to M6 and the top on M2 to M7. In the global route we hold back a quarter
of M2 and M3 for the detailed router's pin access and vias, as the platform's own setting does.
Above M3 the router needs room only for the vias of the nets that turn there, so those layers keep
15% back. Congestion is allowed to stand, so that the overflow is reported in ``groute.log`` instead
of ending the run.

The detailed router follows the global route's guides and writes its violations to ``droute.log``
and ``droute_drc.rpt``, with a count of unrouted nets. The kit's technology views carry no antenna
rules, so the antenna check has nothing to count.

Final stage and GDS
-------------------

The final stage fills the rows with plain fillers. The kit's decaps stay out, since the grid's drop
is small and they would take the room that later changes need. The database and DEF are written
before extraction, because extraction drops the router's patches from the database.
``flow/extract.tcl`` then extracts the DEF in OpenROAD, as the sign-off does: the kit's one rule set,
which serves both corners, the couplings kept where the extractor puts them, and the kit's cut
resistances from the platform's RC script. It writes ``final.spef``, which the final reports, the
partitions' views, flat timing, the budgets and the hand-off read. On release 1.2's lane this file
equalled the sign-off's after its header, and the flow's timing on it read the worst hold slack at
FF as +1.64 ps against the sign-off's +1.635 ps (record ``extraction_gap``). The router's own extraction spreads each wire's coupling along it and read up to
7.5 ps higher. The stage then reports
slack, hold, skew, worst paths, electrical violations and constraint faults
(``final_check_setup.txt``), and writes ``final.v`` without fill and taps.

``make gds-LEVEL`` merges the routed DEF with the cells' layouts in KLayout, through the
``def2stream`` script of the installed flow (``FLOW_HOME``), with a technology file generated from the kit's. The SRAM
macros' views have no layout of their own, and their cells are allowed to stay empty. The top merges
the partitions' GDS. The merge writes the time into the library's and each cell's header, so
``scripts/gds_normalize.py`` zeroes those dates, and a merge whose result equals the GDS on disk
leaves that file in place. The stage runs again only when the DEF, the technology file, the cells' or
the partitions' GDS change in content. A level's GDS then stays byte for byte the file that its
sign-off run read, which the top's levels check compares.

Partition views
---------------

``make phys-views`` writes each partition's abstract and its timing views at the slow, typical and
fast corners from the routed database, with its SPEF and its built clock tree. Each corner runs in a
session of its own, since a session with several corners gives every view the slow clock-to-output.
The abstract is the same at every corner and is written with the slow view.

The views are written from a copy of the functional sign-off constraints without
``set_driving_cell``. A timing view counts the clock port's driving cell into every arc, and the
top's own drivers take its place there. The top's synthesis and floor plan read the slow views, and
its layout stages read the view of each corner that they time.

Checks and sign-off
-------------------

The scan, reset, flat timing, outline and SLVT checks read the final netlists and layouts by default.

=========================  ==========================================================================
target                     check
=========================  ==========================================================================
``check-scan``             shifts a pattern through every chain of each level's netlist
``check-reset``            watches every control output for unknown values after the minimum resets,
                           on the top RTL and each netlist
``check-latency``          holds every timed survivor and row end of the bench's latency runs to the
                           24-cycle bound
``latency-search``         runs random idle rows at the top ports of the RTL (16 seeds of 20,000 rows
                           and the design review's case) and writes the worst latency found, with its
                           rows, to ``runs/latency_search.txt``; ``latency-search-eco`` does the same
                           for the ECO build's RTL. Both fail on a latency above 24 cycles, on a
                           missing or extra survivor, and on a run that does not finish
``flat-timing``            one timer session per mode and corner on all three levels, each partition
                           with its SPEF at its instances, and a check of the reports
``check-outline``          areas, utilization, die ratio, partition places, channels and strips
``check-floorplan``        utilization, macro keep-outs and orientation, pin edges and layers, scan
                           chains and routing layers of the three globally routed designs
``results-table``          the floor plan notes' figures of the routed layouts, written to
                           ``RESULTS_TABLE``
``check-slvt``             the SLVT share of the final netlists
``check-design-json``      the design descriptions against the RTL folders
=========================  ==========================================================================

``check-top-ir`` solves the top's supply grid with each partition's current at its pins, as the
partition's own sign-off run draws it, and stands in for the sign-off command's top-level analysis,
which draws each partition's current at one point (record ``top_ir``). ``check-abstract`` holds the
ECO lane's abstract and bank placement to the frozen lane's (record ``abstract_check``).

``make signoff`` (``scripts/signoff.sh``) builds every level to GDS, with the partitions' views.
It then runs the sign-off command with ``--record`` on the lane, the collector and the top, one level
at a time, and fails when any of the three GDS files changed between the first run and the last.
The ECO lane and the ECO top follow, then the project's checks (``check-top-ir``,
``check-abstract``, ``check-scan``, ``check-reset``, ``flat-timing`` and ``flat-timing-eco``,
``check-latency``, ``check-floorplan`` and ``check-slvt``). Every step runs even when an earlier one
fails, and ``build/release/summary.txt`` lists each step as passed or failed, with the sign-off
command's verdict lines. It runs outside CI.

Late change
-----------

The late change (FP32 min and max with a NaN operand, in the specification) is an ECO on the frozen
lane's routed database, in ``eco/eco.mk``. The frozen RTL, scripts and databases stay as they are.

- ``make eco-sources`` copies the sources into ``build/eco/src/`` and applies every patch in
  ``eco/`` there: ``rtl.patch`` (the select), ``model.patch`` and ``bench.patch``.
- ``make synth-lane-eco`` synthesizes the patched lane, which serves as the reference for the change.
- ``make route-lane-eco`` reads a copy of ``build/lane/final.odb``. ``flow/eco_select_patch.py``
  finds the select of each operator unit in the routed netlist by simulation, since synthesis merged
  it into the unit, changes its gates there and checks every register it reaches against the patched
  netlist. ``flow/eco_lane.tcl`` places the new cells in free sites next to the change with every
  other cell locked, reroutes the touched nets incrementally, extracts, repairs only what the
  extracted database misses (nothing, so far), fills and writes the final netlist, DEF and SPEF.
- ``make gds-lane-eco views-lane-eco`` streams the GDS and writes the views as for the frozen lane.
- ``make gds-top-eco`` merges the frozen top's DEF with the ECO lane's GDS. No top cell moves.
- ``make flat-timing-eco`` times the frozen top and collector with the ECO lane in all four places.

``signoff/ewu_lane_eco.toml`` and ``signoff/ewu_eco.toml`` include the same locked limits, compare
each layout with the frozen one in a ``[frozen]`` table and set the ECO's own goals. The record is
``runs/lane_eco.rst``.

Checks in CI
------------

``make ci`` (``scripts/ci.sh``) runs each step below even when an earlier one failed, and ends with a
line ``N passed, N failed``. A failing step whose key stands in ``signoff/pending`` is a listed miss,
and so is a sign-off run that ends open on rows of that list, and a check whose every ``FAIL`` line
names such a row by its key (``scripts/listed.sh``). ``make signoff`` marks the last kind as a
listed miss too. Any other failure fails the run. Every
layout run takes four threads. The two partitions are synthesized and routed side by side through the
final stage. Their views follow, then the top is routed, and the partitions' early sign-off and
equivalence run beside the top's layout.

- ``design-json``: the design descriptions match the RTL folders (``scripts/design_json.py``
  writes ``design.json`` and ``designs/*.json`` from them).
- ``bench-LEVEL``: the sign-off groups lock, design, bench, coverage and mutants at each level,
  started first and run in the background.
- ``model-tests``, ``model-cases``: the reference model's unit tests and the check that the case
  files match what the model gives.
- ``synth-LEVEL`` (partitions), ``flow-LEVEL``: synthesis and the layout through the final stage,
  the top after ``views`` on the partitions' views.
- ``early-LEVEL``: the early sign-off on the placed DEF of each level.
- ``equivalence-LEVEL``: the final netlist (``final.v``) of each level against its RTL.
- ``overflow-LEVEL``: no overflow after global routing (``groute.log``).
- ``route-LEVEL``: no router violation and no unrouted net after detailed routing (``droute.log``).
- ``slack-LEVEL``, ``hold-LEVEL``: no negative setup or hold slack on the extracted layout
  (``final.log``).
- ``constraints-LEVEL``: no constraint fault in ``final_check_setup.txt``. The reset pins' missing
  input delay is allowed, because they carry a ``set_max_delay`` bound in its place. Any other line
  is a fault.
- ``check-floorplan``, ``check-outline``, ``check-slvt``, ``check-scan``, ``check-reset``,
  ``flat-timing`` and ``check-latency``, as above. The utilization misses of both floor plan checks
  print the keys ``utilization-lane`` and ``utilization-collector``.

The steps that read logs and reports use ``scripts/check_stage.py``, which fails on a missing file or
a missing report section. Each project script was seen to fail on a bad input: ``slvt_share.py`` on a
netlist rewritten to SLVT cells and on a missing file, ``check_floorplan.py`` on a DEF with a bank
turned by 90 degrees (which also put cells into its keep-out), on a DEF with one scan input
disconnected (chain 3 no longer reached its scan input and 1,010 flops were on no chain), on lane
guides with an M7 segment, on missing guides and on a flow script that gave the lane M7, and
``check_stage.py`` on a missing log and on the lane's global route.

Open work
---------

- The lane's global route overflows by 111 tracks at the east end of the bank row, where every bank's
  read data crosses to the stream heads on M6. The detailed router closes it with no violation.
  ``overflow-lane`` is listed in ``signoff/pending``.
- The collector's and the top's global routes overflow by 1 and 5 tracks (records
  ``collector_closure`` and ``top_floorplan``), listed as ``overflow-collector`` and
  ``overflow-top``.
