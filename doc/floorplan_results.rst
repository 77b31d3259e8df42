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
     - 49,735
     - 1,670
     - 63.28%
     - 55
     - 0
     - +37.9 / +2.9
   * - collector
     - 39,494
     - 1,526
     - 61.82%
     - 1
     - 0
     - +35.5 / +6.6
   * - top (own cells)
     - 17,334
     - 4,808
     - 77.14%
     - 1
     - 0
     - +73.8 / +5.6
