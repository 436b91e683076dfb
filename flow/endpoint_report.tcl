# Every endpoint of a routed database by class, on extracted wires, under the variant's func constraints

source flow/settings.tcl
set out $::env(BUILD)
source flow/setup.tcl
source flow/checks.tcl

read_db $out/routed.odb
source flow/wires.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_constraints $func_constraints
set_propagated_clock [all_clocks]

set stage $::env(ENDPOINT_STAGE)
source flow/endpoint_classes.tcl
source flow/macro_capture_report.tcl
source flow/branch_report.tcl
