Brant-EWU design review
=======================

The block's plan was reviewed before design work by working concrete cases
through it, and again for the cases C1 to C5 that came up while the
specification was written. Each row gives the failing case, its severity
(S serious, M moderate, L minor), the fix that the design now has or the reason
for none, and the test or run that covers it. Bench runs are those of ``tb/ewu_tb.sv``,
selected with ``+test=NAME``. The run ``cases`` reads the case files in
``tests/cases``, written by ``model/make_cases.py``, and checks them against both
the file and the bench's own scoreboard. Flow runs are those of the routed layouts at commit ``cbf254b``.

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
     - bench runs latency (a lone survivor then a gap, 8 and 16 survivors
       followed by non-matching tails, every survivor timed against 24
       cycles) and cases (``r1_lone_survivor.mem``)
   * - R2
     - S
     - u row 0 empty, v row 0 of 1,024 entries. If the v tail is discarded only
       at its row end, v fills its 512-entry buffer first, its credits reach 0
       and the block stops, with lanes 1 to 3 waiting behind row 0.
     - Drop mode: once a row can have no further survivors, its remaining
       entries are dropped as they arrive and their credits returned, until
       every stream's row end has passed.
     - bench runs drop (the three rows, each followed by eight rows, under the
       watchdog) and cases (``r2_long_tail.mem``, ``long_tails.mem``)
   * - R3
     - S
     - ``east_ready`` low and 1,000 empty or one-entry u rows offered with v
       and the mask held back. Entry credits hardly move, row ends pile up in a
       lane's row-end queue until it overflows, and rows are paired wrongly.
     - A second credit per lane and stream counts row-end slots (8). Every
       row, an empty one too, takes one, returned when the lane retires the
       row.
     - bench runs backpressure (u rows of 0 or 1 entries ahead of held-back v and
       mask with ``east_ready`` low) and cases
       (``r3_short_rows_backpressure.mem``), with overflow assertions on
       the queues
   * - R4
     - S
     - Complement mode, u window [1, 2, 3, 10], v window [10, 11, 12, 13], mask
       window [4, 5, 6, 7] with 10 next in the mask. The limit is 7, yet slot
       10 matches v and is not in the mask window, so it is emitted although
       the mask excludes it. Without 10 in the mask it is emitted twice.
     - Only u slots at or below the limit are marked.
     - bench runs latency (this case against the scoreboard) and cases
       (``r4_limit_marking.mem``), the model's unit test of the window
       rule, and an RTL assertion that no marked slot lies above the limit
   * - R5
     - S
     - At the east end of a lane's macro row, 640 read bits plus a 640-bit
       write-through to the window need about 1,300 horizontal tracks, where
       about 1,300 exist before the router's adjustment and 1,075 to 1,288
       after it.
     - The write-through is dropped and the latency path reads through the
       banks, 2 cycles more within the budget. The demand is now about 720
       wires.
     - lane global route and detailed route (record "Partitions from the clock
       tree to GDS"). With the stream heads held east of the row the overflow
       moved to the east end of the row, where it stays at 111 tracks on M6
       over bank m1 and is listed in ``signoff/pending``. The detailed router
       closes it with no violation. The congestion map is in the record.
   * - R6
     - S
     - A mask row of 5 indices, so row 1 starts at index 5. A 4-index write
       then covers words 1, 1 and 2 of the two banks, two of them in bank 0 in
       one cycle, which a macro with one write port cannot take.
     - The mask is written in whole aligned words through a one-index residue
       register, and the prefetch reads whole words.
     - bench runs latency (mask rows of 1, 3 and 5 indices in beats of 3 and 7,
       back to back and after pauses) and cases
       (``r6_mask_alignment.mem``)
   * - R7
     - S
     - A unit passes on a header and is then ring-reset alone, so its
       ``ring_out`` shows idle 0x00. The next unit takes 0x00 as the payload
       and loads FP32 multiply, structural, which nobody wrote.
     - A payload has bit 7 clear and bit 6 set, so idle is never a payload, and
       a header with hop count 0 that is not followed at once by a payload
       loads nothing.
     - bench run ring (a ring reset in each ring cycle of a frame, and a frame
       cut upstream)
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
     - bench runs latency and workload (``FIGURE latency_cycles`` under the
       condition), and ``FIGURE backlog_latency_cycles`` for a long row of
       1,024 u and 1,024 v entries on interleaved indices at full rate: 47
       cycles, reported apart from the bound
   * - R9
     - M
     - A west beat with valid and ready high at the edge where ``rst_n`` has
       just fallen is accepted, because the ready flop clears only at that
       edge.
     - Every ready and valid at a top port is gated by the asynchronously
       asserted reset.
     - bench run reset (``rst_n`` asserted in each cycle of a west and of an east
       transfer)
   * - R10
     - M
     - The configuration filter counts its reset value as a sample, so a ring
       write landing just after a core reset can pass a one-cycle mixture of
       old and new bits as stable.
     - After a core reset the filter needs two equal samples taken after the
       reset, and the west readies stay low until then.
     - bench run ring (a ring write landing in each core cycle around the end of
       a core reset)
   * - R11
     - M
     - SRAM clock pins on the register tree. Each input of the typical-only
       macro views needs about 50 ps of hold, about five buffers per pin and
       about 10,000 cells in the collector, as many again per lane.
     - SRAM clock pins are taken from a tree level about 60 ps ahead of the
       register leaves that drive them.
     - clock tree runs (record "Partitions from the clock tree to GDS"): the
       banks' clock pins arrive 42 ps (lane) and 47 ps (collector) ahead of
       the registers' mean at the slow corner. One hold cell drives a bank
       input in the lane and 435 in the collector, against about 10,000
       estimated, and the worst hold slack at a bank input at FF is +18.1 ps
       and +10.9 ps.
   * - R12
     - M
     - With a central gearbox, about 1,300 north-south wires meet about 1,100
       adjusted vertical tracks at the middle of the 24 um west strip.
     - West pins are grouped by stream with each stream's skid and gearbox
       beside them, so only the 640-bit write buses run the height, about 720
       wires.
     - top global route (record "Top floor plan with the partitions' abstracts"): the strip's overflow fell
       from 20,568 tracks at 24 um to about 130 at 31 um. The routed top
       overflows by one track, listed in ``signoff/pending``, and routes with no
       violation.
   * - R13
     - L
     - 250 x 56 um gives 64.4% in a lane and 92 x 260 um gives 60.4% in the
       collector, not the 63% and 62% asked for.
     - First figures corrected (256 x 56 um and 90 x 260 um). The outline is
       taken from measured areas at RTL freeze.
     - ``scripts/check_floorplan.py`` on the placed partitions in CI, and
       ``scripts/outline.py`` (``make check-outline``) on the routed layouts:
       lane 63.39%, collector 61.88%, with the outline derived from the
       routed areas at RTL freeze
   * - R14
     - L
     - Operator codes 10 to 15 have no result, and logical and on FP32 -0.0
       (0x80000000) is undefined.
     - Reserved codes give 0x00000000. Logical and reads a value as true when
       any of its 32 bits is set.
     - bench runs operators (every code over special values, logical and on -0.0,
       each code written by its own ring frame) and cases
       (``r14_reserved_codes.mem``)
   * - R15
     - L
     - Shift-mode constraints with ``scan_en`` held at 1 leave every gated
       register untimed in the flow, so shift hold is never repaired, though
       sign-off times it.
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free, and
       sign-off's modes hold them by case analysis.
     - sign-off timing in mode shift at FF on the routed partitions and top:
       no hold miss (record "Sign-off runs")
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
     - bench runs ring and reset (ring resets at the minimum length in each ring
       cycle of a frame and of a configuration crossing). RTL simulation
       cannot show the split clearing edge itself, so the structure is
       also read in ``rtl/top/ewu_reset_control.sv``.
   * - C2
     - S
     - The head lane drains a backlog of full beats, so both macros of its band
       are read every cycle, while the lane keeps writing one half-beat a cycle
       into them. Every write meets a read, each macro's two-entry skid is full
       after two of its writes, and the next half-beat is lost.
     - When a macro's skid is full the collector holds the read for one cycle,
       so both macros write. No half-beat is lost, and an assertion checks it.
     - bench run backpressure (a 1,024-entry all-surviving row in lane 1 behind a
       long lane 0 row, drained with ``east_ready`` high) and the
       collector's assertion that no write is lost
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
     - bench run latency (an odd mask index, then a 1,000-cycle mask gap in
       structural mode, and an odd mask row ending in the residue
       register, both timed against 24 cycles)
   * - C4
     - S
     - Lane credits counted in half-beats (128 per lane) while the collector
       frees whole words. Many short rows of one half-beat each use a whole word
       apiece, so after 64 rows the band is full while the lane still holds 64
       credits, and a half-beat overwrites a queued word.
     - Credits count collector words, 64 per lane. The lane spends one per
       half-beat that goes to A, and the collector returns it when the whole
       word has left.
     - bench runs backpressure (more than 256 short rows during a long east
       stall) and cases (``c4_short_rows_words.mem``)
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
     - bench runs backpressure (full beats checked on the lane 1 row that waited
       behind lane 0) and cases (``c5_queued_packing.mem``)

Floor plan review of release 1.4
--------------------------------

The floor plan that takes each partition's width from its utilization target was
reviewed by reading, before its layouts were run. The rows O1 to O3 give its
findings. The runs that cover them are those of release 1.4's candidate.

.. list-table::
   :header-rows: 1
   :widths: 5 5 35 30 25

   * - id
     - sev
     - failing case
     - fix or reason for none
     - covered by
   * - O1
     - S
     - A lane die of 289.44 um lies inside a first window of 284.0 to 292.0 um,
       and its final layout reads 62.65%, inside the band. Its globally routed
       layout holds only 10,196.8 um2, since the repair on the routed database
       adds cells after global route, and reads 61.90%, so the floor plan check
       fails. Any lane die above 288.8 um does the same.
     - The window is 284.0 to 288.6 um for the lane (17,636 to 17,923 um2) and
       123.2 to 126.2 um for the collector, so that every width on the macro grid
       inside it passes both checks at release 1.3's areas. The floor plan
       scripts derive the width on both layouts' measured areas and stop if
       either would lie outside the band.
     - ``make check-floorplan`` and ``make check-outline`` on the candidate's
       layouts (lane 62.45% and 63.28%, collector 61.65% and 61.82%), and the
       die goals in the partitions' whole sign-off runs
   * - O2
     - S
     - Lanes of 288.144 um with the 4.32 um channel and the 5.832 um east strip
       kept put the lanes' origin at x = 40.176 um, off the 1.728 um partition
       grid, and the top script, which derived the die from the partitions,
       would give 456.84 x 304.56 um and fail the top's locked die goals.
     - The top script takes the die as fixed at 463.32 x 308.88 um and snaps
       the origins down to the grid from the east: lane 287.712 um with the lanes
       at x = 39.744 um, collector 124.848 um at x = 331.776 um, a 4.32 um
       channel and a 6.696 um east strip. The outline check holds the die to its
       fixed size and each origin to the grid.
     - the top's die goals in its whole sign-off run; ``make check-outline``
       (die as fixed and five origins on the grid)
   * - O3
     - M
     - The ECO lane's goals (26 cells added, 6 removed, 62 nets rerouted) were
       fitted to the old frozen lane, whose repair merged one gate across the
       order pick in two operator units. A rebuilt frozen lane whose repair
       merges it in a different number of units gives other figures, and the
       ECO sign-off fails its goals.
     - The goals are derived again from the rebuilt frozen lane: its repair
       merged the gate in no unit, so the change adds 24 cells, removes 4 and
       reroutes 53 nets (its own 52 and one that the router moved), as the
       sign-off's frozen check measured them, with the reason beside each goal.
     - the ECO lane's whole sign-off run (goals)

Surviving mutants
-----------------

The sign-off command's mutant check draws mutants from the frozen RTL and runs
every bench run on each. The rows below are the mutants that survived the whole
sign-off runs of each level, named by level and number in the command's
default draw. A mutant is equivalent when no input sequence that the
specification allows can change an output.

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 46

   * - mutant
     - change
     - verdict
     - test or argument
   * - ``ewu_lane`` 1
     - The sum of the multiplier's first carry-save level, group 2, loses bit
       14 of its first partial product (unit 2).
     - killed
     - bench run cases (``product_tree.mem``): products whose rounding
       changes when that bit is lost, on four consecutive indices so that
       every operator unit of every lane takes them
   * - ``ewu_lane`` 13
     - The compactor asks whether the group two cycles behind, not the next
       one, can add to a partial half-beat.
     - killed
     - bench run latency: two groups of survivors in consecutive merge cycles
       must leave in one half-beat, checked by the row's beat counts
   * - ``ewu_lane`` 101
     - While the u window holds three entries and u has not ended, v is
       consumed no further than slot 0.
     - killed
     - bench run latency: 2,048 entries of one stream beside held windows of
       1 to 4 entries on the other streams must pass at the ingress rate
       (512 cycles, limit 544)
   * - ``ewu_lane`` 103
     - The compactor always takes the next group as able to add, so a lone
       survivor waits one cycle for packing.
     - killed
     - bench run latency: a lone survivor must take as many cycles when its
       row goes on as when the row ends with it
   * - ``ewu_lane`` 105
     - The mask's run of consumed entries stops at slot 2, so the mask moves
       at most two entries a cycle.
     - killed
     - bench run latency, the merge rate rows above
   * - ``ewu_collector`` 27
     - A partial A that is not a row's last waits for its B when the B is in
       the skid or the input register.
     - killed
     - bench run backpressure: after a short east stall, a partial A must
       leave at the same cycle whether its B follows at once or 100 cycles
       later, in every lane
   * - ``ewu_collector`` 106
     - The read stage takes a full A as open even when its B was read with
       it.
     - equivalent
     - The flag is used only with a B in the input register and no half-beat
       queued. When A and B of a word stand in the read stage, both had
       queued, and the next word's A arrived after them, could not bypass and
       is still queued, because the head reaches its word only after the read
       of the older word. A B in the input register therefore never meets an
       empty queue while the flags differ.
   * - ``ewu`` 12
     - The overflow test of the rounding stage ignores the rounding carry.
     - equivalent
     - The two tests differ only for an exponent of 254 with a carry, and for
       511. A carry leaves the rounded significand's low 23 bits at 0 and the
       exponent field at 255, which packs the same infinity as the overflow
       branch. The zero branch that follows is taken only for an exact zero
       sum, which has no carry, or a product with a zero operand, whose
       exponent is at most 128. No exponent exceeds 382, so 511 is not
       reached.
   * - ``ewu`` 21
     - The test enable of the stage 1 clock gate of unit 0 in lane 3 is tied
       low.
     - equivalent in function
     - With ``scan_en`` low the gate is unchanged. With ``scan_en`` high the
       registers behind it load on every edge, but a unit's result is read
       only with its valid bit, so no functional output changes. The block
       is not specified to work with ``scan_en`` high, and a bench run that
       raises it during traffic fails the collector's own assertions. The
       change shows only in the scan shift, and the scan shift simulation of
       the lane's final netlist with that gate's test enable tied low fails
       on three of its four chains.
   * - ``ewu`` 99
     - The u ingress's per-row configuration hold is lost, so every u write of
       a row carries the configuration held when its beat was accepted.
     - equivalent
     - A row binds the configuration of its first u beat, and only the first
       u write of a row carries it to the lane (specification, sections
       Configuration and Ingress). That write comes from the first beat,
       which both versions load with the configuration held at its
       acceptance, and the lane reads the configuration of no later write.
       The lane's port table gives the field as constant within a row, which
       only a check at the lane's ports could see. Bench run ring changes
       the configuration after a row's first u beat, once while its later
       beats wait at the west port and once while its first two beats wait
       in the ingress for a row-end credit. Both rows bind the old
       configuration, with and without the mutant.
