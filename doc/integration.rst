Brant-EWU integration notes
===========================

Brant-EWU is the masked sparse element-wise multiply unit of a compute tile. It
sits between the tile's fiber fetch unit, which abuts its west edge, and the
tile's writeback, across a channel at its east edge. The processor carries 16
units, one per tile, joined by an 8-bit configuration ring. These notes give
what the tile must provide and respect, and what the hand-off views contain.
Ports, registers and the outcome of requests that meet are given in the
Brant-EWU interfaces document, and the function in the Brant-EWU specification.

Unless a figure names another run, it comes from the hand-off run of the frozen
build described in the run record Flat timing across the hierarchy, section
Frozen build at hand-off, or from the hand-off run on the layouts of commit
``b4dfac3`` (the release 1.4 candidate) where this document says so. The top is
not signed off (see Open items).
Open items are listed at the end.


Outline and pins
----------------

The block is a hard macro of 463.32 x 308.88 um, a 3:2 rectangle with its long
side west to east, fixed at RTL freeze. It routes signals on M1 to M7 and
carries its power straps on M8 and M9, with its supply pins on M9. It has 1,884
signal pins.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``west_u_*`` in the north third, ``west_v_*`` in the middle third,
       ``west_m_*`` in the south third, with ``clk`` and ``rst_n`` at the
       middle, and ``scan_in`` and ``scan_out`` bits 4i to 4i+3 beside the
       south end of lane i
   * - east
     - ``east_valid``, ``east_ready``, ``east_last``, ``east_count``,
       ``east_data``
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_in``
   * - south
     - ``ring_out``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``
       bits 16 to 20

Every top port that switches has a buffer or a register next to it in the block.
The west edge carries about 1,300 signal pins, 5 per um, so the fetch unit's pins
must face them in the same order.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay (func)
     - reason
   * - ``west_*``
     - ``clk``
     - 380 ps
     - the fetch unit abuts the block
   * - ``east_*``
     - ``clk``
     - 430 ps
     - writeback sits across a channel
   * - ``ring_*``
     - ``ring_clk``
     - 2.5 ns
     - the next unit of the chain is in another tile
   * - ``scan_*``, ``scan_en``, ``test_mode``
     - ``clk``, ``ring_clk`` for chain 20
     - 476 ps
     - test pins, held by case analysis in function

The delays count from the mean clock arrival at the block's own registers (see
Clocks), and every minimum delay is 0. In scan shift every port delay is 3 ns
against the 10 ns shift period. Every west ready and ``east_valid`` comes from a
flop, gated only by the asynchronously asserted core reset. No input reaches an
output through logic alone, apart from that reset gate.


Sender and sink rules
---------------------

The fetch unit must follow these rules on the three west streams:

* It never makes one stream's valid wait for another stream's ready. The block
  may hold one stream until entries of the same row arrive on another, so such
  a wait can stop both for good.
* The nth row of u, v and the mask form one row, so every row has a fiber on
  each stream, an empty one as a single beat with a count of 0 and last.
* Indices within a fiber are strictly increasing. A row that breaks this gives
  unspecified survivors but never stops the block.
* A beat carries 0 to 8 entries packed from entry 0, and 0 only with last. The
  block takes at most 4 entries per stream per cycle, so beats of 8 reach the
  full rate and shorter ones waste it.

Writeback must accept beats of 1 to 8 entries and last beats with a count of 0,
and may hold ``east_ready`` low at any time. Rows leave in the order they were
offered. With ``east_ready`` high and the block otherwise idle, a survivor
leaves at most 24 ``clk`` cycles after the entries that decide it were accepted
(the exact condition is in the specification).


Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period (func)
     - period (shift)
     - enters
     - notes
   * - ``clk``
     - 952 ps (1.05 GHz)
     - 10 ns
     - middle of the west edge
     - same clock as the fetch unit and writeback
   * - ``ring_clk``
     - 5 ns (200 MHz)
     - 10 ns
     - north edge
     - asynchronous to ``clk``, shared by every unit of the ring

The tile delivers ``clk`` with the same phase to the block, the fetch unit and
writeback. The block builds its own trees from its clock pins, and each
partition its own from its ``clk`` pin. Its port delays count from the mean
clock arrival at its registers, so the tile should take the insertion delays
below into its own balance.

