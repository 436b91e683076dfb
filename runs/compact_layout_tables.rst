.. Generated from the repository's root by the command below. Run it again rather than edit this file.
   python3 scripts/layout_report.py --build build/compact --signoff build/signoff/bi_flow_checker_compact --out runs/compact_layout_tables.rst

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
     - 680
     - 118.8
   * - added: clock tree, core_clk
     - 247
     - 43.8
   * - added: clock tree, ring_clk
     - 15
     - 2.6
   * - added: hold buffers, clock tree, func and shift
     - 3,148
     - 272.5
   * - added: hold buffers, routing
     - 1,468
     - 110.9
   * - added: hold buffers, placement
     - 60
     - 4.6
   * - added: port buffers
     - 512
     - 37.9
   * - added: design repair buffers
     - 7
     - 0.6
   * - added: setup repair buffers
     - 2,828
     - 263.0
   * - added: rebuilt logic
     - 263
     - 26.8
   * - added: other added cells
     - 1
     - 0.1
   * - added: scan-out gates and buffers
     - 32
     - 2.6
   * - added: tie cells
     - 616
     - 26.9
   * - added: clock tree, macro clock buffers
     - 12
     - 1.8
   * - removed: synthesized cells rebuilt or unbuffered
     - -720
     - -65.6
   * - changed in place: resized cells, threshold voltage
     - 3,200
     - 0.0
   * - changed in place: resized cells, drive
     - 1,831
     - 46.8
   * - changed in place: flops swapped for scan flops
     - 13,927
     - 1,031.6
   * - placed cells in the routed netlist, without taps and fill
     - 70,654
     - 10,808.4
   * - taps (in the DEF only)
     - 3,380
     - 98.6
   * - fill (in the DEF only)
     - 125,902
     - 3,417.6

Added cells of no known kind, by name: scan_en_buffer (1).

.. list-table::
   :header-rows: 1

   * - clock repeaters
     - count
   * - named as the tree builder names them
     - 954
   * - on the nets from core_clk and ring_clk
     - 954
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
     - 1,951
     - 836
     - 2,022
     - 233.9
   * - scan input SI
     - 0
     - 874
     - 564
     - 1,113
     - 116.4
   * - register-file input
     - 31
     - 133
     - 34
     - 116
     - 16.2
   * - mixed: flop D, register-file input
     - 20
     - 159
     - 5
     - 300
     - 15.7
   * - mixed: flop D, scan input SI
     - 0
     - 10
     - 13
     - 36
     - 1.9
   * - mixed: flop D, logic, register-file input
     - 9
     - 4
     - 6
     - 272
     - 1.5
   * - mixed: flop D, logic
     - 0
     - 6
     - 4
     - 14
     - 0.9
   * - flop reset or set
     - 0
     - 5
     - 0
     - 2
     - 0.4
   * - mixed: flop D, flop reset or set
     - 0
     - 4
     - 0
     - 3
     - 0.4
   * - mixed: flop D, logic, scan input SI
     - 0
     - 0
     - 3
     - 8
     - 0.2
   * - scan enable SE
     - 0
     - 1
     - 0
     - 2
     - 0.1
   * - mixed: clock-gate enable, flop D
     - 0
     - 1
     - 0
     - 7
     - 0.1
   * - mixed: register-file input, scan input SI
     - 0
     - 0
     - 1
     - 2
     - 0.1
   * - mixed: clock-gate enable, flop D, logic, scan input SI
     - 0
     - 0
     - 1
     - 132
     - 0.1
   * - mixed: clock-gate enable, flop D, register-file input
     - 0
     - 0
     - 1
     - 6
     - 0.1
   * - all
     - 60
     - 3,148
     - 1,468
     - 
     - 388.0

Hold buffers by runs of their instance numbers:

.. list-table::
   :header-rows: 1

   * - stage
     - first
     - last
     - buffers
   * - placement
     - hold6004
     - hold6143
     - 60
   * - clock tree, func and shift
     - hold6534
     - hold9378
     - 2,845
   * - clock tree, func and shift
     - hold9733
     - hold10035
     - 303
   * - routing
     - hold10235
     - hold11703
     - 1,468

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
     - 403
     - 33.6
     - 695
     - +17.3
     - 230
     - 18.8
   * - all hold chains
     - 4,676
     - 388.0
     - 3,907
     - +11.3
     - 2,281
     - 195.6
   * - tie cells at flop pins
     - 604
     - 26.4
     - 604
     - 
     - 
     - 
   * - tie cells at macro pins
     - 12
     - 0.5
     - 768
     - 
     - 
     - 

