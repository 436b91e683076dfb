# Deep-table derivative: the low-power settings, read before, with these changes

# floorplan
# release 1.0's outline, with its pins in their places and its straps, as a drop-in for that block
set core_rows 465
set core_sites 3491
# Each register file takes a column phase, on the 1.728 um period of the sites and the M2 to M7
# tracks, at which release 1.2's or this floorplan's register files of its orientation routed clean.
# The high tables of banks 1 and 5 came at 1.497 um, where the router left 642 spacing faults between
# their M4 pin wires and the macro's blockage. Tables that abut back to back put their blockages on
# M1 to M3 at no distance, which the router marks, so each such pair stands 0.025 to 0.112 um apart.
set macro_column_phase {u_bank_[04].u_table_low.* 1.0800 u_bank_[04].u_table_high.* 0.5645 u_bank_[15].u_table_low.* 0.3095 u_bank_[15].u_table_high.* 1.3850 u_reporter.u_fifo_high.* 1.2170 u_snoop_filter.u_table_0.* 1.2170 u_reporter.u_fifo_low.* 1.3850 u_snoop_filter.u_table_1.* 1.3850 u_bank_[26].u_table_low.* 1.2170 u_bank_[26].u_table_high.* 0.5645 u_bank_[37].u_table_low.* 0.3095 u_bank_[37].u_table_high.* 1.5220}
set pin_table flow/release_1_0_pins.tcl
# each bank's two flow tables face each other across the bank's channel
set table_pairs 1
set register_file_count 20
# the channel's region goes on this far below the tables, in um
set channel_extension 13.0

# placement
set place_density 0.76
# The scan enable's port buffer drives the first level of its tree, and repair does not touch it.
# Across release 1.0's wider outline a BUFx2 there left 330 ps of slew at the scan-out gates at the
# slow corner after routing, against 320, so the derivative's is a BUFx6f.
set scan_enable_buffer_cell BUFx6f_ASAP7_75t_L

# spare cells, by site
set spare_sites_file flow/deep_spares.tcl

# metal-only ECO
# The rule select after its synchronizer reaches nine sites. With one spare BUFx2 at the driver for
# each side, the west buffer's wire to banks 0 and 4 gave 363 and 356 ps of slew at their site
# buffers at the slow corner, against 320 allowed, so the driver's buffers serve a quadrant each.
set eco_fanout_quadrants 1
# On the base of release 1.6 the patch shares one inverter of the rule select among six banks. As one
# spare INVx1 in bank 2 it drove 34 fF at 447 ps of slew and left bank 6's loop at +0.1 ps, so each
# bank gets a spare inverter of its own, fed from the buffered rule select.
set eco_fanout_site_inverters 1

# The patch also puts two bank loads 46 and 77 um from the AO21x1 of the base that drives them, which
# took that net to 351 ps of slew at the slow corner, against 320 allowed, so spare loads farther than
# 40 um from a base driver hang on a spare buffer.
set eco_far_load_um 40.0
