Brant-EWU design review
=======================

The block's plan was reviewed before design work by working concrete cases
through it, and again for the cases C1 to C5 that came up while the
specification was written. Each row gives the failing case, its severity
(S serious, M moderate, L minor), the fix that the design now has or the reason
for none, and the test or run that covers it. Bench tests run in ``tb/ewu_tb.sv``
and are selected with ``+test=NAME``. Their inputs and expected results come
from the case files in ``tests/cases``, written by ``model/make_cases.py``. The
flow runs marked "not yet run" have not been run at the time of writing.

.. list-table::
   :header-rows: 1
   :widths: 5 5 35 30 25

   * - id
     - sev
     - failing case
     - fix or reason for none
     - covered by
   * - R1
     - S
     - Structural mode, u = {5, 9}, v = {5, 6}, mask = {5}, then the sender
       stops. Survivor 5 is known at once but waits for more survivors or for
       the row end, 100 cycles or more. A row whose survivor count is a multiple
       of 8 and whose end comes later cannot be closed without a count-0 beat.
     - The latency bound holds for every survivor. The compactor sends a
       half-beat as soon as the pipeline cannot add to it, the collector sends
       A alone unless it holds four entries, ``east_count`` is 1 to 8 on any
       beat and 0 only on a last beat, and a structural row ends when its mask
       ends.
     - bench test r1_lone_survivor (``r1_lone_survivor.mem``, every survivor
       timed against 24 cycles)
   * - R2
     - S
     - u row 0 empty, v row 0 of 1,024 entries. If the v tail is discarded only
       at its row end, v fills its 512-entry buffer first, its credits reach 0
       and the block stops, with lanes 1 to 3 waiting behind row 0.
     - Drop mode: once a row can have no further survivors, its remaining
       entries are dropped as they arrive and their credits returned, until
       every stream's row end has passed.
     - bench test r2_long_tail (``r2_long_tail.mem`` and ``long_tails.mem``,
       under a watchdog)
   * - R3
     - S
     - ``east_ready`` low and 1,000 empty or one-entry u rows offered with v
       and the mask held back. Entry credits hardly move, row ends pile up in a
       lane's row-end queue until it overflows, and rows are paired wrongly.
     - A second credit per lane and stream counts row-end slots (8). Every
       row, an empty one too, takes one, returned when the lane retires the
       row.
     - bench test r3_short_rows_backpressure
       (``r3_short_rows_backpressure.mem``, with an overflow assertion on the
       queues)
   * - R4
     - S
     - Complement mode, u window [1, 2, 3, 10], v window [10, 11, 12, 13], mask
       window [4, 5, 6, 7] with 10 next in the mask. The limit is 7, yet slot
       10 matches v and is not in the mask window, so it is emitted although
       the mask excludes it. Without 10 in the mask it is emitted twice.
     - Only u slots at or below the limit are marked.
     - bench test r4_limit_marking (``r4_limit_marking.mem``), the model's
       unit test of the window rule, and an RTL assertion that no marked slot
       lies above the limit
   * - R5
     - S
     - At the east end of a lane's macro row, 640 read bits plus a 640-bit
       write-through to the window need about 1,300 horizontal tracks, where
       about 1,300 exist before the router's adjustment and 1,075 to 1,288
       after it.
     - The write-through is dropped and the latency path reads through the
       banks, 2 cycles more within the budget. The demand is now about 720
       wires.
     - lane global route (not yet run): no overflow, congestion at the macro
       row's east end in the run record
   * - R6
     - S
     - A mask row of 5 indices, so row 1 starts at index 5. A 4-index write
       then covers words 1, 1 and 2 of the two banks, two of them in bank 0 in
       one cycle, which a macro with one write port cannot take.
     - The mask is written in whole aligned words through a one-index residue
       register, and the prefetch reads whole words.
     - bench test r6_mask_alignment (``r6_mask_alignment.mem``, with mid-row
       beats of count 3 and 7 at full rate)
   * - R7
     - S
     - A unit passes on a header and is then ring-reset alone, so its
       ``ring_out`` shows idle 0x00. The next unit takes 0x00 as the payload
       and loads FP32 multiply, structural, which nobody wrote.
     - A payload has bit 7 clear and bit 6 set, so idle is never a payload, and
       a header with hop count 0 that is not followed at once by a payload
       loads nothing.
     - bench test r7_ring_reset_frame (a ring reset in each ring cycle of a
       frame, at the block and at a model unit upstream)
   * - R8
     - S
     - One long row at full input rate with interleaved u and v indices. The
       merge takes at most 4 entries of one stream a cycle and fewer of the
       other, a backlog of about 40 cycles builds, and the last survivor leaves
       about 57 cycles after its deciding entries.
     - None to the design. The bound's condition is made exact: the block is
       otherwise idle when no other row is in flight and every earlier entry of
       the survivor's row has left the merge. No design with these macros
       merges more than 4 entries per stream per cycle, and capping the backlog
       would tie the block's rate to one lane's merge rate, below the 3.0
       target.
     - bench test r1_lone_survivor (24 cycles under the condition) and bench
       test workload (the backlog latency as a separate figure)
   * - R9
     - M
     - A west beat with valid and ready high at the edge where ``rst_n`` has
       just fallen is accepted, because the ready flop clears only at that
       edge.
     - Every ready and valid at a top port is gated by the asynchronously
       asserted reset.
     - bench test r9_reset_handshake (``rst_n`` asserted in each cycle of a
       west and an east transfer)
   * - R10
     - M
     - The configuration filter counts its reset value as a sample, so a ring
       write landing just after a core reset can pass a one-cycle mixture of
       old and new bits as stable.
     - After a core reset the filter needs two equal samples taken after the
       reset, and the west readies stay low until then.
     - bench test r10_config_after_reset (a ring write landing in each core
       cycle around the end of a core reset)
   * - R11
     - M
     - SRAM clock pins on the register tree. Each input of the typical-only
       macro views needs about 50 ps of hold, about five buffers per pin and
       about 10,000 cells in the collector, as many again per lane.
     - SRAM clock pins are taken from a tree level about 60 ps ahead of the
       register leaves that drive them.
     - clock tree run (not yet run): hold buffers and hold slack at FF per
       partition in the run record
   * - R12
     - M
     - With a central gearbox, about 1,300 north-south wires meet about 1,100
       adjusted vertical tracks at the middle of the 24 um west strip.
     - West pins are grouped by stream with each stream's skid and gearbox
       beside them, so only the 640-bit write buses run the height, about 720
       wires.
     - top global route (not yet run): no overflow in the strip, congestion map
       in the run record
   * - R13
     - L
     - 250 x 56 um gives 64.4% in a lane and 92 x 260 um gives 60.4% in the
       collector, not the 63% and 62% asked for.
     - First figures corrected (256 x 56 um and 90 x 260 um). The outline is
       taken from measured areas at RTL freeze.
     - utilization script (not yet run) on the placed and routed partitions
   * - R14
     - L
     - Operator codes 10 to 15 have no result, and logical and on FP32 -0.0
       (0x80000000) is undefined.
     - Reserved codes give 0x00000000. Logical and reads a value as true when
       any of its 32 bits is set.
     - bench test r14_reserved_codes (``r14_reserved_codes.mem``, codes written
       over the ring)
   * - R15
     - L
     - Shift-mode constraints with ``scan_en`` held at 1 leave every gated
       register untimed in the flow, so shift hold is never repaired, though
       sign-off times it.
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free, and
       sign-off's modes hold them by case analysis.
     - sign-off shift mode at FF (not yet run): no hold miss
   * - C1
     - M
     - A ring reset asserted just before a ``ring_clk`` edge, with the
       configuration register at INT32 max, complement (0x16), reaches some of
       its bits at that edge and the others one ring cycle later. The core sees
       a mixed value for 5 ns, about five ``clk`` samples, so the filter takes
       an operator nobody wrote, and a row may bind it.
     - The assertion also passes through two ``ring_clk`` flops before it
       reaches any ring register, so every ring register clears on one edge.
       The minimum ring reset is 4 ``ring_clk`` cycles, derived in the
       specification.
     - bench test r7_ring_reset_frame (ring resets at the minimum length, in
       each ring cycle and near each edge)
   * - C2
     - S
     - The head lane drains a backlog of full beats, so both macros of its band
       are read every cycle, while the lane keeps writing one half-beat a cycle
       into them. Every write meets a read, each macro's two-entry skid is full
       after two of its writes, and the next half-beat is lost.
     - When a macro's skid is full the collector holds the read for one cycle,
       so both macros write. No half-beat is lost, and an assertion checks it.
     - bench test c2_collector_drain
   * - C3
     - S
     - A mask row of 3 indices, then the sender waits for the results before it
       sends the next row. The third index sits in the residue register waiting
       for its partner, the prefetch cannot read it from a bank, and the
       structural row never ends. Padding the row to a whole word would take a
       buffer entry that the top's credits do not count.
     - The mask prefetch takes an index directly from the residue register when
       it reaches it, and continues at that word's odd half once the word is
       written. Rows need no padding, and entry credits stay exact.
     - bench test c3_mask_residue (``r6_mask_alignment.mem`` with a pause after
       each row)
   * - C4
     - S
     - Lane credits counted in half-beats (128 per lane) while the collector
       frees whole words. Many short rows of one half-beat each use a whole word
       apiece, so after 64 rows the band is full while the lane still holds 64
       credits, and a half-beat overwrites a queued word.
     - Credits count collector words, 64 per lane. The lane spends one per
       half-beat that goes to A, and the collector returns it when the whole
       word has left.
     - bench test c4_short_rows_words (``c4_short_rows_words.mem`` with
       ``east_ready`` low for long stretches)
   * - C5
     - M
     - A lane that is not at the head sends each half-beat as soon as its
       pipeline cannot add to it. With sparse survivors its queued words hold
       one or two entries each, each leaves as its own beat once the lane
       reaches the head, the band fills with partial words and the lane stalls,
       so the east rate and the throughput goal suffer.
     - The collector raises ``out_hold`` for a lane that is not at the head or
       has queued words, and the compactor then sends only full 4-entry
       half-beats, and a partial one only as a row's last. Queued survivors
       leave in full beats.
     - bench test c5_queued_packing (``c5_queued_packing.mem``) and bench test
       workload
