Bench, coverage and mutants
===========================

The sign-off command was run at commit ``d331533`` on each level with
``--only lock,design,bench,coverage,mutants``, one level at a time, each with its own out folder.
The bench's twelve runs (ten directed and workload runs and two from a random start state) passed
at every level, and every group of each run passed. The bench took 6.5 s of simulation at the top,
against the 40 s that the design's bench entry allows.

Since the previous record at commit ``eee238f`` the bench has changed in these ways:

- A run ``test_mode`` holds ``test_mode`` high from time 0, through the first resets, a core reset in
  mid-traffic and a ring reset alone, with ``scan_en`` low and random words on ``scan_in``. The
  reset synchronizers are bypassed for the whole run, so the west readies may rise three edges
  sooner, and the bench allows that in this run only. Its results match the scoreboard as in
  functional mode. ``test_mode`` reaches no clock gate, whose test enable is ``scan_en``, so this
  run does not open the gates.
- Every run checks on every ``clk`` edge that ``scan_out`` is 0, since the chains exist only after
  layout.
- Every survivor and row end that the latency runs time prints a ``LATENCY`` line, and each latency
  run prints a summary line.
- The latency run ends with one long row at full input rate (1,024 u and 1,024 v entries on
  interleaved indices, 128 survivors) and prints ``FIGURE backlog_latency_cycles``, the latency of
  its last survivor, which the bound does not cover.
- The backpressure run has two directed parts for the collector. In the first, the last
  half-beat of a row (count 0, on B) joins a full A that waits in a band's read stage while the
  band's beat register is held by an east stall, in every band. In the second, rows of 3, 7 and
  8 survivors queue in every word of every band, so each bit of a word's counts and last flags
  is read back.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - ``ewu`` at ``eee238f``
     - 100.0%
     - 99.8%
     - 90%
     - 95%
   * - ``ewu`` at ``d331533``
     - 100.0%
     - 100.0%
     - 93.3%
     - 95%
   * - ``ewu_lane`` at ``eee238f``
     - 100.0%
     - 99.6%
     - 93%
     - 75%
   * - ``ewu_lane`` at ``d331533``
     - 100.0%
     - 100.0%
     - 93.3%
     - 85%
   * - ``ewu_collector`` at ``eee238f``
     - 100.0%
     - 99.2%
     - 90%
     - 95%
   * - ``ewu_collector`` at ``d331533``
     - 100.0%
     - 100.0%
     - 96.7%
     - 95%

The top's last missed branch was the bypass in ``ewu_reset_sync``, which the ``test_mode`` run now
takes. Report lines from the top's run::

    PASS  bench        16 of 16 items passed, 39 s
    PASS  coverage     3 of 3 items passed, 44 s
    PASS  mutants      2 of 2 items passed, 417 s
    figures: bench_operand_rate=3.312 bench_merge_window=4 bench_latency_cycles=17 bench_backlog_latency_cycles=47

The surviving mutants and what we know of each:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - status
   * - ``ewu``
     - 7, ``join_last`` of band 2 stuck at 0
     - Caught by the backpressure run's join rows. Before, no run reached a joined last B.
   * - ``ewu``
     - 99, ``row_open`` of the u ingress stuck at 0
     - Not observable at the ports. The ingress then sends the live configuration on every u
       write of a row, not only on the first, but the lane reads a row's configuration only from
       its first u write, whose value is the same either way. A simulation with the mutant forced
       passed every run but the two from a random start state, which were not tried, and in the random run lane 0 saw 4,433 later u writes of a row with
       another configuration than the row's first. Only a check on the lane's write bus, which the
       top bench cannot reach, would see it.
   * - ``ewu``
     - 12, the rounding carry in the overflow test of ``ewu_fp_round``
     - Not observable. When the carry is set, the rounded significand's low 23 bits are 0 and the
       final exponent is one higher, so an exponent of 254 packs as infinity with or without the
       overflow flag. The exponent never comes near the wrap of its 10 bits, where the two tests
       would differ. The proof did not decide it within its time.
   * - ``ewu``
     - 21, the test enable of one clock gate stuck at 0
     - Shows only with ``scan_en`` high, which no bench run drives.
   * - ``ewu_lane``
     - 1, 13, 101, 103, 105
     - Open: a partial-product bit of one multiplier, two in the compactor's packing decision and
       two in the merge's window compares. None has a test yet. Survivor 106 of the earlier lane
       run, in the merge's mask compare, is now caught by the backpressure run.
   * - ``ewu_collector``
     - 7 and 16, one word's metadata select in one band
     - Caught by the backpressure run's rows that queue in every word.
   * - ``ewu_collector``
     - 27, ``a_alone`` without the count test
     - Open. A partial A that is not a row's last queues only when the hold rises as the lane
       sends it, and the mutant then makes it wait a cycle for its B, which changes timing only.
   * - ``ewu_collector``
     - 106, ``read_open_a`` without ``!read_emit_b``
     - Open. A B in the input register with nothing queued cannot belong to a word whose B was
       already read, so the join and pair paths that use the flag do not see the change.

Latency check
-------------

``make check-latency`` runs the workload and latency runs in the simulator, with the plusargs of
the same runs in the design's bench list, and ``scripts/latency_check.py`` reads both logs. It
fails on a survivor or row end above 24 cycles, an unparsable ``LATENCY`` or latency figure line,
a log with no survivor line, no ``BENCH PASS``, a ``BENCH FAIL``, or a summary that disagrees with
the lines. At ``d331533`` it gave::

    survivors under the idle condition: 98, worst 17, mean 15.47 cycles (bound 24)
    row ends under the idle condition: 25, worst 17, mean 15.68 cycles (bound 24)
    backlog latency of the long row's last survivor: 47 cycles (outside the bound)
    latency check PASS

The backlog row's last survivor left 47 cycles after its deciding entries. The bound does not
cover it, because the row's own backlog breaks the idle condition. Case R8 of the Brant-EWU design
review estimated about 57 cycles for such a row.

We saw the check fail on three bad inputs. A copy of the latency log with one survivor line
edited from 15 to 25 cycles gave::

    FAIL latency_25.log: row 0 survivor 00000005 left 25 cycles after its deciding entries (bound 24)
    FAIL latency_25.log: summary gives 71 survivors, 13 row ends, worst 16; the lines give 71, 13, worst 25
    latency check FAIL: 2 problems

An empty log gave::

    FAIL empty.log: no BENCH PASS line, so the run did not finish
    FAIL empty.log: no survivor latency line
    FAIL empty.log: 0 latency summary lines, expected 1
    latency check FAIL: 3 problems

A row end line with a word appended gave ``unparsable latency line`` and exit 1.

Gate-level simulation, the netlist checks and every layout check were not part of these runs.