Worst hold ends at the fast corner
----------------------------------

Mode func, from ``build/signoff/bi_flow_checker_compact/timing/func/FF/sta.tsv``:

.. list-table::
   :header-rows: 1

   * - end
     - start
     - slack (ps)
     - class
   * - ``u_reporter.gen_source[6].u_buffer.gen_slot[1].data[32]$_DFF_P_/SI``
     - ``u_reporter.gen_source[7].u_buffer.gen_slot[0].data[125]$_DFF_P_/QN``
     - +9.8
     - scan input SI
   * - ``u_reporter.gen_source[6].u_buffer.gen_slot[1].data[52]$_DFF_P_/SI``
     - ``u_reporter.gen_source[7].u_buffer.gen_slot[0].data[52]$_DFF_P_/QN``
     - +10.3
     - scan input SI
   * - ``u_counters.gen_bank[5].gen_kind[0].lower[1]$_SDFF_PP0_/SI``
     - ``u_counters.bank_increment[6][0][3]$_DFF_P_/QN``
     - +10.5
     - scan input SI
   * - ``u_reporter.gen_source[6].u_buffer.gen_slot[1].data[126]$_DFF_P_/D``
     - ``u_bank_6.u_record.record_kind[2]$_DFF_P_/QN``
     - +10.6
     - flop D from a register
   * - ``u_bank_5.write_entry[10]$_DFF_P_/SI``
     - ``u_bank_5.write_entry[19]$_DFF_P_/QN``
     - +10.6
     - scan input SI
   * - ``u_reporter.gen_source[6].u_buffer.gen_slot[1].data[124]$_DFF_P_/D``
     - ``u_bank_6.u_record.record_kind[0]$_DFF_P_/QN``
     - +10.6
     - flop D from a register
   * - ``u_reporter.gen_source[4].u_buffer.gen_slot[1].data[26]$_DFF_P_/SI``
     - ``u_reporter.gen_source[4].u_buffer.gen_slot[0].data[58]$_DFF_P_/QN``
     - +10.7
     - scan input SI
   * - ``u_snoop_filter.u_merge_buffer.gen_entry[2].base[37]$_DFF_P_/SI``
     - ``u_bank_4.time_now[0]$_DFF_P_/QN``
     - +10.7
     - scan input SI
   * - ``u_bank_6.u_record.record_address[10]$_DFF_P_/SI``
     - ``u_bank_7.u_record.record_address[16]$_DFF_P_/QN``
     - +10.9
     - scan input SI
   * - ``u_bank_5.write_entry[23]$_DFF_P_/SI``
     - ``u_bank_5.write_entry[28]$_DFF_P_/QN``
     - +11.0
     - scan input SI
   * - ``u_bank_1.u_slots.gen_group[6].group_mark[8]$_DFF_P_/SI``
     - ``u_bank_1.u_slots.gen_group[2].group_mark[2]$_DFF_P_/QN``
     - +11.0
     - scan input SI
   * - ``u_ingress.lane_header[276]$_DFF_P_/SI``
     - ``u_counters.gen_bank[7].gen_kind[2].lower[15]$_SDFF_PP0_/QN``
     - +11.0
     - scan input SI
   * - ``u_counters.gen_bank[5].gen_kind[0].upper[0]$_SDFF_PP0_/SI``
     - ``u_counters.gen_bank[1].gen_kind[4].upper[4]$_SDFF_PP0_/QN``
     - +11.1
     - scan input SI
   * - ``u_ring_station.u_control_sender.current[17]$_DFFE_PP_/SI``
     - ``u_ring_station.ring_out_data[5]$_DFF_P_/QN``
     - +11.1
     - scan input SI
   * - ``u_snoop_filter.u_merge_buffer.gen_entry[6].base[26]$_DFF_P_/SI``
     - ``u_snoop_filter.u_merge_buffer.gen_entry[1].base[44]$_DFF_P_/QN``
     - +11.2
     - scan input SI
   * - ``u_bank_4.outcome_rule[1]$_DFF_P_/SI``
     - ``u_bank_4.time_now[3]$_DFF_P_/QN``
     - +11.2
     - scan input SI
   * - ``u_bank_0.outcome_timestamp[13]$_DFF_P_/D``
     - ``u_bank_0.lookup_timestamp[13]$_DFF_P_/QN``
     - +11.3
     - flop D in the bank loop
   * - ``u_bank_1.lookup_select_memory$_DFF_P_/SI``
     - ``u_bank_1.write_entry_valid$_DFF_P_/QN``
     - +11.3
     - scan input SI
   * - ``u_counters.gen_bank[4].gen_kind[0].lower[10]$_SDFF_PP0_/SI``
     - ``u_counters.gen_bank[6].gen_kind[3].lower[6]$_SDFF_PP0_/QN``
     - +11.3
     - scan input SI
   * - ``u_reporter.gen_source[6].u_buffer.gen_slot[1].data[125]$_DFF_P_/D``
     - ``u_bank_6.u_record.record_kind[1]$_DFF_P_/QN``
     - +11.4
     - flop D from a register