``ring_clk`` may stop between frames while ``ring_rst_n`` is high. The
configuration register and the core copy keep their values.

Insertion delays
~~~~~~~~~~~~~~~~

Mean clock arrival at each level's own registers, from its clock pin, as the
hand-off sessions measured it on the routed databases with the extracted
parasitics (macros and clock gates left out, derates of 5% included), and the
earliest and latest sink that each level's timing view gives at the smallest
input slew. Figures in ps.

.. list-table::
   :header-rows: 1

   * - level and clock
     - SS mean
     - TT mean
     - FF mean
     - SS view earliest / latest
     - FF view earliest / latest
   * - block, ``clk``
     - 474.4
     - 356.8
     - 291.2
     - 360.2 / 552.5
     - 225.4 / 349.7
   * - block, ``ring_clk``
     - 78.7
     - 59.7
     - 49.0
     - 55.3 / 59.9
     - 37.1 / 40.8
   * - lane, ``clk``
     - 291.0
     - 220.3
     - 180.9
     - 218.3 / 320.5
     - 130.8 / 202.3
   * - collector, ``clk``
     - 230.7
     - 174.8
     - 143.8
     - 147.5 / 240.4
     - 90.2 / 156.6

The means and the views come from the hand-off run on the layouts of commit ``b4dfac3``, the
release 1.4 candidate, in which the lane and the collector take their widths from their utilization
targets inside the unchanged die, the top gives the freed width to its west strip, the collector's
bank clock taps reach further along its tree, and the routed repair keeps 8 ps of hold margin. The
lane's view at SS now spans 102.3 ps, against 81.5 ps in release 1.3 (225.6 / 307.1 ps, mean
288.7 ps), with its latest sink 13.4 ps later and its earliest 7.3 ps earlier. The collector's view
at SS spans 93.0 ps against 79.5 ps (162.8 / 242.3 ps, mean 227.8 ps), with its earliest sink
15.3 ps earlier. The block's mean at SS is 23.0 ps earlier than release 1.3's (497.4 ps), and its
view spans 192.3 ps against 148.8 ps (400.0 / 548.8 ps), with its earliest sink 39.8 ps earlier.
The block's own figures count the top's registers with each partition as its timing view. In the
flat run at SS of the same layouts the lanes' registers arrive at a mean of 496.2 to 509.4 ps, 22 to
35 ps after the top's own (474.4 ps), and the collector's at 447.0 ps, 27 ps before them. In release
1.3 the lanes came 10 to 19 ps after the top's and the collector 29 ps before. The banks and SRAMs
are clocked ahead of their partition's registers in the flat run (31.4 ps in the lanes, 54.1 ps in
the collector, against 29.5 and 34.7 ps in release 1.3), so that their typical-only views get their
hold time without a hold cell on each input.


Resets
------

.. list-table::
   :header-rows: 1

   * - pin
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 16 ``clk`` cycles
     - every row in flight, every credit, the row counters
     - the ring and the configuration
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the ring registers and the configuration (to FP32 multiply, structural)
     - every row in flight

Both pins are asynchronous and active low. They may be asserted and released in
any order and at any time relative to the clocks, alone or together. While
``rst_n`` is low, and from the moment it falls, every west ready and
``east_valid`` is low. After ``rst_n`` rises, the west readies stay low for at
least 8 ``clk`` edges, until the configuration has been sampled twice. The
assertion must reach the block within one cycle of its own clock in function
(the constraints bound it at 952 ps and 5 ns), and the release is retimed by the
block's synchronizers.

* A row cut by a core reset is lost and never gets its last beat. Writeback must
  drop a row that it has not seen close. The fetch unit starts every stream
  after the reset at a row boundary, as row 0 of a new sequence.
* A ring reset sets the configuration back to FP32 multiply, structural. The
  controller rewrites the configuration after it. Rows already accepted keep
  the configuration they bound.
* In ``test_mode`` the reset synchronizers are bypassed and the pins drive the
  resets directly. The tester then launches each reset at an edge of its own
  clock.


The ring and the next tile
--------------------------

