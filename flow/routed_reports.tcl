# Skew and the clock arrival at the port registers of a routed design, into $out/reports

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


# hold at the fast corner on paths from input ports, by end
report_checks -path_delay min -from [all_inputs -no_clocks] -scenes fast -group_path_count 20 -format end \
  > $out/reports/routed_port_hold.rpt
