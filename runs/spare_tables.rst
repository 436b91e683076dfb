.. Written by scripts/spare_report.py from build/compact/routed.def and build/compact_metal_eco/routed.def; do not edit.

Spare cells by site
~~~~~~~~~~~~~~~~~~~

The spares take 94.8 um2, 0.87% of the base's 10,913.4 um2 of cells (taps, fill and macros aside).

.. list-table::
   :header-rows: 1

   * - site
     - gates
     - flops
     - ties
     - area (um2)
   * - bank_0
     - 98
     - 2
     - 8
     - 10.3
   * - bank_1
     - 98
     - 2
     - 8
     - 10.3
   * - bank_2
     - 98
     - 2
     - 8
     - 10.3
   * - bank_3
     - 98
     - 2
     - 8
     - 10.3
   * - bank_4
     - 98
     - 2
     - 8
     - 10.3
   * - bank_5
     - 98
     - 2
     - 8
     - 10.3
   * - bank_6
     - 98
     - 2
     - 8
     - 10.3
   * - bank_7
     - 98
     - 2
     - 8
     - 10.3
   * - ingress
     - 20
     - 2
     - 2
     - 2.5
   * - reporter
     - 20
     - 2
     - 2
     - 2.5
   * - ring
     - 20
     - 2
     - 2
     - 2.5
   * - snoop_filter
     - 20
     - 2
     - 2
     - 2.5
   * - sync_0
     - 6
     - 2
     - 1
     - 1.2
   * - sync_1
     - 6
     - 2
     - 1
     - 1.2
   * - all
     - 876
     - 28
     - 74
     - 94.8


Spares around each bank's update registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Distances are Manhattan, from the centroid of the bank's update registers (update_entry,
update_entry_valid, outcome_rule_failed) to the centres of the bank's spare cells.

.. list-table::
   :header-rows: 1

   * - bank
     - centroid (um)
     - registers
     - nearest (um)
     - median (um)
     - farthest (um)
   * - 0
     - 18.3, 95.2
     - 73
     - 5.7
     - 11.1
     - 19.7
   * - 1
     - 40.5, 86.7
     - 73
     - 10.0
     - 14.4
     - 20.7
   * - 2
     - 106.9, 90.0
     - 73
     - 5.5
     - 14.0
     - 22.8
   * - 3
     - 153.2, 83.4
     - 73
     - 1.5
     - 13.1
     - 20.5
   * - 4
     - 25.9, 30.9
     - 73
     - 6.8
     - 12.6
     - 19.2
   * - 5
     - 51.2, 15.5
     - 73
     - 5.0
     - 10.9
     - 19.5
   * - 6
     - 119.1, 30.5
     - 73
     - 4.5
     - 11.9
     - 18.7
   * - 7
     - 150.9, 26.9
     - 73
     - 5.0
     - 12.3
     - 19.2


Spares in use and free after the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - function
     - in use
     - free
   * - AND2x2
     - 6
     - 18
   * - AND3x1
     - 13
     - 51
   * - AND4x1
     - 4
     - 12
   * - AO21x1
     - 9
     - 31
   * - AO221x1
     - 9
     - 26
   * - AO32x1
     - 14
     - 69
   * - AO331x1
     - 1
     - 15
   * - AO332x1
     - 4
     - 28
   * - AOI21x1
     - 2
     - 30
   * - BUFx2
     - 25
     - 23
   * - INVx1
     - 73
     - 141
   * - NAND2x1
     - 2
     - 22
   * - NOR2x1
     - 3
     - 21
   * - OA211x2
     - 6
     - 26
   * - OA21x2
     - 3
     - 19
   * - OA331x1
     - 5
     - 11
   * - OA332x1
     - 3
     - 15
   * - OA33x2
     - 3
     - 13
   * - OAI21x1
     - 2
     - 14
   * - OR2x2
     - 3
     - 19
   * - OR3x1
     - 4
     - 28
   * - OR4x1
     - 11
     - 21
   * - OR5x1
     - 2
     - 16
   * - SDFHx1
     - 3
     - 25
   * - all
     - 210
     - 694