Mode shift, from ``build/signoff/bi_flow_checker_compact/timing/shift/FF/sta.tsv``:

.. list-table::
   :header-rows: 1

   * - end
     - start
     - slack (ps)
     - class
   * - ``u_reporter.gen_source[6].u_buffer.gen_slot[1].data[32]$_DFF_P_/SI``
     - ``u_reporter.gen_source[7].u_buffer.gen_slot[0].data[125]$_DFF_P_/QN``
     - +9.8
     - scan input SI
   * - ``u_reporter.gen_source[6].u_buffer.gen_slot[1].data[52]$_DFF_P_/SI``
     - ``u_reporter.gen_source[7].u_buffer.gen_slot[0].data[52]$_DFF_P_/QN``
     - +10.3
     - scan input SI
   * - ``u_counters.gen_bank[5].gen_kind[0].lower[1]$_SDFF_PP0_/SI``
     - ``u_counters.bank_increment[6][0][3]$_DFF_P_/QN``
     - +10.5
     - scan input SI
   * - ``u_reporter.gen_source[6].u_buffer.gen_slot[1].data[126]$_DFF_P_/D``
     - ``u_bank_6.u_record.record_kind[2]$_DFF_P_/QN``
     - +10.6
     - flop D from a register
   * - ``u_bank_5.write_entry[10]$_DFF_P_/SI``
     - ``u_bank_5.write_entry[19]$_DFF_P_/QN``
     - +10.6
     - scan input SI
   * - ``u_reporter.gen_source[6].u_buffer.gen_slot[1].data[124]$_DFF_P_/D``
     - ``u_bank_6.u_record.record_kind[0]$_DFF_P_/QN``
     - +10.6
     - flop D from a register
   * - ``u_reporter.gen_source[4].u_buffer.gen_slot[1].data[26]$_DFF_P_/SI``
     - ``u_reporter.gen_source[4].u_buffer.gen_slot[0].data[58]$_DFF_P_/QN``
     - +10.7
     - scan input SI
   * - ``u_snoop_filter.u_merge_buffer.gen_entry[2].base[37]$_DFF_P_/SI``
     - ``u_bank_4.time_now[0]$_DFF_P_/QN``
     - +10.7
     - scan input SI
   * - ``u_bank_6.u_record.record_address[10]$_DFF_P_/SI``
     - ``u_bank_7.u_record.record_address[16]$_DFF_P_/QN``
     - +10.9
     - scan input SI
   * - ``u_bank_5.write_entry[23]$_DFF_P_/SI``
     - ``u_bank_5.write_entry[28]$_DFF_P_/QN``
     - +11.0
     - scan input SI
   * - ``u_bank_1.u_slots.gen_group[6].group_mark[8]$_DFF_P_/SI``
     - ``u_bank_1.u_slots.gen_group[2].group_mark[2]$_DFF_P_/QN``
     - +11.0
     - scan input SI
   * - ``u_ingress.lane_header[276]$_DFF_P_/SI``
     - ``u_counters.gen_bank[7].gen_kind[2].lower[15]$_SDFF_PP0_/QN``
     - +11.0
     - scan input SI
   * - ``u_counters.gen_bank[5].gen_kind[0].upper[0]$_SDFF_PP0_/SI``
     - ``u_counters.gen_bank[1].gen_kind[4].upper[4]$_SDFF_PP0_/QN``
     - +11.1
     - scan input SI
   * - ``u_ring_station.u_control_sender.current[17]$_DFFE_PP_/SI``
     - ``u_ring_station.ring_out_data[5]$_DFF_P_/QN``
     - +11.1
     - scan input SI
   * - ``u_snoop_filter.u_merge_buffer.gen_entry[6].base[26]$_DFF_P_/SI``
     - ``u_snoop_filter.u_merge_buffer.gen_entry[1].base[44]$_DFF_P_/QN``
     - +11.2
     - scan input SI
   * - ``u_bank_4.outcome_rule[1]$_DFF_P_/SI``
     - ``u_bank_4.time_now[3]$_DFF_P_/QN``
     - +11.2
     - scan input SI
   * - ``u_bank_0.outcome_timestamp[13]$_DFF_P_/D``
     - ``u_bank_0.lookup_timestamp[13]$_DFF_P_/QN``
     - +11.3
     - flop D in the bank loop
   * - ``u_bank_1.lookup_select_memory$_DFF_P_/SI``
     - ``u_bank_1.write_entry_valid$_DFF_P_/QN``
     - +11.3
     - scan input SI
   * - ``u_counters.gen_bank[4].gen_kind[0].lower[10]$_SDFF_PP0_/SI``
     - ``u_counters.gen_bank[6].gen_kind[3].lower[6]$_SDFF_PP0_/QN``
     - +11.3
     - scan input SI
   * - ``u_reporter.gen_source[6].u_buffer.gen_slot[1].data[125]$_DFF_P_/D``
     - ``u_bank_6.u_record.record_kind[1]$_DFF_P_/QN``
     - +11.4
     - flop D from a register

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
   * - scan input SI
     - 16
     - 16
     - +9.8
     - +9.8
     - 1 / 1
     - 34 / 34
     - 4,199 / 4,199
     - 13,927 / 13,927
   * - flop D from a register
     - 3
     - 3
     - +10.6
     - +10.6
     - 0 / 0
     - 13 / 13
     - 167 / 167
     - 11,596 / 11,580
   * - flop D in the bank loop
     - 1
     - 1
     - +11.3
     - +11.3
     - 0 / 0
     - 5 / 5
     - 35 / 35
     - 1,280 / 1,280
   * - flop D in a synchronizer
     - 0
     - 0
     - +13.1
     - +13.1
     - 0 / 0
     - 0 / 0
     - 2 / 2
     - 9 / 9
   * - register-file input
     - 0
     - 0
     - +16.0
     - +16.0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 956 / 956
   * - flop D from an input port
     - 0
     - 0
     - +16.1
     - +16.1
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 390 / 406
   * - output port
     - 0
     - 0
     - +39.3
     - +39.3
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 178 / 194
   * - clock-gate enable
     - 0
     - 0
     - +56.1
     - +56.1
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 278 / 278
   * - flop reset or set
     - 0
     - 0
     - 
     - +16.2
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 4
   * - scan enable SE
     - 0
     - 0
     - 
     - +22.0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 13,927
   * - clock-gate scan enable
     - 0
     - 0
     - 
     - +139.2
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 278

