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