Spares in use by site
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - site
     - in use
     - spares
   * - bank_0
     - 24
     - 100
   * - bank_1
     - 22
     - 100
   * - bank_2
     - 24
     - 100
   * - bank_3
     - 31
     - 100
   * - bank_4
     - 19
     - 100
   * - bank_5
     - 24
     - 100
   * - bank_6
     - 21
     - 100
   * - bank_7
     - 23
     - 100
   * - ingress
     - 2
     - 22
   * - reporter
     - 2
     - 22
   * - ring
     - 9
     - 22
   * - snoop_filter
     - 1
     - 22
   * - sync_0
     - 8
     - 8
   * - sync_1
     - 0
     - 8


Reach of the spares in use
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each spare in use, the farthest cell that it connects to (Manhattan, centre to centre).

.. list-table::
   :header-rows: 1

   * - site
     - spares
     - median (um)
     - farthest (um)
   * - bank_0
     - 24
     - 16.1
     - 109.5
   * - bank_1
     - 22
     - 20.8
     - 78.9
   * - bank_2
     - 24
     - 29.5
     - 121.6
   * - bank_3
     - 31
     - 17.0
     - 101.6
   * - bank_4
     - 19
     - 24.3
     - 75.3
   * - bank_5
     - 24
     - 17.1
     - 99.8
   * - bank_6
     - 21
     - 22.1
     - 97.2
   * - bank_7
     - 23
     - 16.1
     - 121.6
   * - ingress
     - 2
     - 62.5
     - 98.5
   * - reporter
     - 2
     - 64.4
     - 98.4
   * - ring
     - 9
     - 12.6
     - 72.8
   * - snoop_filter
     - 1
     - 18.6
     - 18.6
   * - sync_0
     - 8
     - 48.0
     - 109.5


The ten spares in use that reach farthest:

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - patch cell
     - farthest (um)
   * - spares.bank_2.bufx2_97
     - BUFx2
     - buffer
     - 121.6
   * - spares.bank_7.bufx2_93
     - BUFx2
     - buffer
     - 121.6
   * - spares.bank_0.bufx2_97
     - BUFx2
     - buffer
     - 109.5
   * - spares.sync_0.bufx2_2
     - BUFx2
     - buffer
     - 109.5
   * - spares.bank_3.bufx2_45
     - BUFx2
     - buffer
     - 101.6
   * - spares.sync_0.bufx2_4
     - BUFx2
     - buffer
     - 101.6
   * - spares.bank_0.bufx2_45
     - BUFx2
     - buffer
     - 99.8
   * - spares.bank_5.bufx2_97
     - BUFx2
     - buffer
     - 99.8
   * - spares.bank_3.bufx2_93
     - BUFx2
     - buffer
     - 98.5
   * - spares.ingress.bufx2_17
     - BUFx2
     - buffer
     - 98.5


Nets
~~~~

631 nets of the ECO differ from the base in their pins or wiring (207 of them new), and 0 nets of the base are gone. The nets of the base among them, by the highest layer that their wire used in the base:

.. list-table::
   :header-rows: 1

   * - highest layer
     - pins changed
     - wire only
   * - M2
     - 30
     - 0
   * - M3
     - 204
     - 7
   * - M4
     - 89
     - 10
   * - M5
     - 28
     - 7
   * - M6
     - 21
     - 7
   * - M7
     - 13
     - 8

Loop slack by bank
~~~~~~~~~~~~~~~~~~

The worst of each bank's loop groups, slow corner, extracted wires, by the layout tool.

.. list-table::
   :header-rows: 1

   * - bank
     - base (ps)
     - ECO (ps)
     - change (ps)
   * - 0
     - +158.4
     - +157.8
     - -0.6
   * - 1
     - +162.0
     - +155.2
     - -6.8
   * - 2
     - +132.3
     - +90.2
     - -42.1
   * - 3
     - +166.4
     - +147.7
     - -18.7
   * - 4
     - +128.2
     - +126.6
     - -1.6
   * - 5
     - +139.9
     - +133.0
     - -6.9
   * - 6
     - +142.5
     - +135.0
     - -7.5
   * - 7
     - +118.6
     - +115.9
     - -2.7

