.. Written by scripts/gds_layer_diff.py from build/lowpower/bi_flow_checker.gds and build/lowpower_metal_eco/bi_flow_checker.gds; do not edit.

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
     - 192938
     - 192938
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
     - 1929880
     - 1929880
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
     - 1000033
     - 1000033
     - 0
     - 0.000
   * - gate cut
     - 10/0
     - 682364
     - 682364
     - 0
     - 0.000
   * - active
     - 11/0
     - 286749
     - 286749
     - 0
     - 0.000
   * - n select
     - 12/0
     - 192988
     - 192988
     - 0
     - 0.000
   * - p select
     - 13/0
     - 192988
     - 192988
     - 0
     - 0.000
   * - LIG
     - 16/0
     - 871647
     - 871647
     - 0
     - 0.000
   * - LISD
     - 17/0
     - 1136699
     - 1136699
     - 0
     - 0.000
   * - V0
     - 18/0
     - 2806150
     - 2806150
     - 0
     - 0.000
   * - M1
     - 19/0
     - 1310952
     - 1311154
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
     - 1034977
     - 1038253
     - 1741
     - 16.254
   * - M2 (20/251)
     - 20/251
     - 0
     - 0
     - 0
     - 0.000
   * - V1
     - 21/0
     - 1958769
     - 1958971
     - 1276
     - 0.413
   * - V2
     - 25/0
     - 384102
     - 386039
     - 2345
     - 0.760
   * - M3
     - 30/0
     - 748154
     - 754244
     - 2267
     - 50.394
   * - V3
     - 35/0
     - 162881
     - 164914
     - 2181
     - 0.942
   * - M4
     - 40/0
     - 322273
     - 325530
     - 1133
     - 47.358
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
     - 73963
     - 74049
     - 110
     - 0.063
   * - M5
     - 50/0
     - 176037
     - 176246
     - 74
     - 3.379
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
     - 58883
     - 58913
     - 38
     - 0.029
   * - M6
     - 60/0
     - 66888
     - 66958
     - 25
     - 1.573
   * - V6
     - 65/0
     - 47352
     - 47368
     - 18
     - 0.018
   * - M7
     - 70/0
     - 23789
     - 23814
     - 8
     - 1.495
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
     - 1200320
     - 1200320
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
     - 2269
     - 2269
     - 0
     - 0.000
   * - 98
     - 98/0
     - 190668
     - 190668
     - 0
     - 0.000
   * - boundary
     - 100/0
     - 192937
     - 192937
     - 0
     - 0.000
   * - die area
     - 235/0
     - 1
     - 1
     - 0
     - 0.000