Worst setup paths at the slow corner
------------------------------------

Mode func, one path for each end, from ``build/signoff/bi_flow_checker_compact/timing/func/SS/sta.tsv``:

.. list-table::
   :header-rows: 1

   * - end
     - start
     - slack (ps)
     - start class
     - end class
   * - ``u_snoop_filter.gen_table[1].u_pipeline.apply_count[16]$_DFF_P_/D``
     - ``u_snoop_filter.u_table_1.u_ram/rdata_out[32]``
     - +72.5
     - register-file read
     - register, u_snoop_filter
   * - ``u_snoop_filter.gen_table[1].u_pipeline.apply_count[17]$_DFF_P_/D``
     - ``u_snoop_filter.u_table_1.u_ram/rdata_out[32]``
     - +73.4
     - register-file read
     - register, u_snoop_filter
   * - ``u_snoop_filter.gen_table[1].u_pipeline.apply_peak[16]$_DFF_P_/D``
     - ``u_snoop_filter.u_table_1.u_ram/rdata_out[0]``
     - +73.9
     - register-file read
     - register, u_snoop_filter
   * - ``u_snoop_filter.gen_table[1].u_pipeline.apply_count[19]$_DFF_P_/D``
     - ``u_snoop_filter.u_table_1.u_ram/rdata_out[32]``
     - +74.0
     - register-file read
     - register, u_snoop_filter
   * - ``u_snoop_filter.gen_table[1].u_pipeline.apply_count[18]$_DFF_P_/D``
     - ``u_snoop_filter.u_table_1.u_ram/rdata_out[32]``
     - +74.1
     - register-file read
     - register, u_snoop_filter
   * - ``u_snoop_filter.gen_table[1].u_pipeline.apply_count[21]$_DFF_P_/D``
     - ``u_snoop_filter.u_table_1.u_ram/rdata_out[32]``
     - +74.3
     - register-file read
     - register, u_snoop_filter
   * - ``u_snoop_filter.gen_table[1].u_pipeline.apply_peak[15]$_DFF_P_/D``
     - ``u_snoop_filter.u_table_1.u_ram/rdata_out[0]``
     - +74.4
     - register-file read
     - register, u_snoop_filter
   * - ``u_snoop_filter.gen_table[1].u_pipeline.apply_count[20]$_DFF_P_/D``
     - ``u_snoop_filter.u_table_1.u_ram/rdata_out[32]``
     - +74.7
     - register-file read
     - register, u_snoop_filter
   * - ``u_reporter.u_output.u_clock_gate_skid.u_icg/ENA``
     - ``event_ready``
     - +78.2
     - port
     - clock-gate enable, u_reporter
   * - ``u_snoop_filter.gen_table[1].u_pipeline.apply_count[12]$_DFF_P_/D``
     - ``u_snoop_filter.u_table_1.u_ram/rdata_out[0]``
     - +83.1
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
     - +165.9
     - ``u_bank_0.lookup_select_write$_DFF_P_/QN``
     - +320.3 (2 of 160)
     - +145.5
     - +185.2
     - +179.1
   * - 1
     - +172.8
     - ``u_bank_1.lookup_select_update$_DFF_P_/QN``
     - +207.3 (7 of 160)
     - +160.6
     - +186.3
     - +201.5
   * - 2
     - +180.6
     - ``u_bank_2.u_table.u_ram/rdata_out[29]``
     - +180.6 (94 of 160)
     - +169.4
     - +169.4
     - +188.9
   * - 3
     - +175.2
     - ``u_bank_3.lookup_select_update$_DFF_P_/QN``
     - none of 160
     - +151.2
     - +186.1
     - +180.4
   * - 4
     - +176.5
     - ``u_bank_4.lookup_select_write$_DFF_P_/QN``
     - none of 160
     - +160.7
     - +176.6
     - +246.9
   * - 5
     - +179.2
     - ``u_bank_5.lookup_select_memory$_DFF_P_/QN``
     - +346.7 (1 of 160)
     - +159.8
     - +181.8
     - +178.1
   * - 6
     - +187.5
     - ``u_bank_6.lookup_select_memory$_DFF_P_/QN``
     - +210.9 (11 of 160)
     - +176.9
     - +224.1
     - +255.2
   * - 7
     - +181.1
     - ``u_bank_7.lookup_select_write$_DFF_P_/QN``
     - none of 160
     - +163.5
     - +169.6
     - +185.4