The ring is a daisy chain. Each unit registers ``ring_in`` and drives
``ring_out`` from a register one ring cycle later, and the chain runs from one
unit's south edge (``ring_out``) to the next unit's north edge (``ring_in``).
The tile distributes ``ring_clk`` to every unit with its skew inside the 2.5 ns
port delays, so that a byte leaving one unit is taken by the next at the
following edge. Within the block ``ring_clk`` reaches its registers 79 ps after
the pin at SS.

To write the configuration of the unit k places down the chain from where the
controller drives the ring (k from 0 to 15), the controller sends a header byte
with hop count k (0x80 + k) and, in the next ring cycle, a payload byte
(0x40 + 16 x mask mode + operator). The frame takes 2k + 1 ring cycles to reach
that unit and leaves the chain as idle bytes. Frames may follow one another
without a gap. Bytes that leave the last unit of the chain are to be discarded.

A row binds the new configuration when its first u beat is accepted 6 ``clk``
edges or more after the ring edge that loads the unit's configuration register.
That edge comes one ring cycle after the payload byte is registered from
``ring_in``. A controller that offers a row 3 ring cycles (15 ns) or more after
the payload byte enters the unit is therefore safe.


Scan
----

Every flop but the synchronizer stages is a scan flop, and the chains invert at
every stage. In scan shift ``scan_en`` and ``test_mode`` are 1 and both clocks
run at 10 ns. In function both pins must be 0.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chain
     - clock
     - flops
   * - 4i to 4i+3 (i = 0 to 3)
     - lane i's four chains
     - ``clk``
     - 1,970 or 1,971 each
   * - 16, 17
     - collector
     - ``clk``
     - 6,244 and 6,245
   * - 18, 19
     - top
     - ``clk``
     - 1,765 and 1,766
   * - 20
     - top, ring domain
     - ``ring_clk``
     - 25

Chains 0 to 17 pass from the block's pin through buffers to the partition and
back. Each partition has the same scan pins at its own edge (a lane
``scan_in[3:0]`` and ``scan_out[3:0]``, the collector two of each).


Power
-----

The block's supply pins are ``VDD`` and ``VSS`` on M9, straps 1.6 um wide every
10.8 um across the whole die (42 and 43 shapes), and on M8, the straps beneath
them (21 a net). The tile's grid lands on them (Tile grid over the block, below).
Inside, M8 straps 1.6 um wide run along the partitions' M6 supply pins, and M7
straps 0.544 um wide cross the partitions every 2.16 um and join their M6 supply
pins where they cross them. A lane has 4 supply
shapes a net on M6, the collector 16.

The static drop limit of 2.5% per rail is shared between the levels, because
their drops add: 1.0% inside a partition and 1.5% in the top's grid, measured
from the block's M9 pins. The drop of the tile's grid comes on top of that and
is the chip's to budget.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - worst measured
     - run
   * - lane
     - 1.0%
     - 0.754%
     - the lane's sign-off run (run record Sign-off runs)
   * - collector
     - 1.0%
     - 0.46% (VDD), 0.45% (VSS)
     - ``signoff run --only ir`` on the collector (run record Collector
       closure)
   * - top
     - 1.5%
     - 0.955% (VDD), 0.738% (VSS); worst sum with a partition 1.709%
     - the project's own check ``make check-top-ir`` in the clean
       checkout's ``make signoff`` at commit ``e9e2074`` (run records Top static
       drop on the partitions' pin currents, and Release 1.2 runs)

Each lane draws 96.0 mW and the collector 71.2 mW in the workload run of their
sign-off runs. The banks count 3 mW and the SRAMs 5 mW each, as the
specification sets for the analysis.

Tile grid over the block
~~~~~~~~~~~~~~~~~~~~~~~~

The top's share of the drop limit (1.5%) is measured with every point of the block's M9 supply
pins held at the supply. The tile's grid must therefore lay a strap of the same net on each M9 pin
along its whole length, and the drop along the tile's own straps is the chip's to budget. The
block's hand-off abstract (``ewu.lef``) gives the block's M8 and M9 straps as supply
pins, so that the tile can land M8 straps on them as well. It obstructs M1 to M7 over the whole
die, M8 and M9 nowhere outside the pins, and V7 and V8 where the block's own vias sit.

