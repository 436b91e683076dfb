# Deep-table derivative: the low-power settings, read before, with these changes

# floorplan
# release 1.0's outline, with its pins in their places and its straps, as a drop-in for that block
set core_rows 465
set core_sites 3491
set macro_column_phase {}
set pin_table flow/release_1_0_pins.tcl
# each bank's two flow tables face each other across the bank's channel
set table_pairs 1
set register_file_count 20

# placement
set place_density 0.76
