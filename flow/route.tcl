# Routing: global route, repair on its wires, detailed route, fill and the final database

source flow/settings.tcl
set out $::env(BUILD)
source flow/setup.tcl
source flow/checks.tcl

read_db $out/cts.odb
source flow/wires.tcl
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# global route, judged before any detailed routing
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $out/reports/congestion.rpt -critical_nets_percentage 10 -verbose
estimate_parasitics -global_routing
set stage global_route
source flow/timing_reports.tcl

# repair on the global routes, rerouting only what it touched
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set stage repaired
source flow/timing_reports.tcl

# The kit's technology LEF has no antenna rules, so this count stays 0 and no diode is placed.
set antenna_count [check_antennas -report_file $out/reports/antenna.rpt]
puts "antenna violations on the global routes: $antenna_count"

detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_router_markers
set opens [check_wiring]
if {$opens} {
  error "$opens faults in the wiring"
}

# Fill every row with spacers alone. Decap cells placed behind the router break spacing to its wires.
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies
check_constraints

# The database and DEF are written before any extraction, which drops the router's patches.
write_db $out/routed.odb
write_def $out/routed.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $out/routed.v

# routed timing on extracted wires, one corner at a time
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set stage routed
source flow/timing_reports.tcl
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format end > $out/reports/routed_${corner}.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end >> $out/reports/routed_${corner}.rpt
}
report_clock_skew -setup > $out/reports/routed_skew.rpt
report_clock_skew -hold >> $out/reports/routed_skew.rpt

# clock arrival at the registers on port paths, latest at the slow corner and earliest at the fast
set port_registers [dict create]
set inputs [get_ports {host* device* event_ready ring_in_* ring_station_id*}]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
set outputs [get_ports {event_valid event_data* ring_out_*}]
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 100] {
  set start [get_property $path startpoint]
  if {[get_property $start is_register_clock]} {
    dict set port_registers [get_full_name [get_cells -of_objects $start]] 1
  }
}
set report [open $out/reports/port_registers.rpt w]
puts $report "# register clock latest_slow_ps earliest_fast_ps"
# Clock gates and macros are no sinks of the tree, so they are left out as sign-off leaves them.
foreach name [lsort [dict keys $port_registers]] {
  if {[string match {ICG*} [get_property [get_cells $name] ref_name]] || [get_property [get_cells $name] is_macro]} continue
  set pin [get_pins -of_objects [get_cells $name] -filter "is_clock == 1"]
  if {[llength $pin] != 1} continue
  puts $report [format "%s %s %.2f %.2f" $name [get_name [lindex [get_property $pin clocks] 0]] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $report