The rule below is for the block in orientation R0, in um from its origin. Each pair of straps is a
VSS strap and a VDD strap 1.0 um beside it.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
     - VSS straps
     - VDD straps
     - extent
   * - M9
     - vertical
     - 1.6
     - 10.8
     - 43, left edges at 5.36 + 10.8 k
     - 42, left edges at 7.96 + 10.8 k
     - y 2.151 to 306.729
   * - M8
     - horizontal
     - 1.6
     - 17.28
     - 18, lower edges at 1.873 + 17.28 k
     - 18, lower edges at 4.473 + 17.28 k
     - x 3.888 to 460.56 (VSS), 4.56 to 459.104 or 459.168 (VDD, the lowest and highest to 454.384)

In the terms of OpenROAD's grid generator, the first VSS strap is centred 6.16 um (M9) and 2.673 um
(M8) from the block's origin, with the ground net first. A tile grid that runs over the whole tile
takes the block's origin plus these offsets, modulo the pitch.

The tile's straps join the block's where they lie on its pins, on the same layer and net, along the
whole length of every pin on the pitch: all 85 M9 pins and 36 of the 42 M8 pins. The block's own V8
vias join its M8 and M9 straps at every crossing of the same net, so the tile places no via of its
own there. The other six M8 pins are straps between the lanes (VDD lower edges at y = 80.756,
149.876 and 218.996 um, from x = 21.84 to 333.424 um, and VSS 2.64 um above each, from x = 26.96 to
333.048 um). They lie between
the pitch positions and reach the supply through the block's M9 pins, so the tile's own M8 wires
must keep clear of them. No signal of the block uses M8 or M9.

The grid generator cuts its straps at every pin of a fixed block, the supply pins of its own nets
included, so a tile built with it lays its straps before the block is fixed (run record Top
abstract for a tile grid). The rule was tried there on a die with 60.48 um of margin on each side,
where the tile's straps joined every pin on the pitch and the router left no violation.


Hand-off views
--------------

``make handoff`` writes the views of the frozen build, and ``make handoff-eco``
those of the ECO build, under ``build/handoff/BUILD/LEVEL/`` for each level
(``lane``, ``collector``, ``top``). The ECO build takes its lane from the ECO
flow, the frozen collector, and the frozen top's database, netlist and SPEF,
since no top cell moves, with the GDS merged around the ECO lane. Each level's
folder holds a ``MANIFEST.sha256`` of its files, and ``summary.txt`` beside the
levels gives the checks below. Both builds' views were written by ``make
handoff`` on the layouts of commit ``b4dfac3``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``NAME.gds``
     - the level's layout, with the partitions' layouts merged at the top
   * - ``NAME.lef``
     - the abstract: pins, supply pins, and each routing layer that the level
       uses obstructed over the whole die (M1 to M6 in a partition, M1 to M7 at
       the top, whose M8 and M9 straps are supply pins with V7 and V8 obstructed
       at its vias, so that a tile grid can cross it)
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - the timing view at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V,
       0 C), each written in a session with that corner alone
   * - ``NAME.v``
     - the final netlist, without fillers and taps
   * - ``NAME.spef``
     - the extracted parasitics, which serve every corner
   * - ``NAME_MODE_CORNER.sdc``
     - the sign-off constraints of mode ``func`` or ``shift`` at one corner,
       with every port delay resolved to a number
   * - ``NAME_budget_CORNER.sdc``, ``NAME_shift_budget_CORNER.sdc``
     - a partition's sign-off constraints, its port budgets (see Port budgets),
       resolved alike; its ``func`` and ``shift`` files are the constraints that
       its layout was built to

``NAME`` is ``ewu_lane``, ``ewu_collector`` or ``ewu``. The timing views are
written from the functional constraints without ``set_driving_cell``, since the
timer counts the clock port's driving cell into every arc of a view. The top's
view times each partition by that partition's own view of the same corner.

One SPEF serves all corners because the kit has a single set of extraction rules
for OpenRCX, with one process model. The final stage extracts with OpenRCX from
that set, as sign-off does.

