Brant-EWU interfaces
====================

Brant-EWU is seen from outside through its top ports (module ``ewu``), and its
partitions through the lane and collector ports. This document gives every
port, the ring byte formats, the credit rules, the registers, and the outcome
wherever two requests can meet on one address or resource. Where it says that
an order is free, a testbench must accept either order. The function behind the
ports is given in the Brant-EWU specification.


Top ports
---------

Ports are listed in the order of the module header.

.. list-table:: Module ``ewu``
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 952 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 16 ``clk`` cycles
   * - ``west_u_valid``
     - in
     - 1
     - ``clk``
     - u beat offered
   * - ``west_u_ready``
     - out
     - 1
     - ``clk``
     - u beat taken when valid and ready are both high at an edge, from a flop
       gated low by the core reset
   * - ``west_u_last``
     - in
     - 1
     - ``clk``
     - beat ends the row's u fiber
   * - ``west_u_count``
     - in
     - 4
     - ``clk``
     - entries in the beat, 0 to 8, packed from entry 0, and 0 only with last
   * - ``west_u_data``
     - in
     - 512
     - ``clk``
     - entry e in bits 64e+63..64e: index in the low word, value in the high word
   * - ``west_v_*``
     - as u
     - as u
     - ``clk``
     - v stream, same five signals
   * - ``west_m_valid``, ``west_m_ready``, ``west_m_last``
     - in, out, in
     - 1
     - ``clk``
     - mask stream handshake and row end, as u
   * - ``west_m_count``
     - in
     - 4
     - ``clk``
     - indices in the beat, 0 to 8, packed from index 0, and 0 only with last
   * - ``west_m_data``
     - in
     - 256
     - ``clk``
     - index e in bits 32e+31..32e
   * - ``east_valid``
     - out
     - 1
     - ``clk``
     - result beat offered, from the east skid register gated low by the core
       reset
   * - ``east_ready``
     - in
     - 1
     - ``clk``
     - result beat taken when valid and ready are both high at an edge
   * - ``east_last``
     - out
     - 1
     - ``clk``
     - beat ends a row
   * - ``east_count``
     - out
     - 4
     - ``clk``
     - entries in the beat, 1 to 8, packed from entry 0, and 0 only on a last beat
   * - ``east_data``
     - out
     - 512
     - ``clk``
     - entry e in bits 64e+63..64e: index in the low word, result in the high
       word
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 5 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low, at least 4 ``ring_clk`` cycles
   * - ``ring_in``
     - in
     - 8
     - ``ring_clk``
     - ring byte from the unit upstream, registered at once
   * - ``ring_out``
     - out
     - 8
     - ``ring_clk``
     - ring byte to the unit downstream, from a register
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 21
     -
     - chain inputs: lane i bits 4i+3..4i, collector 17..16, top ``clk`` 19..18,
       top ``ring_clk`` 20
   * - ``scan_out``
     - out
     - 21
     -
     - chain outputs, same bits

The nth row of u, v and the mask together form row n. The three west streams
are independent. The sender must never make one stream's valid wait for another
stream's ready. Once valid is high, the beat stays unchanged until it is taken.
Values on ``*_data``, ``*_count`` and ``*_last`` matter only while the matching
valid is high. Data bits above a beat's count are ignored on the west and
unspecified on the east. Once ``east_valid`` is high, ``east_last``,
``east_count`` and the entries below the count stay unchanged until the beat is
taken. Only a core reset withdraws it.


Lane ports
----------

Each lane (module ``ewu_lane``, instances ``u_lane0`` to ``u_lane3``) is written
by the top and sends half-beats to the collector. Every output is registered.

