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
Frozen build at hand-off, or from the hand-off run at commit
``dec8881`` where this document says so. The top is not signed off (see Open
items).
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
     - 498.3
     - 382.8
     - 318.0
     - 409.5 / 563.1
     - 251.3 / 367.3
   * - block, ``ring_clk``
     - 74.5
     - 56.9
     - 46.9
     - 56.4 / 59.6
     - 37.9 / 40.0
   * - lane, ``clk``
     - 279.9
     - 212.7
     - 175.5
     - 218.6 / 296.1
     - 133.7 / 195.5
   * - collector, ``clk``
     - 232.3
     - 175.4
     - 143.8
     - 165.6 / 245.9
     - 98.7 / 150.8

The means and the block's view columns come from the hand-off run at commit
``dec8881``, on the top with its present supply grid; the partitions' view columns
come from their views, which that run kept because their layouts had not changed.
The ECO build's block view gives the same earliest and latest sinks. Before the
grid change the block's view gave 418.9 / 547.4 ps at SS and 255.9 / 361.4 ps at FF
for ``clk``. The block's own figures count the top's registers with each
partition as its timing view. In the flat run at SS the lanes' registers arrive 14 to 26 ps after
the top's (mean 491.7 ps in the earlier hand-off run) and the collector's 3 ps
before them. The banks and
SRAMs are clocked about 30 ps ahead of their partition's registers in the flat
run, so that their typical-only views get their hold time without a hold cell on
each input.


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
following edge. Within the block ``ring_clk`` reaches its registers 75 ps after
the pin at SS.

To write the configuration of the unit k places down the chain from where the
controller drives the ring (k from 0 to 15), the controller sends a header byte
with hop count k (0x80 + k) and, in the next ring cycle, a payload byte
(0x40 + 16 x mask mode + operator). The frame takes k + 1 ring cycles to reach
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
10.8 um across the whole die (42 and 43 shapes). The tile's grid lands on them.
Inside, M8 straps 1.6 um wide run along the partitions' M6 supply pins, and M7
straps 0.544 um wide cross the partitions every 2.16 um and join their M6 supply
pins where they cross them. A lane has 5 supply
shapes a net on M6, the collector 17.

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
     - 0.955% (VDD), 0.788% (VSS); worst sum with a partition 1.709%
     - the project's own check ``make check-top-ir`` in the clean
       checkout's ``make signoff`` at commit ``dec8881`` (run records Top static
       drop on the partitions' pin currents, and Release 1.0 runs)

Each lane draws 96.0 mW and the collector 71.2 mW in the workload run of their
sign-off runs. The banks count 3 mW and the SRAMs 5 mW each, as the
specification sets for the analysis.


Hand-off views
--------------

``make handoff`` writes the views of the frozen build, and ``make handoff-eco``
those of the ECO build, under ``build/handoff/BUILD/LEVEL/`` for each level
(``lane``, ``collector``, ``top``). The ECO build takes its lane from the ECO
flow, the frozen collector, and the frozen top's database, netlist and SPEF,
since no top cell moves, with the GDS merged around the ECO lane. Each level's
folder holds a ``MANIFEST.sha256`` of its files, and ``summary.txt`` beside the
levels gives the checks below. Both builds' views were written by ``make
handoff`` at commit ``dec8881``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``NAME.gds``
     - the level's layout, with the partitions' layouts merged at the top
   * - ``NAME.lef``
     - the abstract: pins, supply pins, and each routing layer that the level
       uses obstructed over the whole die (M1 to M6 in a partition, M1 to M9 at
       the top)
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
   * - ``NAME_budget_CORNER.sdc``
     - a partition's functional constraints with its port budgets (see Port
       budgets), resolved alike

``NAME`` is ``ewu_lane``, ``ewu_collector`` or ``ewu``. The timing views are
written from the functional constraints without ``set_driving_cell``, since the
timer counts the clock port's driving cell into every arc of a view. The top's
view times each partition by that partition's own view of the same corner.

