Brant-EWU integration notes
===========================

Brant-EWU is the masked sparse element-wise multiply unit of a compute tile. It
sits between the tile's fiber fetch unit, which abuts its west edge, and the
tile's writeback, across a channel at its east edge. The processor carries 16
units, one per tile, joined by an 8-bit configuration ring. These notes give
what the tile must provide and respect. Ports, registers and the outcome of
requests that meet are given in the Brant-EWU interfaces document, and the
function in the Brant-EWU specification.

Figures marked as first figures come from estimates and will be replaced by the
measured ones of the routed block.


Outline and pins
----------------

The block is a hard macro, a 3:2 rectangle with its long side west to east,
about 390 x 260 um (first figure, fixed at RTL freeze). It routes on M1 to M7
and carries its power straps on M8 and M9, so the tile routes nothing over it
below M8.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``west_u_*`` in the north third, ``west_v_*`` in the middle third,
       ``west_m_*`` in the south third, with ``clk`` and ``rst_n`` at the middle
   * - east
     - ``east_valid``, ``east_ready``, ``east_last``, ``east_count``,
       ``east_data``
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_in``, near the west corner
   * - south
     - ``ring_out`` near the west corner, and ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``

Every top port has a buffer or a register next to it in the block. The west
edge carries about 1,300 signal pins, 5 per um, so the fetch unit's pins must
face them in the same order.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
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

Every west ready and ``east_valid`` comes from a flop, gated only by the
asynchronously asserted core reset. No input reaches an output through logic
alone.

Port budgets
~~~~~~~~~~~~

The partitions' port budgets are written by the flow into the partition
constraints (``constraints/ewu_lane_func.sdc`` and
``constraints/ewu_collector_func.sdc``), and the block's port delays stand in
``constraints/ewu_func.sdc``. The measured slack at each port will be recorded
with the flat timing run of the routed block, which has not been run at the
time of writing.


Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - enters
     - notes
   * - ``clk``
     - 952 ps (1.05 GHz)
     - middle of the west edge
     - same clock as the fetch unit and writeback
   * - ``ring_clk``
     - 5 ns (200 MHz)
     - north edge
     - asynchronous to ``clk``, shared by every unit of the ring

Both clocks run at 10 ns in scan shift. The tile delivers ``clk`` with the same
phase to the block, the fetch unit and writeback, within the port delays above.
The block builds its own trees from its pins (first figure for the insertion
delay: to be taken from the block's timing views).

The ring is a daisy chain. Each unit registers ``ring_in`` and drives
``ring_out`` from a register one ring cycle later, and the chain runs from one
unit's south edge to the next unit's north edge. The tile distributes
``ring_clk`` to every unit with its skew inside the 2.5 ns port delays, so that
a byte leaving one unit is taken by the next at the following edge.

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
least 8 ``clk`` edges, until the configuration has been sampled twice.

* A row cut by a core reset is lost and never gets its last beat. Writeback must
  drop a row that it has not seen close. The fetch unit starts every stream
  after the reset at a row boundary, as row 0 of a new sequence.
* A ring reset sets the configuration back to FP32 multiply, structural. The
  controller rewrites the configuration after it. Rows already accepted keep
  the configuration they bound.
* In ``test_mode`` the reset synchronizers are bypassed and the pins drive the
  resets directly.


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


What the block needs from the tile
----------------------------------

* ``clk`` and ``ring_clk`` as above, and the ring neighbours' ``ring_out`` and
  ``ring_in`` on the north and south edges.
* ``rst_n`` and ``ring_rst_n`` held for at least their minimum lengths.
* ``scan_en`` and ``test_mode`` at 0 in function, and 21 scan inputs and outputs
  for test, shifted at 100 MHz.
* Power on M8 and M9 over the whole block. The block keeps its static drop
  within 2.5% per rail, measured from its own M9 straps (1.0% inside the
  partitions and 1.5% at its top). The drop of the tile's grid comes on top of
  that and is the chip's to budget. The macros alone draw about 160 mW
  (first figure: 40 register files at 3 mW and 8 SRAMs at 5 mW), and the logic's
  share will come from the workload activity run.
* No routing of the tile below M8 over the block, and the west edge kept free
  for the fetch unit's abutment.

The hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) are built by the
repository's make targets, as its README describes.