.. list-table:: Module ``ewu_lane``
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - registered synchronous reset from the top, active low, registered again
       at the input
   * - ``in_u_valid``
     - in
     - 1
     - u write to this lane
   * - ``in_u_count``
     - in
     - 3
     - entries in the write, 0 to 4, packed from entry 0, and 0 only with last
   * - ``in_u_last``
     - in
     - 1
     - write ends the row on u
   * - ``in_u_data``
     - in
     - 256
     - 4 entries of 64 bits
   * - ``in_u_op``
     - in
     - 4
     - row's operator, valid on every u write, constant within a row
   * - ``in_u_mask_mode``
     - in
     - 1
     - row's mask mode, valid on every u write
   * - ``in_v_valid``, ``in_v_count``, ``in_v_last``, ``in_v_data``
     - in
     - 1, 3, 1, 256
     - v write, as u
   * - ``in_m_valid``, ``in_m_count``, ``in_m_last``
     - in
     - 1, 3, 1
     - mask write, as u
   * - ``in_m_data``
     - in
     - 128
     - 4 indices of 32 bits
   * - ``u_credit``, ``v_credit``, ``m_credit``
     - out
     - 3 each
     - 0 to 4 entry credits returned this cycle
   * - ``u_row_credit``, ``v_row_credit``, ``m_row_credit``
     - out
     - 1 each
     - one row-end slot returned this cycle
   * - ``out_valid``
     - out
     - 1
     - half-beat to the collector
   * - ``out_count``
     - out
     - 3
     - entries in the half-beat, 0 to 4, and 0 only with last
   * - ``out_last``
     - out
     - 1
     - half-beat ends the row
   * - ``out_data``
     - out
     - 256
     - entry e in bits 64e+63..64e, packed from entry 0
   * - ``out_credit``
     - in
     - 1
     - one collector word returned
   * - ``out_hold``
     - in
     - 1
     - send only full half-beats, or a partial one as a row's last
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the lane's four chains


Collector ports
---------------

The collector (module ``ewu_collector``, instance ``u_collector``) takes the
lanes' half-beats and drives the east port. ``in_credit``, ``in_hold`` and the
east signals come from registers.

.. list-table:: Module ``ewu_collector``
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and registered reset, as for a lane
   * - ``in_valid``
     - in
     - 4
     - lane i's ``out_valid`` in bit i
   * - ``in_count``
     - in
     - 12
     - lane i's ``out_count`` in bits 3i+2..3i
   * - ``in_last``
     - in
     - 4
     - lane i's ``out_last`` in bit i
   * - ``in_data``
     - in
     - 1024
     - lane i's ``out_data`` in bits 256i+255..256i
   * - ``in_credit``
     - out
     - 4
     - to lane i's ``out_credit``
   * - ``in_hold``
     - out
     - 4
     - to lane i's ``out_hold``
   * - ``east_valid``, ``east_ready``, ``east_last``, ``east_count``,
       ``east_data``
     - out, in, out, out, out
     - 1, 1, 1, 4, 512
     - the east port, from the east skid register
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - the collector's two chains


Ring bytes
----------

.. list-table::
   :header-rows: 1

   * - byte
     - pattern
     - fields
   * - idle
     - ``0000 0000``
     -
   * - header
     - ``1000 hhhh``
     - hop count h in bits 3..0
   * - payload
     - ``010m oooo``
     - mask mode m in bit 4, operator o in bits 3..0

A header with a hop count of 0 followed at once by a payload loads the unit's
configuration register, and both bytes leave as idle. A header with a hop count
above 0 leaves with the count less one, and the byte after it leaves unchanged.
A header with a hop count of 0 not followed at once by a payload loads nothing,
leaves as idle, and the next byte is handled as a new byte. Every other byte
leaves unchanged. Each byte leaves on ``ring_out`` one ring cycle after it is
registered from ``ring_in``.

.. list-table:: Examples at one unit, one byte per ring cycle
   :header-rows: 1

   * - ``ring_in``
     - ``ring_out``, one ring cycle after each byte is registered
     - configuration register
   * - 0x82, 0x45
     - 0x81, 0x45
     - unchanged
   * - 0x80, 0x45
     - 0x00, 0x00
     - loads 0x05 (INT32 min, structural) at the edge after the payload is
       registered
   * - 0x80, 0x00, 0x45
     - 0x00, 0x00, 0x45
     - unchanged
   * - 0x80, 0x80, 0x51
     - 0x00, 0x00, 0x00
     - loads 0x11 (FP32 add, complement)
   * - 0x45
     - 0x45
     - unchanged
   * - 0x90
     - 0x90
     - unchanged


Registers
---------

The block has one register that a user writes, the configuration register, and
a copy of it in the core. Neither can be read back.

.. list-table:: Configuration register (ring side, ``ring_clk``)
   :header-rows: 1

   * - bits
     - field
     - reset (``ring_rst_n``)
     - written by
   * - 3..0
     - operator code, 0 to 15
     - 0 (FP32 multiply)
     - a payload after a header with hop count 0
   * - 4
     - mask mode, 0 structural, 1 complement
     - 0 (structural)
     - the same payload

All five bits change on one ``ring_clk`` edge, the edge after the payload is
registered.

