.. Generated from the repository's root by the command below. Run it again rather than edit this file.
   python3 scripts/layout_report.py --build build/flow --signoff build/signoff/bi_flow_checker --cluster 25,13 --cluster 165,17 --map runs/layout_analysis_map.png --out runs/layout_analysis_tables.rst

Cells that layout adds
----------------------

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - area (um2)
   * - synthesized cells, without macros
     - 61,485
     - 8,882.8
   * - added: clock tree, gated clocks
     - 701
     - 123.3
   * - added: clock tree, core_clk
     - 255
     - 46.5
   * - added: clock tree, ring_clk
     - 36
     - 5.7
   * - added: hold buffers, clock tree, func and shift
     - 2,405
     - 203.0
   * - added: hold buffers, routing
     - 1,227
     - 91.6
   * - added: hold buffers, placement
     - 59
     - 4.4
   * - added: port buffers
     - 497
     - 36.3
   * - added: design repair buffers
     - 8
     - 0.9
   * - added: setup repair buffers
     - 3,101
     - 294.9
   * - added: rebuilt logic
     - 795
     - 89.1
   * - added: scan-out gates and buffers
     - 32
     - 2.6
   * - added: tie cells
     - 1,372
     - 60.0
   * - added: clock tree, macro clock buffers
     - 12
     - 2.0
   * - removed: synthesized cells rebuilt or unbuffered
     - -1,326
     - -124.8
   * - changed in place: resized cells, threshold voltage
     - 3,129
     - 0.0
   * - changed in place: resized cells, drive
     - 2,048
     - 71.4
   * - changed in place: flops swapped for scan flops
     - 13,927
     - 1,033.3
   * - placed cells in the routed netlist, without taps and fill
     - 70,659
     - 10,822.9
   * - taps (in the DEF only)
     - 4,211
     - 122.8
   * - fill (in the DEF only)
     - 279,494
     - 7,837.1

.. list-table::
   :header-rows: 1

   * - clock repeaters
     - count
   * - named as the tree builder names them
     - 1,004
   * - on the nets from core_clk and ring_clk
     - 1,004
   * - on those nets but not so named
     - 0
   * - so named but not on those nets
     - 0

.. list-table::
   :header-rows: 1

   * - ends served
     - placement
     - clock tree (func and shift)
     - routing
     - ends
     - area (um2)
   * - flop D
     - 0
     - 1,433
     - 668
     - 1,470
     - 171.0
   * - scan input SI
     - 0
     - 849
     - 545
     - 1,092
     - 113.0
   * - mixed: flop D, register-file input
     - 22
     - 51
     - 0
     - 139
     - 5.7
   * - register-file input
     - 18
     - 41
     - 3
     - 47
     - 4.5
   * - mixed: flop D, logic, register-file input
     - 19
     - 1
     - 1
     - 165
     - 1.5
   * - mixed: flop D, scan input SI
     - 0
     - 12
     - 9
     - 37
     - 1.8
   * - mixed: flop D, flop reset or set, logic, output port
     - 0
     - 6
     - 0
     - 22
     - 0.4
   * - mixed: clock-gate enable, flop D, register-file input
     - 0
     - 3
     - 0
     - 10
     - 0.2
   * - mixed: clock-gate enable, flop D
     - 0
     - 3
     - 0
     - 7
     - 0.2
   * - mixed: flop D, flop reset or set
     - 0
     - 3
     - 0
     - 3
     - 0.2
   * - mixed: flop D, logic, output port
     - 0
     - 1
     - 1
     - 20
     - 0.1
   * - mixed: clock-gate enable, flop D, logic
     - 0
     - 1
     - 0
     - 6
     - 0.1
   * - mixed: clock-gate scan enable, scan enable SE
     - 0
     - 1
     - 0
     - 14,205
     - 0.1
   * - all
     - 59
     - 2,405
     - 1,227
     - 
     - 299.0

Hold buffers by runs of their instance numbers:

.. list-table::
   :header-rows: 1

   * - stage
     - first
     - last
     - buffers
   * - placement
     - hold6483
     - hold6586
     - 59
   * - clock tree, func and shift
     - hold7542
     - hold9878
     - 2,323
   * - clock tree, func and shift
     - hold10109
     - hold10190
     - 82
   * - routing
     - hold10195
     - hold11421
     - 1,227

.. list-table::
   :header-rows: 1

   * - candidates
     - cells
     - area (um2)
     - ends or loads
     - worst hold at the ends (ps)
     - buffers whose ends all keep 25 ps
     - their area (um2)
   * - hold chains at register-file inputs
     - 159
     - 12.0
     - 361
     - +14.1
     - 83
     - 6.1
   * - all hold chains
     - 3,691
     - 299.0
     - 17,178
     - +7.4
     - 1,568
     - 131.9
   * - tie cells at flop pins
     - 604
     - 26.4
     - 604
     - 
     - 
     - 
   * - tie cells at macro pins
     - 768
     - 33.6
     - 768
     - 
     - 
     - 

Worst hold ends at the fast corner
----------------------------------

Mode func, from ``build/signoff/bi_flow_checker/timing/func/FF/sta.tsv``:

.. list-table::
   :header-rows: 1

   * - end
     - start
     - slack (ps)
     - class
   * - ``u_ring_station.request_data[30]$_DFF_P_/D``
     - ``ring_in_data[30]``
     - +7.4
     - flop D from an input port
   * - ``u_ingress.lane_header[304]$_DFF_P_/D``
     - ``device1_header[64]``
     - +7.9
     - flop D from an input port
   * - ``u_ring_station.ring_out_data[23]$_DFF_P_/D``
     - ``ring_in_data[23]``
     - +8.1
     - flop D from an input port
   * - ``u_ingress.lane_header[297]$_DFF_P_/D``
     - ``device1_header[57]``
     - +8.3
     - flop D from an input port
   * - ``u_reporter.gen_source[7].u_buffer.gen_slot[0].data[53]$_DFF_P_/SI``
     - ``u_reporter.gen_source[8].u_buffer.gen_slot[1].data[53]$_DFF_P_/QN``
     - +9.1
     - scan input SI
   * - ``u_counters.gen_bank[3].gen_kind[0].upper[7]$_SDFF_PP0_/SI``
     - ``u_counters.gen_bank[2].gen_kind[1].upper[15]$_SDFF_PP0_/QN``
     - +9.3
     - scan input SI
   * - ``u_ring_station.ring_out_data[21]$_DFF_P_/D``
     - ``ring_in_data[21]``
     - +9.5
     - flop D from an input port
   * - ``u_ring_station.ring_out_data[31]$_DFF_P_/D``
     - ``ring_in_data[31]``
     - +9.6
     - flop D from an input port
   * - ``u_bank_0.u_slots.gen_group[5].group_mark[3]$_DFF_P_/SI``
     - ``u_bank_0.u_slots.gen_group[5].group_valid[15]$_DFFE_PP_/QN``
     - +9.6
     - scan input SI
   * - ``u_ring_station.request_data[18]$_DFF_P_/D``
     - ``ring_in_data[18]``
     - +9.7
     - flop D from an input port
   * - ``u_ring_station.request_data[23]$_DFF_P_/D``
     - ``ring_in_data[23]``
     - +9.8
     - flop D from an input port
   * - ``u_ring_station.request_data[21]$_DFF_P_/D``
     - ``ring_in_data[21]``
     - +9.8
     - flop D from an input port
   * - ``u_ring_station.request_data[2]$_DFF_P_/D``
     - ``ring_in_data[2]``
     - +10.1
     - flop D from an input port
   * - ``u_counters.gen_bank[3].gen_kind[2].upper[2]$_SDFF_PP0_/SI``
     - ``u_counters.gen_bank[1].gen_kind[0].upper[12]$_SDFF_PP0_/QN``
     - +10.2
     - scan input SI
   * - ``u_reporter.gen_source[7].u_buffer.gen_slot[1].data[119]$_DFF_P_/SI``
     - ``u_reporter.in_flight$_DFF_P_/QN``
     - +10.3
     - scan input SI
   * - ``u_bank_7.u_slots.gen_group[3].group_mark[13]$_DFF_P_/SI``
     - ``u_bank_7.u_slots.gen_group[1].group_mark[1]$_DFF_P_/QN``
     - +10.4
     - scan input SI
   * - ``u_ring_station.access_address[4]$_DFF_P_/D``
     - ``ring_in_data[36]``
     - +10.4
     - flop D from an input port
   * - ``u_reporter.gen_source[0].u_buffer.gen_slot[0].data[90]$_DFF_P_/SI``
     - ``u_reporter.gen_source[0].u_buffer.gen_slot[0].data[26]$_DFF_P_/QN``
     - +10.5
     - scan input SI
   * - ``u_ring_station.request_data[27]$_DFF_P_/D``
     - ``ring_in_data[27]``
     - +10.5
     - flop D from an input port
   * - ``u_ring_station.ring_out_data[46]$_DFF_P_/D``
     - ``ring_in_data[46]``
     - +10.6
     - flop D from an input port

