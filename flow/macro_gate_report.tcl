# Clock gates of the register files at a stage, named by $stage, into $out/reports

# each macro clock pin and the gate that drives it
set gated_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name $macro_clocks {
    set driver [[[$inst findITerm $name] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName]/$name is not driven by a clock gate"
    }
    lappend gated_pins [list [$inst getName]/$name [[$driver getInst] getName]]
  }
}
if {[llength $gated_pins] != 2 * $register_file_count} {
  error "expected [expr {2 * $register_file_count}] gated macro clock pins, found [llength $gated_pins]"
}

# The enable's setup is checked at the slow corner and its hold at the fast one. Arrivals at the
# macro pin are the latest over both corners (the slow one) and the earliest (the fast one).
set report [open $out/reports/${stage}_macro_gates.rpt w]
puts $report [format "%-36s %-44s %-18s %13s %12s %14s %16s %12s" pin gate master setup_slow_ps hold_fast_ps \
  latest_slow_ps earliest_fast_ps slew_slow_ps]
foreach entry [lsort -index 0 $gated_pins] {
  lassign $entry pin_name gate
  set enable [get_pins $gate/ENA]
  set setup [find_timing_paths -to $enable -path_delay max -scenes slow]
  set hold [find_timing_paths -to $enable -path_delay min -scenes fast]
  if {![llength $setup] || ![llength $hold]} {
    error "$gate/ENA has no timed path"
  }
  set pin [get_pins $pin_name]
  if {![llength [get_property $pin clocks]]} {
    error "$pin_name has no clock"
  }
  puts $report [format "%-36s %-44s %-18s %13.1f %12.1f %14.1f %16.1f %12.1f" $pin_name $gate \
    [get_property [get_cells $gate] ref_name] [get_property [lindex $setup 0] slack] \
    [get_property [lindex $hold 0] slack] [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise]]
}
close $report
