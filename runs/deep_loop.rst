.. Written by scripts/loop_table.py from build/deep/reports/routed_loop.rpt, build/deep_eco/reports/routed_loop.rpt and build/deep_metal_eco/reports/routed_loop.rpt; do not edit.

.. list-table::
   :header-rows: 1

   * - bank
     - derivative (ps)
     - all-layer ECO (ps)
     - change (ps)
     - metal-only ECO (ps)
     - change (ps)
   * - 0
     - 118.6
     - 101.3
     - -17.3
     - 82.7
     - -35.9
   * - 1
     - 99.8
     - 87.0
     - -12.8
     - 68.7
     - -31.1
   * - 2
     - 105.7
     - 92.9
     - -12.8
     - 89.6
     - -16.1
   * - 3
     - 135.4
     - 104.8
     - -30.6
     - 112.2
     - -23.2
   * - 4
     - 137.4
     - 137.2
     - -0.2
     - 137.2
     - -0.2
   * - 5
     - 145.4
     - 94.0
     - -51.4
     - 129.9
     - -15.5
   * - 6
     - 152.9
     - 72.9
     - -80.0
     - 149.5
     - -3.4
   * - 7
     - 156.3
     - 114.6
     - -41.7
     - 141.9
     - -14.4
   * - worst
     - 99.8 (bank 1)
     - 72.9 (bank 6)
     - -26.9
     - 68.7 (bank 1)
     - -31.1