Mode shift, from ``build/signoff/bi_flow_checker/timing/shift/FF/sta.tsv``:

.. list-table::
   :header-rows: 1

   * - end
     - start
     - slack (ps)
     - class
   * - ``u_ring_station.request_data[30]$_DFF_P_/D``
     - ``ring_in_data[30]``
     - +7.4
     - flop D from an input port
   * - ``u_ingress.lane_header[304]$_DFF_P_/D``
     - ``device1_header[64]``
     - +7.9
     - flop D from an input port
   * - ``u_ring_station.ring_out_data[23]$_DFF_P_/D``
     - ``ring_in_data[23]``
     - +8.1
     - flop D from an input port
   * - ``u_ingress.lane_header[297]$_DFF_P_/D``
     - ``device1_header[57]``
     - +8.3
     - flop D from an input port
   * - ``u_reporter.gen_source[7].u_buffer.gen_slot[0].data[53]$_DFF_P_/SI``
     - ``u_reporter.gen_source[8].u_buffer.gen_slot[1].data[53]$_DFF_P_/QN``
     - +9.1
     - scan input SI
   * - ``u_counters.gen_bank[3].gen_kind[0].upper[7]$_SDFF_PP0_/SI``
     - ``u_counters.gen_bank[2].gen_kind[1].upper[15]$_SDFF_PP0_/QN``
     - +9.3
     - scan input SI
   * - ``u_ring_station.ring_out_data[21]$_DFF_P_/D``
     - ``ring_in_data[21]``
     - +9.5
     - flop D from an input port
   * - ``u_ring_station.ring_out_data[31]$_DFF_P_/D``
     - ``ring_in_data[31]``
     - +9.6
     - flop D from an input port
   * - ``u_bank_0.u_slots.gen_group[5].group_mark[3]$_DFF_P_/SI``
     - ``u_bank_0.u_slots.gen_group[5].group_valid[15]$_DFFE_PP_/QN``
     - +9.6
     - scan input SI
   * - ``u_ring_station.request_data[18]$_DFF_P_/D``
     - ``ring_in_data[18]``
     - +9.7
     - flop D from an input port
   * - ``u_ring_station.request_data[23]$_DFF_P_/D``
     - ``ring_in_data[23]``
     - +9.8
     - flop D from an input port
   * - ``u_ring_station.request_data[21]$_DFF_P_/D``
     - ``ring_in_data[21]``
     - +9.8
     - flop D from an input port
   * - ``u_ring_station.request_data[2]$_DFF_P_/D``
     - ``ring_in_data[2]``
     - +10.1
     - flop D from an input port
   * - ``u_counters.gen_bank[3].gen_kind[2].upper[2]$_SDFF_PP0_/SI``
     - ``u_counters.gen_bank[1].gen_kind[0].upper[12]$_SDFF_PP0_/QN``
     - +10.2
     - scan input SI
   * - ``u_reporter.gen_source[7].u_buffer.gen_slot[1].data[119]$_DFF_P_/SI``
     - ``u_reporter.in_flight$_DFF_P_/QN``
     - +10.3
     - scan input SI
   * - ``u_bank_7.u_slots.gen_group[3].group_mark[13]$_DFF_P_/SI``
     - ``u_bank_7.u_slots.gen_group[1].group_mark[1]$_DFF_P_/QN``
     - +10.4
     - scan input SI
   * - ``u_ring_station.access_address[4]$_DFF_P_/D``
     - ``ring_in_data[36]``
     - +10.4
     - flop D from an input port
   * - ``u_reporter.gen_source[0].u_buffer.gen_slot[0].data[90]$_DFF_P_/SI``
     - ``u_reporter.gen_source[0].u_buffer.gen_slot[0].data[26]$_DFF_P_/QN``
     - +10.5
     - scan input SI
   * - ``u_ring_station.request_data[27]$_DFF_P_/D``
     - ``ring_in_data[27]``
     - +10.5
     - flop D from an input port
   * - ``u_ring_station.ring_out_data[46]$_DFF_P_/D``
     - ``ring_in_data[46]``
     - +10.6
     - flop D from an input port

