# Functional ECO on the base revision's routed database: the gate-level patch, its new flops on
# existing clock leaves and scan chains, legalization of the new cells alone, routing of the touched
# nets, hold repair where the patch moved an endpoint, and the final database. Macros, pins, the
# power grid and the clock tree stay as they are.

source flow/settings.tcl
set out $::env(BUILD)
set base $::env(ECO_BASE)
source flow/setup.tcl
source flow/checks.tcl

read_db $base/routed.odb
source flow/wires.tcl
set ::clock_tree_built 1
read_constraints $func_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]

# cells of the start, with their placement status
set start_status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
  }
}

remove_fillers
global_route -start_incremental

# Patch procedures. A net is named by its driver, since the routed nets are split by buffers.
set added_names {}
set touched_nets [dict create]
set released_nets {}
set clock_pins {}
set hold_ends {}
set eco_net_count 0

proc driver_net {cell pin} {
  global block eco_net_count
  if {$cell eq "port:"} {
    set port [$block findBTerm $pin]
    if {$port eq "NULL"} { error "patch names port $pin, which the design lacks" }
    return [$port getNet]
  }
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} { error "patch names driver $cell, which the routed design lacks" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "patch names pin $pin of $cell, which its cell lacks" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco_net_[incr eco_net_count]"]
    $iterm connect $net
  }
  return $net
}

proc eco_add_cell {name master_name} {
  global block db added_names
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "patch names cell $master_name, which the libraries lack" }
  odb::dbInst_create $block $master $name
  lappend added_names $name
}

proc eco_connect {cell pin source_cell source_pin} {
  global block touched_nets released_nets clock_pins
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} { error "patch connects $cell, which the routed design lacks" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "patch connects pin $pin of $cell, which its cell lacks" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched_nets [$old getName] 1
    lappend released_nets $old
  }
  # a new flop's clock joins the nearest existing leaf of its clock once the flop is placed
  set net [driver_net $source_cell $source_pin]
  if {$pin eq "CLK" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend clock_pins [list $cell $pin $net]
    return
  }
  if {$pin in {D SI} && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend ::hold_ends [list $cell $pin]
  }
  $iterm connect $net
  dict set touched_nets [$net getName] 1
}

proc eco_remove_cell {name} {
  global block touched_nets released_nets
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "patch removes $name, which the routed design lacks" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] 1
      lappend released_nets $net
    }
  }
  odb::dbInst_destroy $inst
}

source $out/gate_patch.tcl

# cells that drove only what the patch took away
set swept 0
while {[llength $released_nets]} {
  set net [lindex $released_nets end]
  set released_nets [lrange $released_nets 0 end-1]
  if {[catch {$net getName}]} continue
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  if {$driver ne "NULL"} {
    set master [$driver getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} continue
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} { lappend released_nets $input }
    }
    odb::dbInst_destroy $driver
    incr swept
  }
  dict unset touched_nets [$net getName]
  odb::dbNet_destroy $net
}
puts "ECO: [llength $added_names] cells added, $swept cells swept"

# New cells start at the centre of what they connect to, in passes, so that cells fed only by new
# cells follow their drivers.
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set core [$block getCoreArea]
set placed_new [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach name $added_names {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} continue
        set other_name [$cell getName]
        if {[lsearch -exact $added_names $other_name] >= 0 && ![dict exists $placed_new $other_name]} continue
        lassign [pin_centre $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed_new $name 1
  }
}
foreach name $added_names {
  if {![dict exists $placed_new $name]} { error "new cell $name connects to nothing placed" }
}

# clock source of a flop: the port or clock gate above its leaf, through the tree's buffers
proc clock_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} { return "port:[[lindex [$net getBTerms] 0] getName]" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} { return "[$cell getName]/GCLK" }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "" }
    set net [[$cell findITerm A] getNet]
  }
}

