.. Written by scripts/gds_layer_diff.py from build/fast/bi_flow_checker.gds and build/fast_metal_eco/bi_flow_checker.gds; do not edit.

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
     - 192830
     - 192830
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
     - 1928770
     - 1928770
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
     - 1000669
     - 1000669
     - 0
     - 0.000
   * - gate cut
     - 10/0
     - 683046
     - 683046
     - 0
     - 0.000
   * - active
     - 11/0
     - 288776
     - 288776
     - 0
     - 0.000
   * - n select
     - 12/0
     - 192877
     - 192877
     - 0
     - 0.000
   * - p select
     - 13/0
     - 192877
     - 192877
     - 0
     - 0.000
   * - LIG
     - 16/0
     - 868887
     - 868887
     - 0
     - 0.000
   * - LISD
     - 17/0
     - 1138993
     - 1138993
     - 0
     - 0.000
   * - V0
     - 18/0
     - 2802989
     - 2802989
     - 0
     - 0.000
   * - M1
     - 19/0
     - 1307010
     - 1307207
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
     - 1005938
     - 1009175
     - 1847
     - 16.099
   * - M2 (20/251)
     - 20/251
     - 0
     - 0
     - 0
     - 0.000
   * - V1
     - 21/0
     - 1956803
     - 1957000
     - 1521
     - 0.493
   * - V2
     - 25/0
     - 367755
     - 369661
     - 2448
     - 0.793
   * - M3
     - 30/0
     - 713077
     - 719016
     - 2256
     - 48.911
   * - V3
     - 35/0
     - 157092
     - 159051
     - 2085
     - 0.901
   * - M4
     - 40/0
     - 305095
     - 308213
     - 1072
     - 51.383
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
     - 68952
     - 69015
     - 87
     - 0.050
   * - M5
     - 50/0
     - 162900
     - 163064
     - 60
     - 2.906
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
     - 56843
     - 56871
     - 32
     - 0.025
   * - M6
     - 60/0
     - 61035
     - 61086
     - 16
     - 1.265
   * - V6
     - 65/0
     - 45608
     - 45612
     - 4
     - 0.004
   * - M7
     - 70/0
     - 20927
     - 20933
     - 2
     - 0.180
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
     - 1201423
     - 1201423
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
     - 1916
     - 1916
     - 0
     - 0.000
   * - 98
     - 98/0
     - 190913
     - 190913
     - 0
     - 0.000
   * - boundary
     - 100/0
     - 192829
     - 192829
     - 0
     - 0.000
   * - die area
     - 235/0
     - 1
     - 1
     - 0
     - 0.000
