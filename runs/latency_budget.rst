Latency budget and worst case
=============================

The specification's latency budget totalled 16 cycles, and the README gave 17 cycles worst, from the
bench's latency runs. A survivor in the second half of a full first beat, with its row's mask
starting in the odd half of a word, takes 19. The bench's rows never combine the two. The budget
counted one merge cycle for every survivor, one cycle at most in the compactor, one register for
the lane's output and none for the east handshake.

We wrote a search harness (``scripts/latency_search_tb.sv``, run by ``make latency-search``) that
drives the block at its top ports with random idle rows. Each row has up to three groups of beats:
a prefix that leaves the idle condition true, the first beats (full more often than not, in a near
and a staggered shape, with last on some streams), and the rest. Each stream's beat is offered on
the group's edge or up to 3 edges later. Rows go to lane n mod 4, so the mask of every fourth row
starts in either half of a word. The harness times every survivor and row end under the bench's
rules for the idle condition and stops on a missing, extra or misplaced survivor.

Search
------

16 seeds of 20,000 rows each, and the review's case with an odd and an even mask start
(``runs/latency_search.txt``; the ECO build's RTL in ``runs/latency_search_eco.txt`` gives the same
figures):

.. code-block:: text

   CASE OF THE DESIGN REVIEW (row 4, lane 0; slots 0-6 of the first u beat)
     case_odd   153:17  162:17  166:17  187:17  193:19  198:19  199:19
     case_even  153:16  162:16  166:16  187:16  193:18  198:18  199:18

   RANDOM ROWS: items by latency
     latency  first half  second half   row end
          18         890        23940       600
          19          20         2502        18
          20           0          109         0

Every row that reaches 20 is in complement mode, with a full u beat, a mask beat of 8 mostly below
u's first index that starts in the odd half of a word, and the survivor in slots 4 to 7.

Stage trace
-----------

We read the lane's and the collector's registers, edge by edge, in a scratch copy of the harness
(the probe is not kept). Edges count from the acceptance of the last deciding entry (A).

.. list-table::
   :header-rows: 1

   * - stage
     - lone survivor, first half
     - review's case, slot 4, even start
     - worst row, slot 5
   * - broadcast register
     - A+1
     - A+2
     - A+2
   * - lane input register
     - A+2
     - A+3
     - A+3
   * - read register
     - A+4
     - A+5
     - A+5
   * - window
     - A+5
     - A+6
     - A+6
   * - merge issue
     - A+6
     - A+7
     - A+9
   * - operator result
     - A+9
     - A+10
     - A+12
   * - compactor half-beat
     - A+9
     - A+12
     - A+14
   * - lane output register
     - A+11
     - A+14
     - A+16
   * - collector band beat register
     - A+13
     - A+16
     - A+18
   * - east accepted
     - A+15
     - A+18
     - A+20

In the worst row the mask's 8 indices reach the windows 3, 4 and 1 at a time, because a mask row
that starts in the odd half of a word is read 3 indices at first. The merge consumes the first two
mask groups alone, then the last mask index with the u beat's first half, and the survivor's half
in the fourth cycle. With a mask that starts at a whole word, the mask ends in the second window,
counts as unbounded, and the first half goes in the same cycle, so the worst is 19. The survivor's
group overflows the half-beat that the compactor sends at its result, so it is held and leaves two
cycles later.

Fewest cycles
-------------

The specification first said that a survivor takes the fewest cycles, 15, when it stands alone in
the first half of a beat. The search's own table (``runs/latency_search.txt``, items by latency)
begins at 14 cycles, with 3,512 first-half survivors there. A survivor alone in a first half takes
14 cycles when the entry that decides it last is a mask beat that carries no entry (count 0, last),
accepted after the u and v beats: in complement mode an empty mask row decides every entry with
its row end. The buffer head's RTL (``ewu_buf_head``) passes a pushed row end to the current row's
end in the cycle of the push and flags the head's end on the next edge, while an entry goes
through the bank write, the bank read and the read register first. A row end therefore reaches the
merge one cycle sooner than an entry, and the survivor's path is one cycle shorter than the
column "lone survivor, first half" above. The specification now gives 15 cycles, or 14 for this
case. The column, which times a survivor decided by an entry, is unchanged. No run was added for
this: the figure is the committed search table's, and the buffer head was read, not probed.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - budget total, specification
     - 16 of 24
     - 20 of 24, stage by stage, with the lone survivor's 15 beside it
   * - README, worst latency
     - 17 (bench)
     - 20 (search), row ends 19
   * - margin to the bound
     - 8 cycles
     - 4 cycles

The bound of 24 cycles holds in every run. The RTL, the bench and its cases are unchanged.

The search script was seen to fail on a log with a latency of 25, an unparsable line and a summary
that disagreed with its lines (three problems), and on a log without its closing line.

Not covered
-----------

- The search is random and not exhaustive. It found no survivor above 20 cycles in 320,000 rows of
  each build. A staggered row built by hand to hold the u beat back (mask, v, mask and v windows
  below u) took 18.
- ``east_ready`` stays high in every row, as the bound requires. Rows that build a backlog of their
  own are outside the bound and are not searched.
- The harness runs on the RTL only.