proc nearest {inst candidates} {
  lassign [pin_centre [lindex [$inst getITerms] 0]] x y
  set best ""
  set best_distance inf
  foreach candidate $candidates {
    set box [$candidate getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# existing flops by clock source
set sinks [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_names [$inst getName]] >= 0} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  dict lappend sinks [clock_source [$clock getNet]] $inst
}

# scan twins for the new flops, placed where the patch put them
set new_flops {}
foreach name $added_names {
  if {[[[$block findInst $name] getMaster] findMTerm CLK] ne "NULL"} { lappend new_flops $name }
}
set places [dict create]
foreach name $new_flops {
  set inst [$block findInst $name]
  dict set places $name [list {*}[$inst getLocation]]
}
# The swap puts SE on the scan_en port's net, which a derivative keeps whole, until each new flop
# takes the scan enable of its neighbour on the chain below.
set scan_port_net [[$block findBTerm scan_en] getNet]
set scan_port_kept [$scan_port_net isDoNotTouch]
$scan_port_net setDoNotTouch 0
source flow/scan_swap.tcl
foreach name $new_flops {
  set inst [$block findInst $name]
  $inst setLocation {*}[dict get $places $name]
  $inst setPlacementStatus PLACED
}

# each new flop on the leaf of the nearest flop of its clock
set clock_domain [dict create]
foreach entry $clock_pins {
  lassign $entry name pin net
  set source [clock_source $net]
  if {![dict exists $sinks $source]} { error "no existing flop is clocked from '$source'" }
  set inst [$block findInst $name]
  set leaf [[[nearest $inst [dict get $sinks $source]] findITerm CLK] getNet]
  [$inst findITerm $pin] connect $leaf
  dict set touched_nets [$leaf getName] 1
  dict set clock_domain $name [expr {$source eq "port:ring_clk" ? "ring" : "core"}]
  puts "ECO: $name clocked from leaf [$leaf getName] of $source"
}

# Each new flop enters the chain of the nearest scan flop of its domain, ahead of that flop, on the
# scan enable of that flop. A synchronizer's two stages enter together, first stage ahead.
set ring_flops [dict create]
foreach inst [dict get $sinks port:ring_clk] { dict set ring_flops [$inst getName] 1 }
set scan_sinks [dict create core {} ring {}]
dict for {source insts} $sinks {
  foreach inst $insts {
    if {[$inst findITerm SI] eq "NULL" || [string match $sync_first_stage [$inst getName]]} continue
    if {[string match {*sync*stage_2*} [$inst getName]]} continue
    set domain [expr {[dict exists $ring_flops [$inst getName]] ? "ring" : "core"}]
    dict lappend scan_sinks $domain $inst
  }
}
set entered [dict create]
foreach name $new_flops {
  if {[dict exists $entered $name]} continue
  set group [list $name]
  if {[string match $sync_first_stage $name]} {
    set second [string map {stage_1 stage_2} $name]
    if {[lsearch -exact $new_flops $second] < 0} { error "new synchronizer stage $name has no new second stage" }
    lappend group $second
  } elseif {[string match {*sync*stage_2*} $name]} {
    continue
  }
  set first [$block findInst [lindex $group 0]]
  set next [nearest $first [dict get $scan_sinks [dict get $clock_domain $name]]]
  set next_in [$next findITerm SI]
  set feed [$next_in getNet]
  $next_in disconnect
  foreach member $group {
    set inst [$block findInst $member]
    [$inst findITerm SI] connect $feed
    lappend hold_ends [list $member SI] [list $member D]
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    dict set touched_nets [$feed getName] 1
    set feed [driver_net $member QN]
    dict set entered $member 1
  }
  $next_in connect $feed
  lappend hold_ends [list [$next getName] SI]
  dict set touched_nets [$feed getName] 1
  puts "ECO: $group enter the scan chain ahead of [$next getName]"
}
$scan_port_net setDoNotTouch $scan_port_kept
foreach name $new_flops {
  if {![dict exists $entered $name]} { error "new flop $name is on no scan chain" }
}

# legalize the new cells alone
set kept_cells {}
dict for {name status} $start_status {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  lappend kept_cells [list $inst $status]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach entry $kept_cells {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# reroute every net whose pins changed
foreach name $added_names {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched_nets [$net getName] 1 }
  }
}
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
puts "ECO: $rerouted nets to route again"
global_route -end_incremental
estimate_parasitics -global_routing
set stage eco_global_route
source flow/timing_reports.tcl

# Repair acts only where the patch left a miss, since the base met every limit and both checks with
# margin: the new nets that break the slew, load or length limits (the rule select that crosses the
# block to the eight banks), then setup and hold where they still miss. Setup repair only sizes and
# buffers, and moves no cell. Afterwards only new and resized cells are legalized.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design
estimate_parasitics -global_routing
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_pin_swap -skip_gate_cloning -skip_remap \
    -skip_vt_swap -skip_buffer_removal -skip_last_gasp
}

# Hold is repaired at the ends that the patch gave new fan-in, to the margin that the base keeps for
# scan inputs. Every other end is taken out of hold timing for this one repair and put back at once.
set eco_pins {}
foreach end [lsort -unique $hold_ends] {
  lassign $end name pin
  set found [get_pins -quiet "[string map {\[ \\[ \] \\]} $name]/$pin"]
  if {[llength $found] != 1} { error "hold end $name/$pin not found" }
  lappend eco_pins [get_full_name $found]
}
set other_ends [all_outputs]
foreach pin [all_registers -data_pins] {
  if {[lsearch -exact $eco_pins [get_full_name $pin]] < 0} { lappend other_ends $pin }
}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  lappend other_ends {*}[get_pins -of_objects $gate -filter "direction == input && name != CLK"]
}
set_false_path -hold -to $other_ends
repair_timing -hold -hold_margin $scan_hold_margin -hold_missed_only -max_buffer_percent 1
unset_path_exceptions -hold -to $other_ends
puts "ECO: hold repaired at [llength $eco_pins] ends that the patch touched"
set kept_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    lappend kept_cells [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $kept_cells {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
set stage eco_repaired
source flow/timing_reports.tcl
puts "ECO: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps after repair on global routes"

detailed_route -output_drc $out/reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
check_router_markers
set opens [check_wiring]
if {$opens} {
  error "$opens faults in the wiring"
}

filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies
check_constraints

write_db $out/routed.odb
write_def $out/routed.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $out/routed.v

# routed timing on extracted wires; the loop's slack at the slow corner is the figure the change is
# judged by
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set stage routed
source flow/timing_reports.tcl
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format end > $out/reports/routed_${corner}.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end >> $out/reports/routed_${corner}.rpt
}
source flow/routed_reports.tcl