The hand-off constraints stand alone. They hold standard SDC commands only, and
no ``source`` of a helper script. Our constraint files give each port delay as a
budget from the mean clock arrival at the registers, through a helper that takes
the register nearest that mean as the reference. In the hand-off file each
input delay is its budget plus the mean at that corner, and each output delay
keeps its budget against a virtual twin of its clock (``clk_virtual``,
``ring_clk_virtual``) whose source latency is that mean. Inputs and outputs are
resolved differently because that keeps the meaning of the reset bounds under
``-ignore_clock_latency``, where the timer counts an input's reference arrival
as part of its delay and drops an output's. The mean differs from corner to
corner, so there is one file for each mode and corner.

Each hand-off file is read once more in a session of its own and compared with
the sign-off constraints on the same database: every port's slack must move by
exactly the gap between the reference register and the mean for an input, and
within the reference register's derate spread for an output, and the worst
paths between registers, and through the banks, SRAMs or partitions, must keep
their slack. Against the mean, a port gets up to 34.2 ps (top, SS; 21.4 ps in
the lane) more than the helper gives it, which counts from the reference
register's late arrival for an input and its early arrival for an output. All
files of both builds pass the comparison in the hand-off run on the layouts of
commit ``b4dfac3``.

.. list-table:: Worst slack at SS under the hand-off constraints and, in parentheses, the sign-off constraints as read in the same session (ps)
   :header-rows: 1

   * - level
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - lane
     - +37.9 (+33.5)
     - +19.1 (+19.1)
     - +3,674 (+3,652)
     - +19.1 (+19.1)
   * - collector
     - +54.5 (+35.1)
     - +18.9 (+18.9)
     - +3,674 (+3,654)
     - +18.9 (+18.9)
   * - top
     - +68.1 (+66.0)
     - +17.0 (+15.1)
     - +374.6 (+374.6)
     - +17.0 (+15.1)

These sessions read the final stage's SPEF, which OpenROAD's extractor writes from the kit's rules
as the sign-off command's own extraction does. On release 1.2's lane the flow's worst hold slack at
FF on that extraction was +1.64 ps against the sign-off's +1.635 ps, where the router's own
extraction had read +6.07 ps. In the whole runs of release 1.4 the setup slack at SS is +33.1 ps at the
lane, +34.6 ps at the collector and +90.6 ps at the top, and the hold slack at FF +0.82 ps, +6.56 ps
and +1.81 ps. The sign-off's worst hold ends at the lane and at the top are inputs: the lane's
write-bus input ``in_v_data[209]`` under its budget of -10 ps, and the top's ``west_v_data[76]``,
both counted from the reference register's early arrival, as at the collector's outputs below.
The hand-off sessions read +2.9 ps, +5.2 ps and +1.9 ps of hold at FF under the sign-off
constraints, the partitions' under their functional budgets. The lane's is a register path, which
the hand-off file reads alike. The top's is at the input ``west_v_data[76]``, which the hand-off
file counts from the mean and reads at +22.3 ps. Under the sign-off constraints the worst setup
paths of all three levels start or end at ports (``scan_in[0]`` at the lane, ``east_ready`` at the
collector, ``east_valid`` at the top), which the hand-off files count from the mean, so their
hand-off figures lie 4.4, 19.4 and 2.1 ps higher. The table is from the hand-off run on the layouts
of commit ``b4dfac3``; the ECO build's hand-off run gives the same figures to 0.1 ps.

In the whole runs of release 1.3 the setup slack at SS was +30.6 ps at the lane, +45.3 ps at the
collector and +83.4 ps at the top, and the hold slack at FF +2.7 ps, +2.4 ps and +5.2 ps. The
hand-off sessions read the same hold at the lane and the top. At the collector the sign-off
constraints, as the layout tool read them in the hand-off session at FF, gave +0.75 ps at the east
output ``east_data[131]``, where the sign-off's own timing read +17.0 ps.

