# Hold repair in shift, behind the tree built in func

source flow/settings.tcl
set out $::env(BUILD)
source flow/setup.tcl
source flow/checks.tcl

read_db $out/cts_func.odb
source flow/wires.tcl
set ::clock_tree_built 1
read_constraints constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Shift holds only test_mode, so scan_en and the chains are timed here at both corners.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Paths from input ports get their own margin where a derivative asks for it, as in func. Nothing
# repairs shift after routing, so the margin here adds what extraction took from these paths in a
# trial (the removal check of core_rst_n fell from 12 to 5 ps).
if {$port_hold_margin > 0} {
  set registers [all_registers]
  set_false_path -hold -from $registers
  repair_timing -hold -hold_margin $shift_port_hold_margin -max_buffer_percent $hold_buffer_percent
  unset_path_exceptions -hold -from $registers
}
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constraints

estimate_parasitics -placement
set stage shift
source flow/timing_reports.tcl

write_db $out/cts.odb
write_def $out/cts.def
