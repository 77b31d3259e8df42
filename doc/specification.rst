Brant-EWU specification
=======================

Brant-EWU is the masked sparse element-wise multiply unit of a compute tile. It
takes rows of three sorted fibers at its west edge (two operands, u and v, and a
mask), keeps each index that is present in both operands and allowed by the
mask, applies one binary operator to the two values, and returns the survivors
densely packed at its east edge in the order the rows arrived. It is built in
ASAP7 for a 952 ps core clock (1.05 GHz), with an 8-bit configuration ring on a
separate 5 ns clock.

The block has three levels. The top holds the ingress distributor, the ring and
configuration crossing, and the clock, reset and test control. Four identical
lane partitions each merge one row at a time, and a collector partition puts
the lanes' results back into row order.

.. list-table:: Levels
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (first figure)
     - macros
   * - lane partition
     - ``ewu_lane``
     - ``u_lane0`` (north) to ``u_lane3`` (south)
     - 62,000 each
     - 10 ``fakeregfile_128x64``
   * - collector partition
     - ``ewu_collector``
     - ``u_collector``
     - 20,000
     - 8 ``fakeram7_64x256``
   * - top
     - ``ewu``
     -
     - 35,000 own
     - none

The sizing parameter is ``WINDOW`` in the package ``ewu_pkg``, the number of
entries per stream that the merge compares in one cycle. It is 4, and 2 or 3
are allowed if synthesis of the lane needs them.

We kept ``WINDOW`` at 4 after the first synthesis of each level, because every
level came in at or below its estimate and a smaller window would only move the
lane further from it. The first synthesis (LVT, slow corner, macros as black
boxes) gave the counts below. The top's own logic is a quarter of its estimate,
which had allowed for a larger ingress, and the collector is about 45% over its
estimate, mostly in its skids and per-word metadata flops. No function was
added or removed to approach the estimates.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - first synthesis
     - registers
   * - ``ewu_lane`` (each of 4)
     - 62,000
     - 44,406
     - 8,008
   * - ``ewu_collector``
     - 20,000
     - 28,575
     - 9,268
   * - ``ewu`` own logic
     - 35,000
     - 8,506
     - 3,570
   * - block
     - about 300,000
     - about 215,000
     -

Partitions are instantiated without parameter overrides. The reference model (``model/ewu_model.py``)
follows this specification and gives the expected results for every test.


Function
--------

Rows and fibers
~~~~~~~~~~~~~~~

Work arrives as rows. The nth row of u, the nth row of v and the nth row of the
mask together form row n. A u or v fiber is a list of entries, each a 32-bit
index and a 32-bit value, and a mask fiber is a list of 32-bit indices. Indices
within a fiber are strictly increasing as unsigned numbers. Any fiber may be
empty. We do not specify the result of a row with unsorted indices, but such a
row never stops the block, and later rows are unaffected.

A row's survivors are the indices present in both u and v and allowed by the
mask, in increasing order. In structural mode (mask mode 0) an index is allowed
when it is present in the mask, and in complement mode (mask mode 1) when it is
absent. The value of a survivor is ``op(a, b)``, where ``a`` is the u value and
``b`` the v value at that index.

Operators
~~~~~~~~~

The operator is a 4-bit code.

.. list-table:: Operator codes
   :header-rows: 1

   * - code
     - operator
     - result
   * - 0
     - FP32 multiply
     - a times b
   * - 1
     - FP32 add
     - a plus b
   * - 2
     - FP32 min
     - the lesser of a and b
   * - 3
     - FP32 max
     - the greater of a and b
   * - 4
     - INT32 add
     - a plus b modulo 2^32
   * - 5
     - INT32 min
     - the lesser of a and b as signed numbers
   * - 6
     - INT32 max
     - the greater of a and b as signed numbers
   * - 7
     - logical and
     - 1 when a and b both have a bit set, else 0
   * - 8
     - first
     - a
   * - 9
     - second
     - b
   * - 10 to 15
     - reserved
     - 0x00000000

Logical and reads a value as true when any of its 32 bits is set, so FP32 -0.0
(0x80000000) is true. The reserved codes are accepted by the ring like any
other code, and their survivors carry the value 0.

FP32 rules
~~~~~~~~~~

The FP32 operators follow IEEE 754 binary32 with round to nearest, ties to even,
with these rules in place of the standard's handling of subnormals and NaNs:

* An input with a zero exponent field is read as zero of the same sign.
* A result is first rounded to 24 significant bits with an unbounded exponent.
  When the magnitude of that rounded value is below 2^-126 the result is zero
  of the same sign. A value just below 2^-126 that rounds up to 2^-126 is kept.
* A rounded magnitude of 2^128 or more gives infinity of the result's sign.
* Every NaN result is 0x7FC00000, whatever the inputs' NaN bits and signs.
* Infinity times zero, and the sum of two infinities of opposite signs, give
  NaN.
* An exact zero sum is +0, except (-0) + (-0), which is -0. A product of zero
  takes the exclusive or of the signs.
* Min and max order -0 below +0, compare after the inputs' subnormals are read
  as zero, and return the selected operand in that read form. When both
  operands are equal in that form they are the same word.
