# Hand-off SDC of one mode, written from the routed database

source flow/settings.tcl
source flow/setup.tcl
source flow/checks.tcl

set source $::env(HANDOFF_SOURCE)
set views $::env(HANDOFF_VIEWS)
set mode $::env(HANDOFF_MODE)

read_db $source/routed.odb
source flow/wires.tcl
set top [[ord::get_db_block] getName]

# The port budgets are taken against the mean clock arrival, so the tree is timed on extracted wires
# before the constraints are read.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_constraints $func_constraints
} else {
  read_constraints constraints/$mode.sdc
}
set_propagated_clock [all_clocks]

write_sdc -digits 6 $views/${top}_$mode.sdc