.. list-table::
   :header-rows: 1

   * - class
     - in the 20 worst, func
     - in the 20 worst, shift
     - worst, func (ps)
     - worst, shift (ps)
     - under 10 ps, func / shift
     - under 12 ps, func / shift
     - under 15 ps, func / shift
     - ends, func / shift
   * - flop D from an input port
     - 13
     - 13
     - +7.4
     - +7.4
     - 9 / 9
     - 22 / 22
     - 40 / 40
     - 406 / 407
   * - scan input SI
     - 7
     - 7
     - +9.1
     - +9.1
     - 3 / 3
     - 50 / 50
     - 4,151 / 4,151
     - 13,927 / 13,927
   * - flop D from a register
     - 0
     - 0
     - +11.0
     - +11.0
     - 0 / 0
     - 3 / 3
     - 73 / 73
     - 11,580 / 11,579
   * - flop D in the bank loop
     - 0
     - 0
     - +12.7
     - +12.7
     - 0 / 0
     - 0 / 0
     - 7 / 7
     - 1,280 / 1,280
   * - flop D in a synchronizer
     - 0
     - 0
     - +12.8
     - +12.8
     - 0 / 0
     - 0 / 0
     - 4 / 4
     - 9 / 9
   * - register-file input
     - 0
     - 0
     - +13.6
     - +13.6
     - 0 / 0
     - 0 / 0
     - 3 / 3
     - 956 / 956
   * - output port
     - 0
     - 0
     - +38.2
     - +38.2
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 178 / 194
   * - clock-gate enable
     - 0
     - 0
     - +57.6
     - +57.6
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 278 / 278
   * - flop reset or set
     - 0
     - 0
     - 
     - +13.6
     - 0 / 0
     - 0 / 0
     - 0 / 2
     - 0 / 4
   * - scan enable SE
     - 0
     - 0
     - 
     - +22.8
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 13,927
   * - clock-gate scan enable
     - 0
     - 0
     - 
     - +122.7
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 278

Worst setup paths at the slow corner
------------------------------------

Mode func, one path for each end, from ``build/signoff/bi_flow_checker/timing/func/SS/sta.tsv``:

