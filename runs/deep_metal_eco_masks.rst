.. Written by scripts/gds_layer_diff.py from build/deep/bi_flow_checker.gds and build/deep_metal_eco/bi_flow_checker.gds; do not edit.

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
     - 207457
     - 207457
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
     - 2074880
     - 2074880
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
     - 1141328
     - 1141328
     - 0
     - 0.000
   * - gate cut
     - 10/0
     - 744061
     - 744061
     - 0
     - 0.000
   * - active
     - 11/0
     - 335647
     - 335647
     - 0
     - 0.000
   * - n select
     - 12/0
     - 207488
     - 207488
     - 0
     - 0.000
   * - p select
     - 13/0
     - 207488
     - 207488
     - 0
     - 0.000
   * - LIG
     - 16/0
     - 992273
     - 992273
     - 0
     - 0.000
   * - LISD
     - 17/0
     - 1339896
     - 1339896
     - 0
     - 0.000
   * - V0
     - 18/0
     - 3262489
     - 3262489
     - 0
     - 0.000
   * - M1
     - 19/0
     - 1505855
     - 1505996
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
     - 1215205
     - 1218920
     - 2170
     - 14.433
   * - M2 (20/251)
     - 20/251
     - 0
     - 0
     - 0
     - 0.000
   * - V1
     - 21/0
     - 2252099
     - 2252240
     - 1479
     - 0.479
   * - V2
     - 25/0
     - 444489
     - 446786
     - 3017
     - 0.978
   * - M3
     - 30/0
     - 890957
     - 897831
     - 2698
     - 52.931
   * - 31
     - 31/0
     - 16
     - 16
     - 0
     - 0.000
   * - V3
     - 35/0
     - 202301
     - 204461
     - 2382
     - 1.029
   * - M4
     - 40/0
     - 408579
     - 412045
     - 1267
     - 43.638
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
     - 93464
     - 93558
     - 142
     - 0.082
   * - M5
     - 50/0
     - 223162
     - 223398
     - 86
     - 3.495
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
     - 74415
     - 74452
     - 39
     - 0.030
   * - M6
     - 60/0
     - 86345
     - 86404
     - 21
     - 1.515
   * - V6
     - 65/0
     - 61389
     - 61391
     - 2
     - 0.002
   * - M7
     - 70/0
     - 31096
     - 31099
     - 1
     - 0.174
   * - V7
     - 75/0
     - 60858
     - 60858
     - 0
     - 0.000
   * - M8
     - 80/0
     - 840
     - 840
     - 0
     - 0.000
   * - V8
     - 85/0
     - 78988
     - 78988
     - 0
     - 0.000
   * - 88
     - 88/0
     - 1417525
     - 1417525
     - 0
     - 0.000
   * - M9
     - 90/0
     - 438
     - 438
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
     - 35
     - 35
     - 0
     - 0.000
   * - 97
     - 97/0
     - 1204
     - 1204
     - 0
     - 0.000
   * - 98
     - 98/0
     - 206252
     - 206252
     - 0
     - 0.000
   * - boundary
     - 100/0
     - 207456
     - 207456
     - 0
     - 0.000
   * - die area
     - 235/0
     - 1
     - 1
     - 0
     - 0.000
