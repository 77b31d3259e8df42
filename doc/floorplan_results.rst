.. scripts/results_table.py wrote this table from build/LEVEL/final.v, final.def, final.log,
   groute.log and eco.log; rerun it (make results-table) rather than edit the table.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - of them hold cells
     - utilization
     - overflow (tracks)
     - router violations
     - WNS / hold slack (ps)
   * - lane (each of 4)
     - 49,363
     - 1,563
     - 61.53%
     - 112
     - 0
     - +36.3 / +2.7
   * - collector
     - 39,826
     - 1,934
     - 60.64%
     - 1
     - 0
     - +6.8 / +2.4
   * - top (own cells)
     - 17,346
     - 4,914
     - 78.88%
     - 1
     - 0
     - +86.9 / +5.2