One SPEF serves all corners because the kit has a single set of extraction rules
for OpenRCX, with one process model. Sign-off extracts from the same set.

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
their slack. Against the mean, a port gets up to 21 ps (lane, SS) more than the
helper gives it, which counts from the reference register's late arrival for an
input and its early arrival for an output. All files of both builds pass the
comparison in the hand-off run at commit ``dec8881``.

.. list-table:: Worst slack at SS under the hand-off constraints and, in parentheses, the sign-off constraints as read in the same session (ps)
   :header-rows: 1

   * - level
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - lane
     - +25.2 (+3.8)
     - +13.8 (+13.8)
     - +3,644 (+3,623)
     - +13.8 (+13.8)
   * - collector
     - +95.6 (+77.0)
     - +21.4 (+21.1)
     - +3,715 (+3,696)
     - +21.4 (+21.1)
   * - top
     - +26.0 (+4.6)
     - +25.8 (+25.8)
     - +375.5 (+375.5)
     - +25.8 (+25.8)

These sessions read the flow's own SPEF, so their figures differ by a few ps from
the sign-off command's, which extracts again (the lane's last sign-off run gave
+7.1 ps of setup slack at SS, the top's +37.2 ps). The table is from the hand-off
run at commit ``dec8881``, and the ECO build gives the same figures.


Port budgets
------------

Each partition's port budgets split the clock period between the partition and
the top. We derive them from the top's timing as follows, for each group of
ports that one delay of the partition's functional constraints names.

* The top's side is measured on the flat design at SS and FF. For an input of
  the partition it is the latest arrival at a cell inside the partition, less
  the mean clock arrival at that partition's registers, so the partition's own
  wire from the pin counts outside. For an output it is what the cells outside
  ask of the partition's driver: the period less the setup uncertainty, plus
  the mean, less the driver's required time. The early side is measured alike
  against the hold requirement. The worst of the four lane instances counts.
* The partition's side is its own slack at the port under its sign-off
  constraints, as its routed database and SPEF give it at SS and FF: the budget
  may grow by the setup slack and shrink by the hold slack.
* A group's maximum delay must lie between the top's latest delay and what the
  partition gives, and its minimum delay between what the partition needs and
  the top's earliest delay. We take the 5 ps step nearest the middle of each
  window, so that both levels keep the same margin. Where a window is empty, the
  budget is the partition's bound, which the top then misses.

``scripts/port_budgets.py`` applies these rules to the reports of
``flow/handoff_budgets.tcl`` and writes each partition's budget constraints,
``build/handoff/BUILD/budgets/budget_ewu_lane.sdc`` and
``budget_ewu_collector.sdc``. They are the partition's functional constraints
with the budgets in place of its own delays, in the same form, so the flow or
sign-off can read them. They are generated with the build, not committed.
``make check-budgets`` holds the flat design to them, and ``make
check-budgets-eco-frozen`` holds the ECO build's flat design to the frozen
build's budgets, since the top around the ECO lane is the frozen one.

