# Every endpoint by path class, setup at the slow corner and hold at the fast, into
# $out/reports/${stage}_classes.rpt

# Classes in order, the first that matches an end and its start wins. Names are glob patterns on
# the end's pin and the start's pin or port.
set endpoint_classes {
  loop                      {u_bank_*.update_entry*/* u_bank_*.outcome_*/*} *
  {macro gate enables}      {*.u_gate_read.u_icg/ENA *.u_gate_write.u_icg/ENA} *
  {clock gate enables}      {*/ENA} *
  {output ports}            {event_* ring_out_* scan_out*} *
  {macro inputs}            {*.u_ram/*} *
  {input ports}             * {host* device* event_ready ring_in_* ring_station_id* scan_in* core_rst_n ring_rst_n}
  {snoop-filter macro reads} * {u_snoop_filter.u_table_*.u_ram/*}
  {bank macro reads}        * {u_bank_*.u_table*.u_ram/*}
  {reporter FIFO reads}     * {u_reporter.u_fifo_*.u_ram/*}
  {snoop-filter counters}   {u_snoop_filter.*} *
  {crossbar and queues}     {u_ingress.* u_bank_*.u_queue.*} *
  reporter                  {u_reporter.*} *
  other                     * *
}

proc endpoint_class {end start} {
  foreach {name ends starts} $::endpoint_classes {
    set hit 0
    foreach pattern $ends {
      if {[string match $pattern $end]} { set hit 1; break }
    }
    if {!$hit} continue
    foreach pattern $starts {
      if {[string match $pattern $start]} { return $name }
    }
  }
  error "endpoint $end from $start matches no class"
}

set class_report [open $out/reports/${stage}_classes.rpt w]
puts $class_report [format "# every endpoint by class, core_clk period %.1f ps; slack in ps" \
  [get_property [get_clocks core_clk] period]]
foreach {check corner delay} {setup slow max hold fast min} {
  set found [dict create]
  set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  if {[llength $ends] < 10000} {
    error "only [llength $ends] timed endpoints for $check"
  }
  foreach path $ends {
    set path_end [get_full_name [get_property $path endpoint]]
    set path_start [get_full_name [get_property $path startpoint]]
    set slack [expr {[get_property $path slack]}]
    set name [endpoint_class $path_end $path_start]
    if {![dict exists $found $name]} {
      dict set found $name [dict create count 0 negative 0 near 0 worst $slack end $path_end start $path_start]
    }
    dict with found $name {
      incr count
      if {$slack < 0} { incr negative }
      if {$slack < 75} { incr near }
      if {$slack < $worst} {
        set worst $slack
        set end $path_end
        set start $path_start
      }
    }
  }
  puts $class_report ""
  puts $class_report [format "%-26s %7s %7s %7s %8s  %s" "$check, $corner" ends "< 0" "< 75" worst "end <- start"]
  foreach {name ends starts} $endpoint_classes {
    if {![dict exists $found $name]} continue
    dict with found $name {
      puts $class_report [format "%-26s %7d %7d %7d %8.1f  %s <- %s" $name $count $negative $near $worst $end $start]
    }
  }
}
close $class_report
