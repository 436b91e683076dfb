# Hold delay on the branch that needs it, ahead of the hold repair
#
# An end whose setup path starts at a register file and whose hold path starts at a flop (the
# snoop-filter counters) would get its hold buffers at its own pin, on the macro's path too. We
# put them on the flop's branch instead: before the input pin where the hold path joins the cone of
# the setup path. The hold repair then finds these ends met.

proc path_pins {path} {
  lmap point [get_property $path points] { get_full_name [get_property $point pin] }
}

set branch_ends {}
set macros [get_cells [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]]
foreach path [find_timing_paths -from $macros -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1] {
  if {[get_property $path slack] < $branch_hold_setup} {
    lappend branch_ends [get_property $path endpoint]
  }
}

set branch_buffers 0
set branch_pins {}
foreach end $branch_ends {
  for {set round 0} {$round < $branch_hold_rounds} {incr round} {
    set hold [lindex [find_timing_paths -to $end -path_delay min -scenes fast] 0]
    if {[get_property $hold slack] >= $hold_margin} break
    set setup [lindex [find_timing_paths -to $end -path_delay max -scenes slow] 0]
    if {[get_property [get_cells -of_objects [get_property $setup startpoint]] is_macro] != 1} break
    set shared [dict create]
    foreach pin [path_pins $setup] { dict set shared $pin 1 }
    set branch ""
    foreach pin [lreverse [path_pins $hold]] {
      if {[dict exists $shared $pin]} continue
      if {[get_property [get_pins $pin] direction] eq "input"} { set branch $pin }
      break
    }
    if {$branch eq ""} break
    insert_buffer -buffer_cell $branch_hold_buffer -load_pins [get_pins $branch] -buffer_name branch_hold \
      -net_name branch_hold
    incr branch_buffers
    dict set branch_pins $branch 1
    estimate_parasitics $branch_estimate
  }
}
puts "branch hold: [llength $branch_ends] ends with setup from a register file under $branch_hold_setup ps,\
  $branch_buffers buffers on [dict size $branch_pins] branch pins"