.. list-table::
   :header-rows: 1

   * - end
     - start
     - slack (ps)
     - start class
     - end class
   * - ``u_reporter.u_output.u_clock_gate_skid.u_icg/ENA``
     - ``event_ready``
     - +61.1
     - port
     - clock-gate enable, u_reporter
   * - ``u_snoop_filter.gen_table[1].u_pipeline.apply_count[30]$_DFF_P_/D``
     - ``u_snoop_filter.u_table_1.u_ram/rdata_out[32]``
     - +62.7
     - register-file read
     - register, u_snoop_filter
   * - ``u_snoop_filter.gen_table[1].u_pipeline.apply_count[31]$_DFF_P_/D``
     - ``u_snoop_filter.u_table_1.u_ram/rdata_out[32]``
     - +66.5
     - register-file read
     - register, u_snoop_filter
   * - ``u_snoop_filter.gen_table[1].u_pipeline.apply_peak[16]$_DFF_P_/D``
     - ``u_snoop_filter.u_table_1.u_ram/rdata_out[0]``
     - +67.2
     - register-file read
     - register, u_snoop_filter
   * - ``u_snoop_filter.gen_table[1].u_pipeline.apply_peak[15]$_DFF_P_/D``
     - ``u_snoop_filter.u_table_1.u_ram/rdata_out[0]``
     - +67.7
     - register-file read
     - register, u_snoop_filter
   * - ``u_snoop_filter.gen_table[1].u_pipeline.apply_count[18]$_DFF_P_/D``
     - ``u_snoop_filter.u_table_1.u_ram/rdata_out[32]``
     - +71.3
     - register-file read
     - register, u_snoop_filter
   * - ``u_snoop_filter.gen_table[1].u_pipeline.apply_count[12]$_DFF_P_/D``
     - ``u_snoop_filter.u_table_1.u_ram/rdata_out[1]``
     - +71.8
     - register-file read
     - register, u_snoop_filter
   * - ``u_snoop_filter.gen_table[1].u_pipeline.apply_count[19]$_DFF_P_/D``
     - ``u_snoop_filter.u_table_1.u_ram/rdata_out[32]``
     - +72.5
     - register-file read
     - register, u_snoop_filter
   * - ``u_snoop_filter.gen_table[1].u_pipeline.apply_count[21]$_DFF_P_/D``
     - ``u_snoop_filter.u_table_1.u_ram/rdata_out[32]``
     - +72.7
     - register-file read
     - register, u_snoop_filter
   * - ``u_snoop_filter.gen_table[1].u_pipeline.apply_count[24]$_DFF_P_/D``
     - ``u_snoop_filter.u_table_1.u_ram/rdata_out[32]``
     - +75.8
     - register-file read
     - register, u_snoop_filter

The loop registers of each bank, by sign-off (one path for each end) and by the layout tool. The fourth column takes only the ends whose listed path starts at the table or at the update or write register, and counts them:

.. list-table::
   :header-rows: 1

   * - bank
     - into S4, sign-off (ps)
     - its start
     - loop paths listed, sign-off (ps)
     - into S4, layout (ps)
     - from the table, layout (ps)
     - from the update register, layout (ps)
   * - 0
     - +162.3
     - ``u_bank_0.u_table.u_ram/rdata_out[52]``
     - +162.3 (39 of 160)
     - +147.6
     - +147.6
     - +197.5
   * - 1
     - +167.5
     - ``u_bank_1.lookup_select_update$_DFF_P_/QN``
     - +205.0 (11 of 160)
     - +151.9
     - +161.0
     - +171.9
   * - 2
     - +152.0
     - ``u_bank_2.lookup_select_memory$_DFF_P_/QN``
     - +340.8 (1 of 160)
     - +136.1
     - +160.1
     - +227.6
   * - 3
     - +171.2
     - ``u_bank_3.lookup_select_write$_DFF_P_/QN``
     - +287.8 (2 of 160)
     - +154.2
     - +180.1
     - +193.5
   * - 4
     - +169.7
     - ``u_bank_4.lookup_select_update$_DFF_P_/QN``
     - none of 160
     - +156.9
     - +187.9
     - +228.0
   * - 5
     - +171.9
     - ``u_bank_5.lookup_select_update$_DFF_P_/QN``
     - +223.5 (10 of 160)
     - +153.1
     - +177.4
     - +170.9
   * - 6
     - +144.0
     - ``u_bank_6.lookup_select_update$_DFF_P_/QN``
     - none of 160
     - +129.4
     - +138.1
     - +203.3
   * - 7
     - +195.1
     - ``u_bank_7.lookup_select_update$_DFF_P_/QN``
     - none of 160
     - +181.1
     - +188.1
     - +198.4

Room beside the flow update of bank 4
-------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - flow-update cells (logic in front of the loop registers)
     - 647
   * - box of the middle 90% of them (um)
     - (13.5, 19.3) to (25.5, 43.1)
   * - cells inside that box
     - 557
   * - rows within 15 um of those cells (um2)
     - 1,368.3
   * - cell area there, taps included (um2)
     - 820.1
   * - free area there, now fill (um2)
     - 548.2
   * - density there
     - 59.9%
   * - density of the whole block
     - 58.3%
   * - cell area there by unit (um2)
     - u_bank_4 335.2, u_snoop_filter 304.6, u_bank_5 112.3, u_ingress 44.9, repair and tree cells 16.5, u_bank_2 0.1

