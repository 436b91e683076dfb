# Flow settings by stage

# constraints of mode func, which a speed grade names for its own period
set func_constraints constraints/func.sdc

# kit
set platform $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set dont_use_cells {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}
set signal_layers M2-M7
set clock_layers M4-M7

# floorplan
# outline of the RTL freeze: 56% of the scan-inserted area then, at 3:2
set core_rows 465
set core_sites 3491
set core_margin 1.08
set macro_halo 2.0
set macro_column_phase {}
set centre_channel 16.0
set band_height 12.0
set band_density 50
set tap_distance 25
set lane_pin_span 48.0
set event_pin_span 64.0
set clock_pin_span 8.0
set ring_pin_span 28.0
set test_pin_span 28.0
set edge_pin_layer M4
set top_bottom_pin_layer M5
# a table of fixed pin places that replaces the pin placement (empty: pins are placed by side)
set pin_table {}
# one flow table per bank, or two facing each other across the bank's channel
set table_pairs 0
set channel_extension 0.0

# power grid
set rail_width 0.018
set m5_strap {width 0.216 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.544 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
set m8_strap {width 1.6 spacing 1.6 pitch 10.8 offset 4.0}
set m9_strap {width 1.6 spacing 1.6 pitch 10.8 offset 4.0}

# scan
set scan_chains 16
set ring_chain 15
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set unscanned_flops {*reset_sync*}
set sync_first_stage {*sync*stage_1*}
set scan_out_gate AND2x2_ASAP7_75t_L

# spare cells by site, none in the base (a derivative's settings name a file of them)
set spare_sites_file {}

# placement
set place_density 0.62
set shared_mask_ties 0
set scan_enable_buffer 1
set scan_enable_buffer_cell BUFx2_ASAP7_75t_L
set keep_port_buffers 0
set port_buffer BUFx2_ASAP7_75t_L

# clock tree
set macro_clocks {rclk wclk}
# register files in the block, each with the two clock pins above
set register_file_count 12
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew_bound 25
set clock_cluster_size 24
set setup_margin 10
set hold_margin 6
set hold_buffer_percent 25
set scan_hold_margin 12
set port_hold_margin 0
set shift_port_hold_margin 0
set macro_clock_levels {u_bank_* 4 u_reporter* 3 u_snoop_filter* 2}
# the register files' clocks come straight from the tree, or through their own gates (low-power revision)
set macro_clock_gates 0
# A gate drives one macro clock pin of 25 fF. The ICGx1 of the netlist would give that pin about 200 ps
# of slew at the typical corner, and an ICGx5 gives 46 ps and about the delay of the buffer it replaces.
set macro_clock_gate_cell ICGx5_ASAP7_75t_L
# extra setup margin that repair keeps on the loop's ends, in ps (0: the loop gets the common margin)
set loop_setup_margin 0
# hold delay on the flop branch of ends whose setup comes from a register file, not at their pins
set branch_hold 0
set branch_hold_setup 100
set branch_hold_rounds 4
set branch_hold_buffer BUFx2_ASAP7_75t_L

# reports of every endpoint by class and of the macros' capturing flops at each stage
set speed_reports 0

# routing
set route_adjustments {M2-M7 0.25}
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# metal-only ECO
# a changed net keeps the wire that still joins its kept pins, and only its new connections are routed
set eco_keep_wires 0
# a spare-driven net with loads at many sites gets one spare buffer at the driver for each side,
# west and east, or for each quadrant
set eco_fanout_quadrants 0
# gate forms built from spares of other functions where a gate's own spares have run out (none here)
set spare_fallbacks {}
