.. Written by scripts/gds_layer_diff.py from build/compact/bi_flow_checker.gds and build/compact_metal_eco/bi_flow_checker.gds; do not edit.

.. list-table::
   :header-rows: 1

   * - layer
     - GDS layer
     - polygons, base
     - polygons, changed
     - polygons of the XOR
     - XOR area (um2)
   * - well
     - 1/0
     - 197123
     - 197123
     - 0
     - 0.000
   * - well (1/251)
     - 1/251
     - 0
     - 0
     - 0
     - 0.000
   * - fin
     - 2/0
     - 1971650
     - 1971650
     - 0
     - 0.000
   * - 3 (3/251)
     - 3/251
     - 0
     - 0
     - 0
     - 0.000
   * - gate
     - 7/0
     - 999962
     - 999962
     - 0
     - 0.000
   * - gate cut
     - 10/0
     - 694756
     - 694756
     - 0
     - 0.000
   * - active
     - 11/0
     - 286375
     - 286375
     - 0
     - 0.000
   * - n select
     - 12/0
     - 197165
     - 197165
     - 0
     - 0.000
   * - p select
     - 13/0
     - 197165
     - 197165
     - 0
     - 0.000
   * - LIG
     - 16/0
     - 878935
     - 878935
     - 0
     - 0.000
   * - LISD
     - 17/0
     - 1120746
     - 1120746
     - 0
     - 0.000
   * - V0
     - 18/0
     - 2784303
     - 2784303
     - 0
     - 0.000
   * - M1
     - 19/0
     - 1319990
     - 1320142
     - 0
     - 0.000
   * - M1 (19/251)
     - 19/251
     - 0
     - 0
     - 0
     - 0.000
   * - M2
     - 20/0
     - 1014078
     - 1016299
     - 3286
     - 23.463
   * - M2 (20/251)
     - 20/251
     - 0
     - 0
     - 0
     - 0.000
   * - V1
     - 21/0
     - 1959582
     - 1959734
     - 3502
     - 1.135
   * - V2
     - 25/0
     - 369709
     - 371052
     - 4475
     - 1.450
   * - M3
     - 30/0
     - 720385
     - 724089
     - 3060
     - 33.053
   * - V3
     - 35/0
     - 159669
     - 160727
     - 2236
     - 0.966
   * - M4
     - 40/0
     - 307085
     - 310049
     - 1666
     - 51.501
   * - M4 (40/2)
     - 40/2
     - 0
     - 0
     - 0
     - 0.000
   * - M4 (40/251)
     - 40/251
     - 324
     - 324
     - 0
     - 0.000
   * - V4
     - 45/0
     - 67919
     - 68751
     - 1238
     - 0.713
   * - M5
     - 50/0
     - 162099
     - 164271
     - 885
     - 43.077
   * - M5 (50/2)
     - 50/2
     - 0
     - 0
     - 0
     - 0.000
   * - M5 (50/251)
     - 50/251
     - 270
     - 270
     - 0
     - 0.000
   * - V5
     - 55/0
     - 57182
     - 57546
     - 562
     - 0.432
   * - M6
     - 60/0
     - 62038
     - 62817
     - 378
     - 38.384
   * - V6
     - 65/0
     - 46190
     - 46341
     - 207
     - 0.212
   * - M7
     - 70/0
     - 21797
     - 22026
     - 102
     - 18.274
   * - V7
     - 75/0
     - 49392
     - 49392
     - 0
     - 0.000
   * - M8
     - 80/0
     - 693
     - 693
     - 0
     - 0.000
   * - V8
     - 85/0
     - 65856
     - 65856
     - 0
     - 0.000
   * - 88
     - 88/0
     - 1184900
     - 1184900
     - 0
     - 0.000
   * - M9
     - 90/0
     - 368
     - 368
     - 0
     - 0.000
   * - M9 (90/2)
     - 90/2
     - 0
     - 0
     - 0
     - 0.000
   * - M9 (90/251)
     - 90/251
     - 32
     - 32
     - 0
     - 0.000
   * - 97
     - 97/0
     - 1752
     - 1752
     - 0
     - 0.000
   * - 98
     - 98/0
     - 195371
     - 195371
     - 0
     - 0.000
   * - boundary
     - 100/0
     - 197123
     - 197123
     - 0
     - 0.000
   * - die area
     - 235/0
     - 1
     - 1
     - 0
     - 0.000