.. list-table:: Core copy (``clk``)
   :header-rows: 1

   * - field
     - reset (``rst_n``)
     - update
   * - operator, mask mode
     - not used until valid
     - to the synchronized register value when two consecutive samples of all
       five bits are equal
   * - valid
     - 0
     - set by the first two equal samples after the core reset. The west readies
       stay low while it is 0

A row binds the core copy as it is in the cycle its first u beat is accepted.


Credits
-------

.. list-table::
   :header-rows: 1

   * - credit
     - held by
     - initial
     - spent
     - returned
   * - entry, per lane and stream
     - top
     - 512
     - one per entry written
     - ``*_credit`` when the entry's buffer location is free (read out or
       dropped)
   * - row-end, per lane and stream
     - top
     - 8
     - one per write with last, count 0 included
     - ``*_row_credit`` when the lane retires the row on that stream
   * - collector word, per lane
     - lane
     - 64
     - one per half-beat that goes to A (the 1st, 3rd, 5th and so on of a row)
     - ``out_credit`` when the whole word (A half and B half, if any) has left
       the collector

The top writes to a lane only while it holds at least 4 entry credits and one
row-end credit on that stream. The lane sends a half-beat that goes to A only
while it holds a word credit. Credits returned in a cycle can be spent from the
next cycle on. A counter that is spent from and returned to in the same cycle
takes both. No counter ever exceeds its initial value or goes below 0, and the
RTL asserts both.


Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that meet
     - outcome
   * - collector macro A or B of a band
     - a read for the east stage and a write of a half-beat in one cycle
     - The read goes first and the write waits in the macro's two-entry skid.
       When that skid is full the read is held for one cycle and both macros of
       the band write, so no half-beat is lost.
   * - a collector word
     - a read of the word and the write of its B half
     - A word is read only after all its halves are written, so the read always
       returns the latest data. A is paired with B only when A holds four
       entries.
   * - collector bypass and queued words
     - a half-beat of the head lane while that lane has queued words
     - The half-beat is queued. It bypasses only when the head lane has nothing
       queued, so a lane's half-beats leave in order.
   * - ``out_hold`` against a half-beat
     - the hold rises up to two cycles before the lane sends a partial half-beat
     - The collector accepts it. The beat may leave with fewer than 8 entries,
       which is legal.
   * - a fiber or mask bank
     - the prefetch read and the write of the same word in one cycle
     - Not allowed. The prefetch reads a word only after the cycle in which it
       is written.
   * - mask residue register
     - the prefetch reaches the index held in the residue register
     - The prefetch takes it from the register. When the word is written with
       the next row's first index, the prefetch continues at its odd half.
   * - entry and row-end credits
     - the top spends and the lane returns on one counter in one cycle
     - The counter takes both. A write waits while fewer than 4 entry credits
       or no row-end credit is held.
   * - row-end queue of a stream
     - a row end written while the merge retires the oldest row
     - Both happen. The queue never holds more than 8 row ends, because of the
       row-end credits.
   * - configuration
     - a filter update in the cycle a row's first u beat is accepted
     - The row binds the core copy as it was in that cycle (before the update).
       Relative to the ring edge that loads the register the order is free for
       5 ``clk`` edges, and rows accepted 6 or more edges later bind the new
       value.
   * - configuration register
     - a payload load and a ring reset on one ring edge
     - The reset wins. The register holds FP32 multiply, structural.
   * - a ring frame
     - a ring reset that cuts a header and its payload
     - The frame loads nothing. A payload that arrives after the reset does
       not follow a header and leaves unchanged, and a header that this unit
       passed on before the reset is followed downstream by idle, which loads
       nothing.
   * - west ports
     - a beat offered while the core reset is asserted or the logic behind the
       port is in reset
     - Not accepted. Every west ready is gated low by the asynchronously
       asserted core reset, and stays low after release until the filter is
       valid.
   * - east port
     - ``east_ready`` high while the core reset is asserted
     - No beat is taken. ``east_valid`` is gated low by the asynchronously
       asserted core reset. A row cut by the reset is never closed.
   * - ring ports
     - bytes at ``ring_in`` while the ring is in reset
     - They are discarded. ``ring_out`` shows idle from the ring's reset edge
       until the first byte registered after release leaves.
   * - a core reset and a ring write
     - a ring write that lands while the core is in reset or just after
     - The core copy takes the register's value from two equal samples after
       the reset, so the ring write is never lost and never mixed.

The order between the three west streams is free, within the credits. The
order between a core reset and a ring reset is free, and each leaves its own
domain as after that reset alone.
