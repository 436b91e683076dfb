.. Written by scripts/loop_table.py from build/lowpower/reports/routed_loop.rpt, build/lowpower_eco/reports/routed_loop.rpt and build/lowpower_metal_eco/reports/routed_loop.rpt; do not edit.

.. list-table::
   :header-rows: 1

   * - bank
     - low-power base (ps)
     - all-layer ECO (ps)
     - change (ps)
     - metal-only ECO (ps)
     - change (ps)
   * - 0
     - 152.2
     - 144.4
     - -7.8
     - 111.0
     - -41.2
   * - 1
     - 128.6
     - 102.4
     - -26.2
     - 88.2
     - -40.4
   * - 2
     - 176.3
     - 160.3
     - -16.0
     - 137.9
     - -38.4
   * - 3
     - 153.8
     - 112.8
     - -41.0
     - 97.5
     - -56.3
   * - 4
     - 152.7
     - 133.5
     - -19.2
     - 125.6
     - -27.1
   * - 5
     - 140.8
     - 133.6
     - -7.2
     - 128.8
     - -12.0
   * - 6
     - 144.6
     - 111.3
     - -33.3
     - 98.2
     - -46.4
   * - 7
     - 126.6
     - 121.7
     - -4.9
     - 102.0
     - -24.6
   * - worst
     - 126.6 (bank 7)
     - 102.4 (bank 1)
     - -24.2
     - 88.2 (bank 1)
     - -38.4
