.. Written by scripts/loop_table.py from build/fast/reports/routed_loop.rpt, build/fast_eco/reports/routed_loop.rpt and build/fast_metal_eco/reports/routed_loop.rpt; do not edit.

.. list-table::
   :header-rows: 1

   * - bank
     - speed grade base (ps)
     - all-layer ECO (ps)
     - change (ps)
     - metal-only ECO (ps)
     - change (ps)
   * - 0
     - 174.3
     - 100.5
     - -73.8
     - 116.0
     - -58.3
   * - 1
     - 136.7
     - 136.1
     - -0.6
     - 124.6
     - -12.1
   * - 2
     - 146.7
     - 146.7
     - +0.0
     - 140.4
     - -6.3
   * - 3
     - 168.2
     - 100.5
     - -67.7
     - 53.5
     - -114.7
   * - 4
     - 132.9
     - 118.8
     - -14.1
     - 74.1
     - -58.8
   * - 5
     - 150.3
     - 149.6
     - -0.7
     - 149.1
     - -1.2
   * - 6
     - 153.1
     - 152.5
     - -0.6
     - 113.7
     - -39.4
   * - 7
     - 126.5
     - 116.0
     - -10.5
     - 21.2
     - -105.3
   * - worst
     - 126.5 (bank 7)
     - 100.5 (bank 0)
     - -26.0
     - 21.2 (bank 7)
     - -105.3