Room beside the flow update of bank 4
-------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - flow-update cells (logic in front of the loop registers)
     - 655
   * - box of the middle 90% of them (um)
     - (7.1, 36.9) to (40.4, 47.7)
   * - cells inside that box
     - 532
   * - rows within 15 um of those cells (um2)
     - 1,654.7
   * - cell area there, taps included (um2)
     - 1,260.6
   * - free area there, now fill (um2)
     - 394.1
   * - density there
     - 76.2%
   * - density of the whole block
     - 76.1%
   * - cell area there by unit (um2)
     - u_snoop_filter 536.1, u_bank_4 349.2, u_bank_5 144.4, u_ingress 92.2, u_bank_0 75.6, repair and tree cells 26.7

Windows of 10 um from the core's corner, each with its density, the unit with the most cell area, the routed wire on M2 to M7 over their tracks, and the clock wire. The block's means are 76.1%, 19.2% and 158 um.

.. list-table::
   :header-rows: 1

   * - y (um)
     - x 1
     - x 11
     - x 21
     - x 31
     - x 41
     - x 51
   * - 61
     - 74%, u_bank_4, routing 21%, clock 94 um
     - 73%, u_bank_5, routing 26%, clock 48 um
     - 80%, u_bank_5, routing 28%, clock 109 um
     - 74%, u_bank_5, routing 28%, clock 125 um
     - 71%, u_bank_1, routing 34%, clock 288 um
     - 79%, u_bank_1, routing 29%, clock 255 um
   * - 51
     - 73%, u_bank_4, routing 16%, clock 153 um
     - 75%, u_bank_5, routing 18%, clock 150 um
     - 81%, u_bank_5, routing 18%, clock 110 um
     - 75%, u_bank_0, routing 26%, clock 212 um
     - 68%, u_bank_0, routing 31%, clock 155 um
     - 68%, u_bank_1, routing 30%, clock 178 um
   * - 41
     - 88%, u_bank_4, routing 21%, clock 197 um
     - 77%, u_bank_4, routing 23%, clock 183 um
     - 83%, u_snoop_filter, routing 30%, clock 149 um
     - 82%, u_bank_4, routing 25%, clock 212 um
     - 75%, u_bank_4, routing 25%, clock 179 um
     - 71%, u_snoop_filter, routing 27%, clock 217 um
   * - 31
     - 75%, u_bank_4, routing 10%, clock 45 um
     - 75%, u_snoop_filter, routing 20%, clock 130 um
     - 73%, u_snoop_filter, routing 32%, clock 146 um
     - 73%, u_snoop_filter, routing 21%, clock 148 um
     - 75%, u_snoop_filter, routing 27%, clock 112 um
     - 75%, u_snoop_filter, routing 29%, clock 124 um
   * - 21
     - macro
     - 75%, u_snoop_filter, routing 17%, clock 141 um
     - 75%, u_snoop_filter, routing 26%, clock 172 um
     - 75%, u_snoop_filter, routing 12%, clock 74 um
     - 74%, u_snoop_filter, routing 21%, clock 72 um
     - 72%, u_snoop_filter, routing 33%, clock 108 um
   * - 11
     - macro
     - 74%, u_snoop_filter, routing 17%, clock 129 um
     - 75%, u_snoop_filter, routing 20%, clock 121 um
     - 69%, u_snoop_filter, routing 6%, clock 86 um
     - 75%, u_bank_5, routing 14%, clock 146 um
     - 75%, u_snoop_filter, routing 21%, clock 142 um
   * - 1
     - macro
     - 73%, u_snoop_filter, routing 13%, clock 75 um
     - 75%, u_snoop_filter, routing 22%, clock 54 um
     - 73%, u_snoop_filter, routing 7%, clock 1 um
     - 73%, u_snoop_filter, routing 13%, clock 94 um
     - 76%, u_snoop_filter, routing 21%, clock 232 um

The clock-densest window of the map and its neighbours, (31, 51) to (61, 81) um: density 72.9%, routing 29.7%, clock wire 1763 um (1.2 times the mean), on 19 clock nets' roots (clock gates or ports), whose wire there is u_bank_0 438 um, u_bank_1 399 um, u_bank_5 307 um, core_clk 303 um. Its cells by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - clock gates
     - clock buffers
     - logic and ties
   * - u_bank_1
     - 1,320
     - 279
     - 3
     - 0
     - 1,038
   * - u_bank_4
     - 971
     - 107
     - 2
     - 0
     - 862
   * - u_bank_0
     - 869
     - 193
     - 3
     - 0
     - 673
   * - u_bank_5
     - 797
     - 75
     - 2
     - 0
     - 720
   * - u_ingress
     - 280
     - 16
     - 0
     - 0
     - 264
   * - repair and tree cells
     - 81
     - 0
     - 0
     - 56
     - 25

.. list-table::
   :header-rows: 1

   * - global-route edges over the adjusted capacity
     - count
   * - in the whole block
     - 21
   * - within 15 um of the box above
     - 0