The two figures at ``east_data[131]`` come from the same database, SPEF, FF libraries and
constraint files, each session with one corner loaded. Their data paths agree to 0.06 ps (arrival
175.84 ps in OpenROAD and 175.89 ps in the layout tool, with the same 4 fF load and the budget's
minimum delay of -20 ps). The 16.2 ps lie in the reference register that the budget's
``-reference_pin`` names. OpenROAD's timer, which the sign-off runs, takes that register's clock
arrival on the data path's side, so a hold check counts from its early arrival and has no common
clock path to credit. The layout tool takes the register as a capturing clock, so a hold check
counts from its late arrival, less the reconvergence credit on the clock trunk that it shares with
the launching register. The sign-off's mean-arrival procedure also works differently in the two timers and picks a different
register at the mean (``g_band[0].u_band.beat_high[61]`` in OpenROAD,
``g_band[1].u_band.u_bank_b.word_in[53]`` in the layout tool), since many registers lie within
0.01 ps of it.

.. list-table:: Hold at ``east_data[131]``, FF, functional mode, collector budgets (ps)
   :header-rows: 1

   * - timer and constraints
     - reference arrival
     - reconvergence credit
     - required
     - slack
   * - OpenROAD, sign-off constraints
     - 130.86 (``beat_high[61]``, early)
     - 0
     - 158.86
     - +16.98
   * - layout tool, sign-off constraints
     - 152.85 (``word_in[53]``, late)
     - 5.71
     - 175.14
     - +0.75
   * - OpenROAD, hand-off file
     - 142.05 (mean)
     - 0
     - 170.05
     - +5.79
   * - layout tool, hand-off file
     - 142.05 (mean)
     - 0
     - 170.05
     - +5.84

Of the 16.23 ps, 21.61 ps come from the late against the early arrival of one register and 0.38 ps
from the choice of register, less 5.71 ps of reconvergence credit and 0.06 ps of data path. Setup
at the port differs for the same reason with the sides swapped, so the layout tool reads it lower
too (+300.7 ps in OpenROAD, +284.3 ps in the layout tool). Each figure follows its timer's rule for a reference pin, so neither the hand-off files nor
the budgets change. The budgets count from the mean clock arrival, and the figure that they mean is
the hand-off file's +5.8 ps, which both timers read and which an integrator reads from the hand-off
views. The sign-off's figure lies 11.2 ps above it and the layout tool's 5.1 ps below it. The port
budgets take the collector's own side from the layout tool's reading, so its east beats need
-20.8 ps there, against -25.8 ps from the mean and -37.0 ps by the sign-off's reading, and the
budget of -20 ps lies inside the window by each of them. The sign-off's figure is from its output
hold report of mode ``func`` at FF in the whole run of release 1.3. The others are from sessions in
OpenROAD and in the layout tool on the collector's database and SPEF of commit ``b240f54``.

The hand-off run of release 1.4 shows a difference of the same kind at the collector. Its
functional and shift budgets give the east outputs a minimum delay per port, and at FF the layout
tool reads them at +5.2 ps of hold in the functional mode and +0.22 ps in the shift mode, both at
``east_data[98]`` (budgets of -30 and -35 ps), where the hand-off files read +11.1 and +6.1 ps.
The layout tool counts that hold from the late arrival of the reference register
``g_band[1].u_band.u_bank_b.slot1_data[222]`` (155.27 ps) less 5.61 ps of reconvergence credit,
5.88 ps after the mean (143.79 ps). The port budgets again take the collector's own side from the
layout tool's reading, so the window of ``east_data[98]`` is -35.2 to -21.9 ps in the functional
mode and -35.2 to -30.1 ps in the shift mode, and its shift budget of -35 ps leaves it 0.22 ps by
that reading and 6.1 ps from the mean. The sign-off's own figures at that port are +22.68 ps (``func``)
and +17.68 ps (``shift``), from its output hold table at FF in the whole run of release 1.4. The
layout tool's figures are from the hand-off run on the layouts of commit ``b4dfac3``, and from a
session in the layout tool on the collector's database and SPEF of that commit, with the committed
budgets, which gives the same slacks.


Port budgets
------------

Each partition's port budgets split the clock period between the partition and
the top. They are the partitions' sign-off constraints: ``constraints/ewu_lane_budget.sdc``
and ``ewu_collector_budget.sdc`` in the functional mode, ``*_shift_budget.sdc``
in the shift mode. Each is the constraint file that the partition's layout was
built to (571 ps, 60% of the period, outside every port, and 0 as the minimum),
with the budgets in place of its port delays. ``make budgets`` derives them from
the frozen build, and they are committed with their generator,
``scripts/port_budgets.py``. For each group of ports that one delay of the
layout's constraints names:

