# Routing: global route, repair on its wires, detailed route, fill and the final database

source flow/settings.tcl
set out $::env(BUILD)
source flow/setup.tcl
source flow/checks.tcl

read_db $out/cts.odb
source flow/wires.tcl
set ::clock_tree_built 1
read_constraints $func_constraints
set_propagated_clock [all_clocks]

# global route, judged before any detailed routing
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $out/reports/congestion.rpt -critical_nets_percentage 10 -verbose
estimate_parasitics -global_routing
set stage global_route
source flow/timing_reports.tcl
if {$macro_clock_gates} { source flow/macro_gate_report.tcl }

# repair on the global routes, rerouting only what it touched
global_route -start_incremental
repair_design
if {$loop_setup_margin > 0} { set_loop_margin $loop_setup_margin }
repair_timing -setup -setup_margin $setup_margin
if {$branch_hold} {
  set branch_estimate -global_routing
  source flow/branch_hold.tcl
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
if {$loop_setup_margin > 0} { set_loop_margin 0 }

# Scan inputs get a wider hold margin than the other ends, because their links end most of the
# worst hold paths at the fast corner and have setup to spare. The other ends are taken out of hold
# timing for this one repair only, and put back before anything is reported.
set other_ends [all_outputs]
foreach pin [all_registers -data_pins] {
  if {[get_property $pin name] ne "SI"} { lappend other_ends $pin }
}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  lappend other_ends {*}[get_pins -of_objects $gate -filter "direction == input && name != CLK"]
}
set_false_path -hold -to $other_ends
repair_timing -hold -hold_margin $scan_hold_margin -max_buffer_percent $hold_buffer_percent
unset_path_exceptions -hold -to $other_ends

# Input ports, where a derivative asks for it, get the same wider margin on their paths alone, since
# the chip's own timing can take a few ps from them. Paths from registers are left out of this one
# repair and put back at once.
if {$port_hold_margin > 0} {
  set registers [all_registers]
  set_false_path -hold -from $registers
  repair_timing -hold -hold_margin $port_hold_margin -max_buffer_percent $hold_buffer_percent
  unset_path_exceptions -hold -from $registers
}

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
# A net whose wire the router left with a ring or an open is routed again alone, once, and the
# wiring and the markers are checked again. The deep-table derivative's first clean route left a
# ring on M2.
if {$opens} {
  utl::teeStringBegin
  check_wiring -verbose
  set text [utl::teeStringEnd]
  set faulty [lsort -unique [lmap {line name} [regexp -all -inline -line {^\S+ (\S+) M\d+ \(} $text] { set name }]]
  if {![llength $faulty]} { error "$opens faults in the wiring, none of them read" }
  global_route -start_incremental
  foreach name $faulty {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "no net $name for its faulty wire" }
    odb::dbWire_destroy [$net getWire]
  }
  puts "faults in the wiring after detailed routing: $opens, nets routed again: $faulty"
  global_route -end_incremental
  detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
  check_router_markers
  set opens [check_wiring]
}
if {$opens} {
  error "$opens faults in the wiring"
}

# input ports again on extracted wires
# Extraction takes up to 8 ps of hold from the port paths that the repair above left at its margin
# on global-route estimates, so where a derivative asks for the port margin it is repaired once more
# on the routed wires. Only the new buffers are placed, and only their nets are routed again.
if {$port_hold_margin > 0} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set block [ord::get_db_block]
  set start_cells [dict create]
  foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
  }
  global_route -start_incremental
  set registers [all_registers]
  set_false_path -hold -from $registers
  repair_timing -hold -hold_margin $port_hold_margin -max_buffer_percent $hold_buffer_percent
  unset_path_exceptions -hold -from $registers
  set added {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    } else {
      lappend added $inst
    }
  }
  detailed_placement
  dict for {name status} $start_cells {
    [$block findInst $name] setPlacementStatus $status
  }
  set touched [dict create]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched $net 1 }
    }
  }
  foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "input ports on extracted wires: [llength $added] buffers, [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $out/reports/port_route_drc.rpt -droute_end_iter 64 -verbose 1
  check_router_markers
  set opens [check_wiring]
  if {$opens} {
    error "$opens faults in the wiring after the port repair"
  }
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
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set stage routed
source flow/timing_reports.tcl
if {$macro_clock_gates} { source flow/macro_gate_report.tcl }
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format end > $out/reports/routed_${corner}.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end >> $out/reports/routed_${corner}.rpt
}
source flow/routed_reports.tcl