.. list-table:: Lane budgets of the frozen build (ps from the lane's mean register clock arrival)
   :header-rows: 1

   * - ports
     - top's latest
     - lane gives
     - max
     - lane needs
     - top's earliest
     - min
   * - write bus in (``in_*``, ``rst_n``)
     - 607.2
     - 574.8
     - 574, open
     - -40.6
     - -3.3
     - -20
   * - credits out
     - 328.3
     - 626.1
     - 475
     - -62.4
     - 9.9
     - -25
   * - half-beats out
     - 374.9
     - 771.9
     - 575
     - -22.0
     - 52.8
     - 15
   * - ``out_credit``, ``out_hold`` in
     - 172.5
     - 683.8
     - 430
     - -35.5
     - 9.3
     - -15
   * - test in (``scan_in``)
     - 622.7
     - 592.8
     - 592, open
     - -33.3
     - -30.9
     - -32.1
   * - test out (``scan_out``)
     - 674.2
     - 650.4
     - 650, open
     - -43.9
     - 22.5
     - -10

.. list-table:: Collector budgets of the frozen build (ps from the collector's mean register clock arrival)
   :header-rows: 1

   * - ports
     - top's latest
     - collector gives
     - max
     - collector needs
     - top's earliest
     - min
   * - half-beats in (``in_*``, ``rst_n``)
     - 326.5
     - 649.0
     - 490
     - -4.7
     - 25.4
     - 10
   * - credits and holds out
     - 224.3
     - 757.9
     - 490
     - -31.1
     - 35.8
     - 0
   * - east beats out
     - 762.1
     - 701.1
     - 701, open
     - -25.3
     - 41.1
     - 10
   * - ``east_ready`` in
     - 551.3
     - 648.0
     - 600
     - -40.2
     - 28.1
     - -5
   * - test in
     - 657.2
     - 696.5
     - 675
     - -12.9
     - 57.0
     - 20
   * - test out
     - 734.0
     - 730.5
     - 730, open
     - -34.5
     - 65.0
     - 15

Both tables come from the hand-off run at commit ``dec8881``. The partitions' own constraints give every port 571 ps (60% of the period)
outside and 0 as the minimum. The measured split differs in both directions:

* Five groups take more than the partition's own constraints leave: the write
  bus into the lanes (by 32 ps), the lanes' test inputs (30 ps) and test outputs
  (24 ps), the collector's east beats (61 ps) and its test outputs (4 ps). Flat
  timing meets all five at SS, by 25.7, 47.0, 60.8, 16.9 and 26.6 ps, because a
  flat path counts from the registers' own clock arrivals instead of a reference
  register's late or early one (21 ps in the lane at SS), and a path between two
  levels also gets the clock reconvergence credit of the clock trunk they share.
  A split in which each level is timed alone has neither, so these five budgets
  stay open. The earlier hand-off run, before the top's supply grid was changed,
  found three such groups; the new grid moved the top's buffers at the lanes'
  test pins and the collector's test outputs.
* The top delivers the lanes' write bus and test inputs earlier than the minimum
  of 0 assumes (down to -31 ps). The lanes' hold slack covers it, and the budgets
  carry negative minimum delays.
* The collector's east beats and the lanes' test pins take most of the period
  outside because the block's own port delays (430 ps east, 476 ps for the test
  pins) lie beyond the partition, and the collector's registers arrive before the
  top's.

The shift mode keeps the partitions' own budgets of 6 ns against the 10 ns
period. We have not derived them again from the flat design in shift.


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
  checkout's ``make signoff`` of release 1.0 the top's run is open on static
  drop alone, a ``tool:`` row in ``signoff/pending``, and the ECO top's on static
  drop and on its frozen table and the goals that the table measures, which the
  command refuses because the ECO top's DEF equals the frozen top's (``tool:``
  rows, with ``make check-eco-top-frozen`` in their place, which passes). On
  static drop the command's
  analysis draws each partition's current through one point above its centre
  and reads 7.07%. The project's own check, with each partition's current at its
  pins, reads 0.955% (VDD) and 0.788% (VSS) against 1.5%, and 1.709% for the
  worst sum with a partition against 2.5%. ``signoff/pending`` also lists the
  global-route overflow left at every level (lane 111 tracks, collector 1, top
  6), which the detailed router closes.
* Five port budgets cannot be split (see Port budgets), and ``make
  check-budgets`` fails on them, while flat timing meets every path.
* The abstracts obstruct every layer that the level uses over the whole die, M8
  and M9 included at the top. A tile grid that runs over the block on M8 and M9,
  as the block's drop budget assumes, needs an abstract that obstructs only the
  block's own straps there.
* The timer leaves path exceptions with ``-through`` or ``-to`` out of a timing
  view, so the views can be tighter than the constraints (the reset and
  crossing bounds).
* The hand-off figures come from the flow's SPEF and differ by a few ps from the
  sign-off command's own extraction.
