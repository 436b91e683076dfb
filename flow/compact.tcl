# Compact derivative: the base settings with these changes

# floorplan
# 18.5% less die than the base outline, with a 3:2 core as there and the east macros on their base
# column phase
set core_rows 420
set core_sites 3139
# each register file's column phase in the base outline, in um on the 1.728 um period
set macro_column_phase {u_bank_[04].* 1.080 u_bank_[15].* 0.285 u_bank_[26].* 0.590 u_bank_[37].* 1.522 u_reporter.u_fifo_high.* 1.217 u_snoop_filter.u_table_0.* 1.217 u_reporter.u_fifo_low.* 1.385 u_snoop_filter.u_table_1.* 1.385}
set lane_pin_span 40.0

# placement
set place_density 0.72
set shared_mask_ties 1
set keep_port_buffers 1

# clock tree and repair
set port_hold_margin 12
set shift_port_hold_margin 20

# spare cells, by site
set spare_sites_file flow/compact_spares.tcl
