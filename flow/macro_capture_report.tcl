# Clock arrival at each register file's read clock against the flops that capture its data, at the
# slow corner, into $out/reports/${stage}_macro_capture.rpt

set capture_report [open $out/reports/${stage}_macro_capture.rpt w]
puts $capture_report [format "%-28s %10s %6s %10s %10s %10s %12s  %s" macro rclk_ps flops earliest_ps mean_ps latest_ps \
  worst_setup_ps "worst end"]
foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]] {
  set clock_pin [get_pins $inst/rclk]
  set paths [find_timing_paths -from [get_cells $inst] -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1]
  if {![llength $paths]} { error "$inst has no timed read path" }
  set arrivals {}
  set worst ""
  foreach path $paths {
    set end [get_property $path endpoint]
    set flop [get_cells -of_objects $end]
    if {[get_property $flop is_macro]} continue
    set flop_clock [get_pins -of_objects $flop -filter "is_clock == 1"]
    if {[llength $flop_clock] != 1} continue
    lappend arrivals [get_property $flop_clock arrival_max_rise]
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end [get_full_name $end]
    }
  }
  if {![llength $arrivals]} { error "$inst: no flop captures its read data" }
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  puts $capture_report [format "%-28s %10.1f %6d %10.1f %10.1f %10.1f %12.1f  %s" $inst \
    [get_property $clock_pin arrival_max_rise] [llength $arrivals] [lindex $sorted 0] $mean [lindex $sorted end] \
    $worst $worst_end]
}
close $capture_report