Windows of 10 um from the core's corner, each with its density, the unit with the most cell area, the routed wire on M2 to M7 over their tracks, and the clock wire. The block's means are 58.3%, 17.1% and 141 um.

.. list-table::
   :header-rows: 1

   * - y (um)
     - x 1
     - x 11
     - x 21
     - x 31
   * - 51
     - 59%, u_bank_4, routing 20%, clock 75 um
     - 61%, u_bank_4, routing 23%, clock 90 um
     - 74%, u_bank_5, routing 21%, clock 178 um
     - 59%, u_bank_4, routing 25%, clock 129 um
   * - 41
     - 58%, u_bank_4, routing 13%, clock 108 um
     - 60%, u_bank_4, routing 14%, clock 131 um
     - 60%, u_bank_4, routing 20%, clock 135 um
     - 53%, u_bank_4, routing 19%, clock 137 um
   * - 31
     - 61%, u_bank_4, routing 5%, clock 78 um
     - 57%, u_bank_4, routing 15%, clock 88 um
     - 60%, u_snoop_filter, routing 15%, clock 185 um
     - 57%, u_snoop_filter, routing 14%, clock 187 um
   * - 21
     - macro
     - 57%, u_bank_4, routing 16%, clock 93 um
     - 61%, u_snoop_filter, routing 15%, clock 113 um
     - 58%, u_snoop_filter, routing 15%, clock 118 um
   * - 11
     - macro
     - 60%, u_snoop_filter, routing 16%, clock 95 um
     - 58%, u_snoop_filter, routing 21%, clock 119 um
     - 60%, u_snoop_filter, routing 15%, clock 77 um
   * - 1
     - macro
     - 57%, u_snoop_filter, routing 12%, clock 60 um
     - 59%, u_snoop_filter, routing 15%, clock 63 um
     - 61%, u_snoop_filter, routing 10%, clock 75 um

The window holding (25, 13) um and its neighbours, (11, 1) to (41, 31) um: density 58.9%, routing 15.0%, clock wire 813 um (0.6 times the mean), on 15 clock nets' roots (clock gates or ports), whose wire there is u_snoop_filter 539 um, core_clk 159 um, u_bank_4 90 um, u_bank_5 25 um. Its cells by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - clock gates
     - clock buffers
     - logic and ties
   * - u_snoop_filter
     - 2,506
     - 388
     - 1
     - 0
     - 2,117
   * - u_bank_4
     - 446
     - 102
     - 0
     - 0
     - 344
   * - u_bank_5
     - 100
     - 28
     - 0
     - 0
     - 72
   * - repair and tree cells
     - 77
     - 0
     - 0
     - 39
     - 38
   * - u_counters
     - 12
     - 0
     - 0
     - 0
     - 12
   * - u_bank_6
     - 6
     - 0
     - 0
     - 0
     - 6

The window holding (165, 17) um and its neighbours, (151, 1) to (181, 31) um: density 58.5%, routing 14.1%, clock wire 1188 um (0.9 times the mean), on 21 clock nets' roots (clock gates or ports), whose wire there is u_counters 871 um, core_clk 157 um, u_bank_7 152 um, u_core_access 8 um. Its cells by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - clock gates
     - clock buffers
     - logic and ties
   * - u_counters
     - 2,294
     - 453
     - 12
     - 0
     - 1,829
   * - u_bank_7
     - 857
     - 149
     - 1
     - 0
     - 707
   * - repair and tree cells
     - 58
     - 0
     - 0
     - 39
     - 19
   * - u_core_access
     - 37
     - 8
     - 0
     - 0
     - 29
   * - u_bank_6
     - 13
     - 0
     - 0
     - 0
     - 13

.. list-table::
   :header-rows: 1

   * - global-route edges over the adjusted capacity
     - count
   * - in the whole block
     - 4
   * - within 15 um of the box above
     - 0