* Min and max return 0x7FC00000 when either operand is a NaN. This is the
  frozen design. The late change makes them return the numeric operand when
  exactly one operand is a NaN (read as above), and 0x7FC00000 when both are.

Configuration
~~~~~~~~~~~~~

The operator and the mask mode form the configuration, written over the ring
(see `Ring and configuration`_). A row binds the configuration held in the core
in the cycle its first u beat is accepted at the west port, and keeps it to its
end, whatever is written later. An empty u fiber is carried by one beat with a
count of 0, so every row has a first u beat.


Ingress
-------

The three west streams are independent valid/ready interfaces. A beat carries
0 to 8 entries packed from entry 0, and a count of 0 is allowed only on a beat
that also carries last, where it stands for an empty fiber or for a row end
that follows a beat of any count. A row of n entries therefore takes at least
ceil(n/8) beats, and one beat when n is 0.

Each stream has a registered skid stage at its pins, so that every west ready
comes from a flop, and a gearbox that writes at most 4 entries per cycle. A full
west beat takes two cycles, and the block accepts at most 4 entries per stream
per cycle. Row n goes to lane n mod 4, counted on each stream by itself. The top
drives one registered write bus per stream to all four lanes (256 data bits for
u and for v, 128 for the mask, with count, last and a per-lane valid), and the
first u write of a row carries the row's operator and mask mode.

