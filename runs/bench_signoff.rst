Bench, coverage and mutants
===========================

The sign-off command was run at commit ``eee238f`` on each level with
``--only lock,design,bench,coverage,mutants``, each with its own out folder. The bench's eleven runs
(nine directed and workload runs and two from a random start state) passed at every level. Each
level's only failure was its pending row for the bench, which no longer had anything under it, so
the rows were removed in the next commit.

Before this run the random-start runs stopped on an RTL check in the collector, which judged a
lane's output while the partitions' reset pipelines still held random bits. The checks now wait
until their level has been held in reset for seven cycles, more than the four flops of the
pipeline. Eight further seeds of each random-start run passed in the simulator.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - ``ewu``
     - 100.0%
     - 99.8%
     - 90%
     - 95%
   * - ``ewu_lane``
     - 100.0%
     - 99.6%
     - 93%
     - 75%
   * - ``ewu_collector``
     - 100.0%
     - 99.2%
     - 90%
     - 95%

Report lines from the top's run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 9 s
    PASS  coverage     3 of 3 items passed, 68 s
    PASS  mutants      2 of 2 items passed, 569 s
    figures: bench_operand_rate=3.312 bench_merge_window=4 bench_latency_cycles=17

The workload run's operand rate of 3.312 meets the goal of 3.0 at a window of 4, and the worst
latency of its isolated rows is 17 cycles against the bound of 24. Gate-level simulation, the
netlist checks and every layout check were not part of this run.