* The top's side is measured on the flat design at SS and FF. For an input of
  the partition it is the latest arrival at a cell inside the partition, less
  the mean clock arrival at that partition's registers, so the partition's own
  wire from the pin counts outside. For an output it is what the cells outside
  ask of the partition's driver: the period less the setup uncertainty, plus
  the mean, less the driver's required time. The early side is measured alike
  against the hold requirement. The worst of the four lane instances counts.
* The partition's side is its own slack at the port under the constraints that
  its layout was built to, as its routed database and SPEF give it at SS and FF:
  the budget may grow by the setup slack and shrink by the hold slack.
* A maximum delay must lie between the top's latest delay and what the partition
  gives, and a minimum delay between what the partition needs and the top's
  earliest delay. Where that window holds the partition's own delay, the budget
  is that delay, so the partition keeps what it was built to. Otherwise it is
  the 5 ps step nearest the middle of the window.
* Where a group's window is empty because its worst figures come from different
  pins, each port gets its own budget from its own window. A port whose own
  window is empty would keep the partition's bound and fail the check.

``make check-budgets`` holds both levels to the committed budgets, each alone:
the top's side on the flat design at SS and FF in both modes, and each
partition's own timing under its budgets at SS, TT and FF in both modes, from
the hand-off's sessions of its routed database (the modes ``budget`` and
``shift_budget`` there). It also runs the flat timing of the build, which must
meet its own constraints. ``make check-budgets-eco-frozen`` holds the ECO build
to the same budgets, which are the frozen build's. Both run in ``make signoff``,
and the first in CI.