Writes into a lane are paid for with credits that the top holds per lane and per
stream. There are 512 entry credits (one per buffer entry) and 8 row-end
credits (one per slot of the lane's row-end queue). Every entry takes an entry
credit and every write with last, an empty one too, takes a row-end credit. The
top writes to a lane only while it holds at least 4 entry credits and at least
one row-end credit on that stream. A stream may run ahead of the others by
several rows, up to the credits of each lane.

The sender must never make one stream's valid wait for another stream's ready.
The block may hold one stream until entries of the same row arrive on another,
and such a wait would then never end.


Lane
----

Buffers
~~~~~~~

Each lane has a u and a v fiber buffer of four ``fakeregfile_128x64`` banks
each. Entry j of the lane's stream goes to bank j mod 4 at word (j div 4) mod
128, so the 512 entries form a ring and a 4-entry write touches each bank once.
The mask buffer has two banks that hold two 32-bit indices per 64-bit word
(512 indices). Each stream has a row-end queue of 8 slots in flops, which
records where each row ends.

The mask is written in whole aligned words. An index that would fill only the
even half of a word waits in a one-index residue register until the next index
arrives, so that no write covers a word of each bank twice. An odd-length mask
row leaves its last index in the residue register, and the next row starts at
the odd half of that word. Rows are never padded, so entry credits count
indices exactly.

The prefetch reads whole words, up to 4 entries per stream per cycle, into a
register queue that covers the read latency and presents up to 8 entries of the
current row at the head. It never reads a word in the cycle in which that word
is written. When the mask prefetch reaches the word that is still in the residue
register, it takes the index directly from the residue register. When that word
is later written, with the next row's first index in its odd half, the prefetch
continues at that word's odd half. The mask needs no padding and no flush.

Merge rule
~~~~~~~~~~

The merge sees a window of ``WINDOW`` entries at the head of each stream's
current row. A stream's window has ended when it holds every remaining entry of
the row (the row's last has been written). In each cycle the merge does the
following:

1. It takes the limit as the least of the three windows' last indices. A
   stream whose window has ended counts as unbounded. When a stream's window is
   empty and has not ended, the merge waits.
2. It consumes every entry at or below the limit on each stream.
3. It marks each u slot whose index is at or below the limit, equals an index
   in the v window, and passes the mask: in structural mode the index is in the
   mask window, in complement mode it is not.
4. Each marked slot goes to its operator unit with the selected v value.

Every entry that stays in a window after a cycle lies above the limit, and the
limit is at or below the last index of every window that has not ended.
Therefore any mask index equal to a marked u index is in the mask window in the
same cycle, and a u slot above the limit is never marked, even when its index
appears in the v window and not in the mask window, because a later mask entry
may still exclude it. Mask entries below both operand heads are consumed by the
same rule, up to a whole window per cycle, which skips a run of mask indices in
complement mode. The compare, the mask skip, the pointer update and the window
shift form one loop of one cycle. Buffer reads and the operators stay outside
it.

Row end and drop mode
~~~~~~~~~~~~~~~~~~~~~

A row can have no further survivors once u or v has ended and been consumed, or,
in structural mode, once the mask has. In complement mode an ended mask counts
as unbounded and excludes nothing more. From that cycle on:

* the compactor sends the row's last half-beat at once, with the survivors it
  holds or none;
* the lane drops the row's remaining entries on the other streams as they
  arrive, up to 4 per stream per cycle, and returns their entry credits;
* the row retires when the row-last of every stream has passed, and each
  stream's row-end credit returns then.

A drop never waits for the row end to be written, because a tail can be longer
than the 512-entry buffer. Entries that have not yet arrived are dropped when
they arrive.

Operators and compactor
~~~~~~~~~~~~~~~~~~~~~~~

The lane has ``WINDOW`` operator units, one per u window slot. Every operator
takes exactly 3 cycles, so survivors stay in index order. The v operand is
selected in the first stage.

The compactor packs survivors into half-beats of 4 entries (256 bits) with a
count and a last flag. With ``out_hold`` low it sends a half-beat when it holds
four survivors, when its row has no further survivors, or when the survivors
already in the operator pipeline cannot add to it, so that no survivor waits
more than one cycle for packing. With ``out_hold`` high it sends only full
half-beats, and a partial one only as the row's last. A half-beat with a count
of 0 is sent only as a row's last.


Collector
---------

Each lane has a band of two ``fakeram7_64x256`` macros, A and B, of 64 words of
256 bits. A row's half-beats go alternately to A and B at the same word,
starting with A, so a full east beat is one read of both macros. Rows leave in
issue order (lane 0, 1, 2, 3, 0 and so on), and the lane whose row is next is
the head. When the head lane has nothing queued, its half-beats bypass the
macros to the east stage. The east output has a registered skid stage, so
``east_ready`` drives only flops.

Beat packing
~~~~~~~~~~~~

A beat pairs A with B only when A holds four entries. Otherwise A leaves alone,
and B, if present, leaves as the next beat packed from entry 0. Hence:

* every east beat is packed from entry 0 and carries 1 to 8 entries;
* a beat with a count of 0 is only a last beat, which closes a row whose
  survivors have all left, or a row with none;
* every row, an empty one too, ends with exactly one beat that carries last,
  and the survivors of a row leave in index order.

A beat carries fewer than 8 entries when no further survivor is ready to join
it. The model's ``check_east_beats`` applies these rules to a run of beats.

Words and credits
~~~~~~~~~~~~~~~~~

The lane holds credits for its band, counted in collector words, 64 per lane.
It spends one credit for each half-beat that goes to A, which is the 1st, 3rd,
5th and so on of a row, including a count-0 last half-beat that falls on A. The
collector returns one credit (an ``out_credit`` pulse) when the whole word, its
A half and its B half if there is one, has left the collector. A half-beat that
goes to B uses the word that its A half paid for.

Queued rows
~~~~~~~~~~~

The collector raises ``out_hold`` for a lane that is not at the head, or that
still has queued words. The lane's compactor then packs full 4-entry half-beats
and sends a partial one only as a row's last, so queued survivors leave in full
beats and a backlog drains at the full east width. ``out_hold`` and
``out_credit`` are registered in the collector and again at the lane input, so
both reach the lane's logic two cycles late. The collector accepts any
legal half-beat whatever ``out_hold`` shows, so a half-beat sent just before the
hold arrived may leave as a beat of fewer than 8 entries, which is legal.

Reads and writes on one macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro has one port. Reads have priority, and a write that meets a read
waits in a two-entry skid in front of the macro. When a macro's skid is full,
the collector holds the read for one cycle so that both macros of the band can
write. No half-beat is ever lost, also while a backlog of full beats drains,
and the RTL asserts it. A word is read only after every half of it has been
written to its macro.


Ring and configuration
----------------------

The ring is an 8-bit daisy chain on ``ring_clk``. ``ring_in`` enters at the
north edge and is registered, and ``ring_out`` leaves at the south edge from a
register, one ring cycle after the byte that produced it. Each unit in the chain
therefore adds two ring cycles.

.. list-table:: Ring bytes
   :header-rows: 1

   * - byte
     - bit 7
     - bit 6
     - bit 5
     - bit 4
     - bits 3..0
   * - idle (0x00)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - header
     - 1
     - 0
     - 0
     - 0
     - hop count
   * - payload
     - 0
     - 1
     - 0
     - mask mode
     - operator

A unit handles each byte it registers as follows:

* A header with a hop count above 0 leaves with the count less one. The byte
  after it leaves unchanged, whatever it is.
* A header with a hop count of 0, followed at once by a payload, loads the
  payload into the configuration register. Both bytes leave as idle (0x00), so
  no later unit sees them.
* A header with a hop count of 0 that is not followed at once by a payload
  loads nothing and leaves as idle. The byte after it is handled as a new byte.
* Every other byte leaves unchanged. This covers idle, a payload that does not
  follow a header, and a byte with bit 7 set and bits 6..4 not all zero.

Neither idle nor a header can be taken for a payload, so a frame that is cut
(by a reset of this unit or of one upstream) loads either the whole payload or
nothing. To address the unit k places down the chain, the sender writes a header
with hop count k followed by a payload.

The configuration register holds 5 bits (operator in bits 3..0, mask mode in
bit 4). Its reset value is 0: FP32 multiply, structural. It changes only on a
whole payload, so all its bits change on one ring edge. Each bit crosses to
``clk`` through its own two-stage synchronizer, and a filter updates the core
copy only when two consecutive samples of all five bits are equal. A mixture of
old and new bits lasts at most one sample, so the filter never passes it. The
filter also holds a valid flag, cleared by the core reset and set by the first
two equal samples taken after it. The west readies stay low while the flag is
clear.

A row whose first u beat is accepted 6 or more ``clk`` edges after the ring edge
that loads the configuration register binds the new configuration. A row
accepted at or before that ring edge binds the old one. Between the two, either
may be bound. The 6 edges are up to 3 for the synchronizer (one more when its
first stage resolves late), one for the filter's second sample, one to update
the core copy and one to bind.


Resets
------

Structure
~~~~~~~~~

The block has two asynchronous, active-low reset pins, ``rst_n`` for the core
and ``ring_rst_n`` for the ring. Each goes through a reset synchronizer in its
own clock (three stages, asynchronous assertion, synchronous release, bypassed in
``test_mode``). The synchronizer output is used in two ways:

* Directly, it gates every ready and valid at the top ports of its domain, so
  they fall with the pin and no port completes a transfer while the logic
  behind it is in reset.
* Through two more flops of its own clock, it resets the domain's logic
  synchronously. Every register of the top in that domain takes the reset on
  the same edge. ASAP7 scan flops have no asynchronous reset, so no register
  outside the synchronizer uses one.

The assertion passes through the two domain flops like the release, both in the
core and in the ring. A ring reset asserted near a ``ring_clk`` edge therefore
clears every ring register, the configuration register included, on one edge,
and never some bits one cycle before the others.

The core reset reaches each partition as a registered signal (one top flop per
partition), and the partition registers it again at its input before use.
Control registers (valid bits, counters, pointers and states) are reset, and
data registers are not. A clock gate never stops a register that holds control
state while its domain is in reset, because only data registers are gated.

What each reset does
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - core alone
     - every row in flight in the top, lanes and collector, the credit counters
       (to 512 and 8 per stream and lane, 64 words per lane), the per-stream row
       counters (the next row on each stream is row 0 and goes to lane 0), the
       filter's valid flag
     - the ring, its configuration register, frames in transit on the ring
   * - ring alone
     - the ring input and output registers (``ring_out`` shows idle), the frame
       state, the configuration register (to FP32 multiply, structural)
     - every row in flight, and the configuration that bound rows hold. The core
       copy follows the cleared register through the filter like any write

A row cut by a core reset never gets its last beat. After the reset the sender
starts each stream at a row boundary, as the first row of a new sequence.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must stay asserted at the pin until every register of its domain has
been cleared. The release then takes care of itself, because it passes the same
flops in the same order. We count edges of the domain's clock after the pin
falls. The pin can fall just before an edge, close enough that the first domain
flop resolves to the old value, so the assertion can take one edge more than
its depth.

.. list-table:: Assertion depth, in edges of the domain's clock
   :header-rows: 1

   * - step
     - core (``clk``)
     - ring (``ring_clk``)
   * - synchronizer output falls with the pin
     - 0
     - 0
   * - first domain flop takes it, one edge late at worst
     - 2
     - 2
   * - second domain flop
     - 3
     - 3
   * - top registers clear, top flop to each partition takes it
     - 4
     - 4 (every ring register clears)
   * - partition input flop
     - 5
     -
   * - partition registers clear
     - 6
     -
   * - needed length
     - 6 cycles
     - 4 cycles
   * - specified minimum
     - 16 ``clk`` cycles
     - 4 ``ring_clk`` cycles

The handshakes between the top and the partitions add nothing to these figures.
A write that the top sends before its own reset edge lands in the lane's input
register before the lane clears, and a credit that a partition sends before its
reset edge reaches a top that is already in reset and is discarded with the
counters. Both sides restart from the same reset values.

For the core we specify 16 cycles. The 10 cycles beyond the 6 needed allow for
pipeline stages that closure may add on the long reset wires to the partitions,
without a change to this figure. The ring's logic sits beside its synchronizer
in the west strip at a 5 ns period, so its distribution will not gain stages,
and its minimum is the 4 ring cycles needed. The synchronizer's three stages do
not enter the minimum. They set how long the domain stays in reset after the pin
rises.

Release
~~~~~~~

After the pin rises the domain leaves reset in a fixed order, each step at most
one edge later when the first synchronizer stage resolves late.

.. list-table:: Release, in edges after the pin rises
   :header-rows: 1

   * - event
     - core
     - ring
   * - synchronizer output rises, port gates open
     - 3
     - 3
   * - top logic leaves reset (first active edge)
     - 6
     - 6
   * - partitions leave reset (first active edge)
     - 8
     -
   * - filter valid after two samples
     - 7
     -
   * - west readies high
     - after edge 8; after edge 10 at the latest, when a ring write crosses
       then
     -
   * - earliest write to a lane input register
     - 11
     -

The top leaves reset two edges before the partitions. The top cannot write to a
lane before the lane is out of reset, because the west readies wait for the
filter and a west beat then needs the skid, the gearbox and the broadcast
register before it reaches a lane. ``east_valid`` stays low after the port gate
opens because the collector's east register was cleared while the gate was
closed.

Both resets together leave both domains as after each alone. The configuration
crossing is level-based, so a reset of either side alone leaves the register and
the core copy consistent once it ends.


Latency
-------

A survivor leaves the east port at most 24 ``clk`` cycles after the last of the
input entries that decide it is accepted at the west port, when the block is
otherwise idle. The deciding entries of a survivor at index i are the u entry i,
the v entry i, and the mask entry that settles i: in structural mode the mask
entry i, in complement mode the first mask entry above i or, when there is none,
the mask beat that carries the row's last. Latency is counted from the edge at
which the last deciding entry is accepted to the edge at which the east beat
that carries the survivor is accepted. A row's last beat obeys the same bound,
counted from the beat that makes the row end.

The block is otherwise idle when all of these hold:

* no other row is in flight: every earlier row has left the east port and no
  later row is accepted before the survivor leaves;
* ``east_ready`` is high from the deciding entry's acceptance until the
  survivor leaves;
* every entry of the survivor's own row that was accepted before the deciding
  entries has left the merge before the first deciding entry is accepted.

A testbench sees the last condition hold when it pauses all three streams of
the row for at least 8 + E cycles before sending the deciding entries, where E
counts the row's entries accepted so far, and when no stream has then sent an
entry above the least of the streams' last accepted indices (an ended stream
counts as unbounded, a stream with no entry as none). The merge consumes at
least one entry a cycle while every stream shows entries or has ended.

A survivor that stands alone in the first half of a beat takes 15 cycles, or 14
when the mask beat that decides it carries no entry and is accepted after u and
v. The table follows the slowest survivor of an idle row, which takes 20. It
stands in the second half of a full u beat, its mask row starts in the odd half
of a word, the mask's beat holds indices below the u beat's first, and the
compactor holds it while a full half-beat of its row leaves.

.. list-table:: Latency budget of the slowest survivor, in ``clk`` cycles
   :header-rows: 1

   * - stage
     - cycles
     - alone in a first half
   * - gearbox (second half of a full beat) and broadcast register
     - 2
     - 1
   * - lane input register
     - 1
     - 1
   * - bank write, bank read and read register
     - 2
     - 2
   * - window load
     - 1
     - 1
   * - merge cycles ahead of the survivor's: mask indices below u, then the
       first half of the u beat
     - 2
     - 0
   * - merge
     - 1
     - 1
   * - operators
     - 3
     - 3
   * - compactor: the survivor is held for the next half-beat
     - 2
     - 0
   * - lane output queue and register
     - 2
     - 2
   * - collector input register and band beat register
     - 2
     - 2
   * - east output register
     - 1
     - 1
   * - east handshake
     - 1
     - 1
   * - total
     - 20 of 24
     - 15

The merge cycles ahead come from the window of 4. The first half of a full u
beat takes one merge cycle, and its second half the next. Mask indices below
both operand heads are consumed a window at a time. A mask row that starts in
the odd half of a word is read 3 indices at first, so a mask beat of 8 reaches
the windows over three cycles, and its last index one cycle after the whole u
beat. The mask then holds the u beat back for one more cycle than a mask that
starts at a whole word. When a group's survivors overflow the half-beat that
the compactor sends, the overflow is held and leaves in the next half-beat, two
cycles after its result. A row's last beat takes at most 19 cycles. A search
over random idle rows at the top ports found no survivor above these figures
(``make latency-search``).

The 4 cycles of margin are kept for retiming registers that closure may need at
partition boundaries and on long wires. This table is kept true to the RTL.

At full input rate a long row builds a backlog of its own, because the merge
consumes at most 4 entries per stream per cycle and usually fewer on one stream.
The latency of its survivors then grows with the backlog. This case is outside
the bound, and the testbench reports it as a separate figure.


Throughput
----------

The reference workload is ``reference_workload(seed)`` of the model, at least
200 rows:

* u and v lengths drawn evenly from 16 to 1,024 entries, with exactly a third of
  the u entries (rounded) matching v (v is lengthened to hold them when it is
  shorter);
* a mask drawn evenly from 16 to 1,024 indices, as long as an operand on
  average, half of it on operand indices;
* indices drawn at random from a span of twice the operands' distinct indices
  plus the mask length, so that the streams interleave;
* mask modes and operator codes 0 to 9 drawn evenly, FP32 operands finite with
  biased exponents from 100 to 154, other operands random words.

The sender sends every fiber in full beats, with a partial beat only at a row's
end, and never idles while it has entries. Each row's configuration is written
over the ring once the row before it has bound its own, and the row's first u
beat waits until the new value is safe. Those waits count in the cycles.
``east_ready`` stays high. The workload run prints these figures:

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``FIGURE operand_rate R``
     - u plus v entries accepted, halved, over the cycles from the first west
       acceptance to the last east beat
   * - ``FIGURE merge_window W``
     - ``WINDOW`` of the build
   * - ``FIGURE latency_cycles L``
     - the worst latency of the run's survivors that meet the bound's condition
       (the run includes such rows, sent alone after a pause)

The goal is R times 4 over W at 3.0 or above. The ingress limit is 4 entries per
stream per cycle, and the four lanes merge in parallel behind their buffers. The
model's rough cycle model (``ewu_model.py estimate``) gives R from 3.31 to 3.50
at a window of 4 for seeds 1 to 5, which leaves a margin of 10 to 17%. It leaves
out read latency and pipeline bubbles, so the RTL will measure less. The
workload run is also the activity run for power.


Clocks
------

``clk`` (952 ps) and ``ring_clk`` (5 ns) are asynchronous. The only crossings
are the five configuration bits (ring to core, one ``ewu_sync`` each) and the
two reset synchronizers. ``clk`` enters at the middle of the west edge. Each
partition builds its own tree from its ``clk`` pin. The top tree drives its own
registers and the partition pins, balanced against the insertion delay of the
partitions' timing views, and the collector's clock runs in the channel between
lanes 1 and 2.

SRAM clock pins are taken from a tree level about 60 ps ahead of the register
leaves that drive their inputs. The macros' typical-only views ask for about
50 ps of hold on every input, which from the register tree would take about
five hold buffers per pin.

Wide enabled registers (32 bits or more) are gated by ``ewu_clock_gate``, an
ASAP7 ICG with its test enable on ``scan_en``. The flow's constraints leave
``scan_en`` and ``test_mode`` free so that gated registers stay timed, and
sign-off's modes hold them by case analysis.


Scan
----

Every flop but the synchronizer stages is a scan flop. The block has two modes.
In ``func`` both ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1 and
both clocks run at 10 ns. ``test_mode`` bypasses the reset synchronizers, so the
reset pins control the domains' resets during test.

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - ``scan_in`` and ``scan_out`` bits
     - clock
   * - lane i (4 chains each)
     - 4i+3 to 4i
     - ``clk``
   * - collector (2 chains)
     - 17 to 16
     - ``clk``
   * - top
     - 19 to 18
     - ``clk``
   * - top
     - 20
     - ``ring_clk``

Each level stitches its own chains by placement. Scan outputs are tied low in
the RTL until stitching.


Power
-----

Partitions have M1 rails and M5 and M6 straps, with supply pins on M6. The top
has its own rails and straps and M8 and M9 straps, with vias down to the
partitions' M6 pins. The static drop limit of 2.5% per rail is shared, 1.0%
inside a partition and 1.5% at the top, because the drops add. For the analysis
each ``fakeregfile_128x64`` counts 3 mW and each ``fakeram7_64x256`` 5 mW, which
gives 30 mW of macros per lane and 40 mW in the collector. Cells are LVT, with
SLVT only on paths that need it, at most 28% of cells.


Floorplan
---------

The subsections Areas to West strip give the first figures of the plan, taken at
0.10 um2 per cell from the cell estimates. We keep them as the planning figures.
The outline of the routed design, fixed at RTL freeze, follows them in RTL
freeze and outline.

Areas
~~~~~

.. list-table:: Areas (first figures)
   :header-rows: 1

   * - region
     - logic um2
     - macros um2
     - utilization
     - area um2
   * - lane (each of 4)
     - 6,200
     - 10 x 8.36 x 33.6 = 2,809
     - 63%
     - (6,200 + 2,809) / 0.63 = 14,300
   * - collector
     - 2,000
     - 8 x 33.25 x 46.8 = 12,449
     - 62%
     - (2,000 + 12,449) / 0.62 = 23,300
   * - top strips
     - 3,500
     -
     - about 55%
     - 6,400

Outline
~~~~~~~

The block is a 3:2 rectangle, long side west to east. The four lanes stack north
to south with three channels of 12 um, so with a lane height of 56 um the height
is 4 x 56 + 3 x 12 = 260 um. The width is then 390 um and the die 101,400 um2.
From west to east:

.. list-table:: Outline (first figures)
   :header-rows: 1

   * - region
     - width um
     - derivation
   * - west strip
     - 24
     - ingress, ring, reset and test logic, 6,240 um2 of the top's 6,400
   * - lanes
     - 256
     - 14,300 um2 / 56 um
   * - channel
     - 12
     - lane outputs to the collector bands, straight east
   * - collector
     - 90
     - 23,300 um2 / 260 um, and two macros of 33.25 um with a 23.5 um channel
   * - east strip
     - 4
     - east port buffers
   * - spare
     - 4
     - 390 um less the 386 above

Every channel between partitions is at most 12 um. The channel between lanes 1
and 2 carries the collector's clock, reset and scan wires from the west strip.

Lane
~~~~

The ten macros of a lane stand upright (33.6 um tall) in one row along the west
half, mirrored in facing pairs with a pin channel of about 7 um between the two
macros of each pair. Their pins are on M4 at one edge, so they are mirrored and
never rotated. Each pin channel holds the read and write registers of its two
banks (about 280 flops and their muxes, about 240 um2 at 63%). The row is about
10 x 8.36 + 5 x 7 = 119 um wide. The merge, operators and compactor fill the
east half, about 137 x 56 um.

Only the read data (640 bits) and the read controls cross the east end of the
macro row. There is no write-through path from the write bus to the window,
which would double that crossing. The tracks there are:

.. list-table:: Horizontal tracks at the east end of a lane's macro row
   :header-rows: 1

   * - layer
     - free height um
     - pitch um
     - tracks
   * - M2
     - 22.4 (beside the macros)
     - 0.27 per 5 free tracks
     - 415
   * - M4
     - 22.4
     - 0.048
     - 466
   * - M6
     - 56, less 10% for straps
     - 0.064
     - 790
   * - total
     -
     -
     - 1,670, about 1,250 after the router's usual 25% adjustment

The demand is about 720 wires (640 read bits, 70 read addresses and enables, and
a few controls), 58% of the adjusted tracks.

Collector
~~~~~~~~~

The collector holds four bands of 65 um, each facing its lane. A band holds its
lane's A and B macros side by side with their pin edges facing a logic channel
of 23.5 um between them, and 18.2 um above the macros for the dispatch logic
and the east path. A lane's output (about 265 wires) leaves its east edge at the
height of its band.

West strip
~~~~~~~~~~

West pins are grouped by stream: u in the north third, v in the middle and the
mask in the south third (519, 519 and 263 signal pins, 5 per um of edge). Each
stream's skid register and gearbox sit beside its pins, so only the three write
buses run the height of the strip. At the middle of the strip the vertical
wires are the 640 data bits of the buses with their counts, lasts, valids and
the row configuration, and the lanes' credit returns, about 720 in all. The
24 um strip offers 666 tracks on M3, 500 on M5 and 375 on M7, 1,541 in all and
about 1,100 after straps and the router's adjustment, so the demand is about
65%.

``ring_in`` enters at the north edge and ``ring_out`` leaves at the south edge,
both near the west corner. ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out`` are on the south edge, and ``clk`` and ``rst_n`` at the middle of
the west edge.


RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit ``eee238f``, its last change. From now on an RTL
change needs a reason from a report, a review or a failing test.

The die is fixed at RTL freeze: a 3:2 rectangle of 463.320 x 308.880 um
(143,110.3 um2), long side west to east, sized from the frozen RTL's first routed
layouts (commit ``cbf254b``). The partitions inside it are floor plan. Each
partition's height follows from the lane stack, and its width from its target
utilization and its measured areas:

* The area is the synthesized cells grown by the factor that the partition's
  routed layout measured, plus its macros. Release 1.3's routed layouts measured
  the lane at 7,387.8 um2 of cells and taps on the globally routed layout and
  7,512.2 um2 on the final one, for 6,306.2 um2 synthesized, and the collector at
  7,304.0 and 7,347.6 um2 for 5,762.5 um2.
* The core width is the point on the 0.432 um macro grid that puts the final
  layout nearest its target. Both layouts must then lie within one point of the
  target, and the die width within the window below.
* The partitions keep their heights, pin edges, macro rows or bands and regions;
  the width comes out of the logic between them.

.. list-table:: Partition widths
   :header-rows: 1

   * - partition
     - window
     - first outline (RTL freeze)
     - derived
     - globally routed, final (expected)
   * - lane (target 63%)
     - 284.0 to 288.6 um
     - 294.624 um (60.79%, 61.53% in release 1.3)
     - 287.712 um, core 283.392 x 57.780 um
     - 62.27%, 63.03%
   * - collector (target 62%)
     - 123.2 to 126.2 um
     - 127.440 um (60.51%, 60.64% in release 1.3)
     - 124.848 um, core 120.528 x 265.140 um
     - 61.81%, 61.95%

The window bounds the die width so that every width on the macro grid inside it
passes the band on both layouts at release 1.3's areas. A lane wider than
288.8 um passes the final check and fails the globally routed one, since the
repair on the routed database adds cells after global route. The first outline
was sized from routed areas that still held release 1.1's hold cells, which the
routed repair of release 1.2 showed unneeded.

The top takes the die as fixed. Partition origins stay on the 1.728 x 8.64 um
grid where the top's and the partitions' sites, rows and tracks meet. From the
east: an east strip of at least the 5.832 um that held the east port buffers in
release 1.3, the collector set back from it and snapped down to the grid, a
channel of at least 4.32 um, and the lanes set back from the collector likewise.
The west strip takes the width that the narrower partitions free, since it
carries the 1,280-bit ingress fan-out, most of the top's hold cells and, in
release 1.3, its only global-route overflow.

.. list-table:: Outline of release 1.4
   :header-rows: 1

   * - figure
     - first figure
     - release 1.4
   * - die
     - 390 x 260 um
     - 463.320 x 308.880 um (fixed at RTL freeze)
   * - lane die
     - 256 x 56 um
     - 287.712 x 62.100 um, core 283.392 x 57.780 um
   * - collector die
     - 90 x 260 um
     - 124.848 x 269.460 um, core 120.528 x 265.140 um
   * - channels between lanes
     - 12 um
     - 7.020 um
   * - channel from the lanes to the collector
     - 12 um
     - 4.320 um
   * - west, east, north and south strips
     - 24 and 4 um, no north or south strip
     - 39.744, 6.696, 22.140 and 17.280 um (release 1.3: 31.104, 5.832, 22.140 and 17.280 um)
   * - lane pin channels
     - about 7 um
     - 12.96 um
   * - collector logic channel
     - 23.5 um
     - about 54.0 um

Lane 0 stands north. The lanes' origins are at x = 39.744 um and y = 224.64,
155.52, 86.40 and 17.28 um, and the collector's at (331.776, 17.28) um. Every
channel stays within the 12 um limit. The west strip was 24 um in the plan and
grew to 31.104 um at RTL freeze, because the broadcast write buses overflowed the
global route of the 24 um strip; that is the least it may be. The lane's pin
channels hold the escapes of both facing banks' pins on M3 and M5. Each lane's
``scan_in`` and ``scan_out`` bits enter and leave at the west edge beside the
lane's own scan pins, and the south edge keeps ``ring_out``, ``scan_en``,
``test_mode`` and chain bits 16 to 20.

Utilization counts the standard cells, taps and macros over the core area,
without fillers and decaps, and must lie within one point of its target: 62% to
64% in a lane and 61% to 63% in the collector. The floor plan check holds the
globally routed layouts to this rule, and the outline check the final layouts.
The outline check also holds the die to its fixed size and the partition origins
to their grid.

The outline check measures these figures on the final layouts and derives the
outline again from their areas at the target utilizations, as the floor plan
does. Its table follows.

.. include:: outline_table.rst

Late change: FP32 min and max with a NaN operand
------------------------------------------------

The rule for FP32 min and max (codes 2 and 3) changed after the design was
frozen. When exactly one operand is a NaN, min and max return the other
operand. When both operands are NaNs they return 0x7FC00000. A NaN is any word
with an exponent field of 0xFF and a nonzero fraction, so quiet and signalling
NaNs of either sign and with any payload are treated alike. The operand that is
returned is taken in its read form under the FP32 rules, so a subnormal comes
out as zero of its own sign. An infinity is not a NaN and is returned like any
other number, even when it is the lesser operand of a max.

Everything else stays as it was. Min and max of two numbers order -0 below +0
and read subnormals as zero, multiply and add give 0x7FC00000 for every NaN
input, and the INT32 operators, logical and, first, second and the reserved
codes do not look at NaN fields.

.. list-table:: FP32 min and max by build
   :header-rows: 1

   * - a (u value)
     - b (v value)
     - frozen build
     - ECO build
   * - NaN
     - not a NaN
     - 0x7FC00000
     - b in its read form
   * - not a NaN
     - NaN
     - 0x7FC00000
     - a in its read form
   * - NaN
     - NaN
     - 0x7FC00000
     - 0x7FC00000
   * - not a NaN
     - not a NaN
     - the lesser (min) or the greater (max)
     - the same as the frozen build

.. list-table:: Examples
   :header-rows: 1

   * - operation
     - frozen build
     - ECO build
   * - min(0x7FC00001, 0x3F800000), quiet NaN and 1.0
     - 0x7FC00000
     - 0x3F800000
   * - max(0xBF800000, 0xFF800001), -1.0 and a negative signalling NaN
     - 0x7FC00000
     - 0xBF800000
   * - max(0x7FE12345, 0xFF800000), quiet NaN and -infinity
     - 0x7FC00000
     - 0xFF800000
   * - min(0x807FFFFF, 0x7F800001), negative subnormal and signalling NaN
     - 0x7FC00000
     - 0x80000000
   * - max(0xFFC00000, 0x7FBFFFFF), two NaNs
     - 0x7FC00000
     - 0x7FC00000

Builds
~~~~~~

The frozen build is the design as frozen, and its RTL, scripts and databases
stay as they are. The ECO build applies the patches in ``eco/`` to a copy of
the project. The RTL patch changes only the result select of the operator units
(``ewu_fp_minmax_select``), whose NaN flags are already named signals. The other
two patches move the checks to the new rule.

.. list-table::
   :header-rows: 1

   * - part
     - frozen build
     - ECO build
   * - RTL
     - ``ewu_fp_minmax_select`` gives 0x7FC00000 when either NaN flag is set
     - ``eco/rtl.patch`` passes the other operand when one flag is set
   * - reference model
     - ``numeric_on_one_nan`` is False by default
     - ``eco/model.patch`` makes it True by default, and ``check --frozen``
       gives the frozen rule
   * - case files with survivors
     - written with the frozen rule
     - ``eco/model.patch`` carries ``operator_specials.mem`` written again with
       the new rule, because its min and max rows have pairs with one NaN
   * - testbench reference
     - ``fp_select`` gives 0x7FC00000 when either operand is a NaN
     - ``eco/bench.patch`` gives the new rule
   * - late change's case file
     - no bench reads ``late_minmax_specials.mem``
     - ``eco/bench.patch`` reads it after the other case files in the test
       ``cases``

Cases
~~~~~

The case file ``tests/cases/minmax_nan_operands.mem`` holds inputs only. It is
written by ``tests/cases/make_minmax_nan_operands.py``. Its rows are in the
format of the other case files, but each row's survivor count is 0xFFFFFFFF
(not given) and no survivors follow. The testbench then checks those rows
against its own reference alone, so the same file holds the old results in the
frozen build and the new ones in the ECO build.

The file has 432 operand pairs:

* each of 10 NaNs against each of 14 numbers, in both orders: quiet NaNs
  0x7FC00000, 0x7FC00001, 0x7FE12345, 0xFFC00000 and 0xFFFFFFFF, signalling
  NaNs 0x7F800001, 0x7FBFFFFF, 0x7F8ABCDE, 0xFF800001 and 0xFFA00000, against
  both infinities, both zeros, the subnormals 0x00000001, 0x80000001,
  0x00400000 and 0x807FFFFF, and the normals 0x00800000, 0x80800000, 1.0,
  -1.0 and the largest of each sign;
* every ordered pair of two of those NaNs;
* pairs without a NaN: the zeros and subnormals against each other, and each
  infinity against 1.0, -1.0 and both zeros in both orders.

There are 32 rows in complement mode with an empty mask, so every pair
survives. Row n goes to lane n mod 4, and each lane gets min and max four times
with the pairs moved by one entry each time. The pair count is a whole number of
4-entry words, so each pair meets all four operator units of every lane.

The case file ``tests/cases/late_minmax_specials.mem`` is written by the model
(``model/make_cases.py``) with the new rule, and gives its survivors. It has two
rows of min and max on special values. The ECO bench compares each survivor
with the file's, as for the other case files, and also with its own reference.
The frozen bench does not read it, because its survivors are wrong under the
frozen rule.