The budgets leave out the clock reconvergence credit that a flat path between
the levels gets on their shared trunk (25.7 ps at the lanes' write-bus pins),
and each level counts from the other's mean arrival. A window is therefore
about 43 ps narrower than the flat slack at the same pin, and the top keeps 50
ps of setup in hand in its repairs for it.

.. list-table:: Lane budgets, functional mode (ps from the lane's mean register clock arrival, frozen build)
   :header-rows: 1

   * - ports
     - top's latest
     - lane gives
     - max
     - lane needs
     - top's earliest
     - min
   * - write bus in (``in_*``, ``rst_n``)
     - 501.3
     - 654.7
     - 571
     - -13.4
     - -4.9
     - -10
   * - credits out
     - 155.2
     - 634.1
     - 571
     - -62.6
     - 17.4
     - 0
   * - half-beats out
     - 354.6
     - 748.2
     - 571
     - -13.4
     - 62.7
     - 0
   * - ``out_credit``, ``out_hold`` in
     - 150.5
     - 698.7
     - 571
     - -35.3
     - -8.5
     - -20
   * - test in (``scan_in``)
     - 554.2
     - 604.5
     - 571
     - -60.8
     - -36.7
     - -50
   * - test out (``scan_out``)
     - 561.6
     - 647.3
     - 571
     - -69.9
     - 15.0
     - 0

.. list-table:: Collector budgets, functional mode (ps from the collector's mean register clock arrival, frozen build)
   :header-rows: 1

   * - ports
     - top's latest
     - collector gives
     - max
     - collector needs
     - top's earliest
     - min
   * - half-beats in (``in_*``, ``rst_n``)
     - 286.3
     - 606.6
     - 571
     - -14.6
     - 55.0
     - 0
   * - credits and holds out
     - 185.2
     - 748.6
     - 571
     - -22.1
     - 20.7
     - 0
   * - east beats out
     - 542.9
     - 700.6
     - 571
     - -16.9
     - -21.9
     - per port, -40 to 0
   * - ``east_ready`` in
     - 546.2
     - 606.1
     - 571
     - -56.0
     - 21.8
     - 0
   * - test in
     - 665.1
     - 756.4
     - 710
     - -14.4
     - 48.9
     - 0
   * - test out
     - 577.8
     - 732.1
     - 655
     - -47.9
     - 25.7
     - 0

Only the collector's east beats need budgets per port in the functional mode. Their worst figures
come from different pins and leave the group no common window on the early side (collector -16.9,
top -21.9), so each port takes its own minimum: 0 at 487 of the 518 ports and -15 to -40 ps at the
other 31. The narrowest of these windows is ``east_data[98]``'s, -35.2 to -21.9 ps. The narrowest
window of a group is the lane's test inputs', 50.3 ps (top 554.2, lane 604.5), and on the early side
the lanes' write bus', 8.5 ps (lane -13.4, top -4.9). The top's test pins lie beyond the partitions'
own (476 ps of port delay at the block), so the collector's test inputs and outputs take more than
571 ps outside (710 and 655 ps, against 685 and 571 ps in release 1.3). The lanes' write bus and the
collector's east beats keep 571 ps. The lanes' write bus and test inputs now take minimums of -10
and -50 ps, against -5 and -45 ps in release 1.3.

In the shift mode (10 ns) every maximum stays at the partitions' 6 ns, and every minimum is the
functional mode's but the collector's east beats'. They again take their own minimum per port
(collector -16.9, top -30.1): 0 at 235 of the 518 ports and -10 to -45 ps at the other 283. The
narrowest of these windows is again ``east_data[98]``'s, -35.2 to -30.1 ps.

The functional constraints hold ``scan_en`` at 0, so the test groups measure no
live functional path: a test input ends on a chain's first ``SI`` pin, which the
flop ignores with ``scan_en`` low, and a test output starts at the chain's last
flop and ends at a block ``scan_out`` port that nothing reads in functional
operation. The timer still times them, because the scan flop's arcs from ``SI``
carry no condition on the enable, and the budgets keep them timed per port in
the functional mode; the shift mode's budgets are the ones that the chains need.

The tables come from ``make budgets`` on the layouts of commit ``b4dfac3``, the release 1.4
candidate, which reproduces the committed budgets byte for byte (``runs/port_budgets.rst`` has the
paths behind release 1.1's figures, and ``runs/hold_recovery.rst`` what changed for release 1.2).
The ECO lane is held to the same budgets, and its own timing under them passes at every corner.


Figures that rest on estimates
------------------------------

* The banks (``fakeregfile_128x64``) and SRAMs (``fakeram7_64x256``) have a
  typical view alone, which every corner uses with a derate of 10% early and
  late. Every path into or out of a macro, at every level and corner, therefore
  rests on a typical-only view. So do the macros' hold times that set the banks'
  clock lead.
* The top's own timing and its views time the partitions by their timing views,
  and its floor plan and routing see them by their abstracts. Its figures, the
  top's hand-off figures above included, are estimates for the paths that cross
  a partition boundary. Flat timing reads every level's netlist and SPEF and is
  the reference for those paths.
* The port budgets combine a flat measurement with each partition's own
  analysis, and leave out the clock reconvergence credit between the levels.
* The macros' power (3 mW and 5 mW each) is the specification's estimate, and
  the static drop figures rest on it.


Open items
----------

* The top and the ECO top are not signed off by the command. In the clean
  checkout's ``make signoff`` of release 1.2 the top's run is open on static
  drop alone, a ``tool:`` row in ``signoff/pending``, and the ECO top's on static
  drop and on its frozen table and the goals that the table measures, which the
  command refuses because the ECO top's DEF equals the frozen top's (``tool:``
  rows, with ``make check-eco-top-frozen`` in their place, which passes). On
  static drop the command's analysis draws each partition's current through one
  point above its centre and reads 7.07%. The project's own check, with each
  partition's current at its pins, reads 0.955% (VDD) and 0.738% (VSS) against
  1.5%, and 1.709% for the worst sum with a partition against 2.5%.
  ``signoff/pending`` also lists the global-route overflow left at every level
  (lane 55 tracks on release 1.4's candidate layouts, against 112 in release
  1.3 and 85 in release 1.2, collector 1, top 1), which the detailed router
  closes.
* The timer leaves path exceptions with ``-through`` or ``-to`` out of a timing
  view, so the views can be tighter than the constraints (the reset and
  crossing bounds).
* The hand-off figures come from the final stage's SPEF, which is extracted as
  the sign-off command extracts. Their agreement with the command was measured
  on release 1.2's lane alone (worst hold at FF +1.64 against +1.635 ps); on release 1.3's
  and release 1.4's layouts it rests on the whole runs' figures under Hand-off views.
