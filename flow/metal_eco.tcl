# Metal-only ECO on the compact base's routed database: the gate-level patch is mapped onto spare
# cells already placed there, and only wires and vias change. No cell is added, moved or resized,
# fill stays where it is, and cells that the patch takes out of use stay in place with their inputs
# tied. The nets whose pins change are routed again.

source flow/settings.tcl
set out $::env(BUILD)
set base $::env(ECO_BASE)
source flow/setup.tcl
source flow/checks.tcl
source $spare_sites_file

read_db $base/routed.odb
source flow/wires.tcl
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# cells of the start, with master, place and orientation, for the check at the end
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# The patch is read first and applied once its cells have spares.
set new_cells [dict create]
set connections {}
set removals {}
proc eco_add_cell {name master_name} {
  global new_cells
  dict set new_cells $name $master_name
}
proc eco_connect {cell pin source_cell source_pin} {
  global connections
  lappend connections [list $cell $pin $source_cell $source_pin]
}
proc eco_remove_cell {name} {
  global removals
  lappend removals $name
}
source $out/gate_patch.tcl
puts "metal ECO: patch of [dict size $new_cells] cells, [llength $connections] connections, [llength $removals] removals"

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# free spares by master, and each cluster's tie net
set free [dict create]
set ties {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spares.* $name]} continue
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    lappend ties [list $inst [[$inst findITerm L] getNet]]
    continue
  }
  dict lappend free $master $inst
}

proc nearest_tie {x y} {
  global ties
  set best ""
  set best_distance inf
  foreach entry $ties {
    lassign [centre [lindex $entry 0]] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$distance < $best_distance} {
      set best [lindex $entry 1]
      set best_distance $distance
    }
  }
  return $best
}

# What each new cell stands for: a spare of its master, a tie net for a tie-low, an inverter on
# its own tie for a tie-high. Flops take spare flops of their clock, a synchronizer a spare pair.
set clock_of [dict create]
foreach entry $connections {
  lassign $entry cell pin source_cell source_pin
  if {$pin eq "CLK" && [dict exists $new_cells $cell]} {
    set net [[[$block findInst $source_cell] findITerm $source_pin] getNet]
    # the clock of a leaf: the port at the root of its tree
    while {![llength [$net getBTerms]]} {
      set driver [[$net getFirstOutput] getInst]
      set input [$driver findITerm A]
      if {$input eq "NULL"} { set input [$driver findITerm CLK] }
      set net [$input getNet]
    }
    dict set clock_of $cell [[lindex [$net getBTerms] 0] getName]
  }
}

# Place of a new cell: the middle of the placed cells it connects to, spares already chosen included.
set spare_of [dict create]
proc wanted_place {cell} {
  global connections new_cells spare_of block
  set xs {}
  set ys {}
  foreach entry $connections {
    lassign $entry to pin from from_pin
    if {$to eq $cell} {
      set other $from
    } elseif {$from eq $cell} {
      set other $to
    } else {
      continue
    }
    if {$other eq "port:" || $pin eq "CLK"} continue
    if {[dict exists $new_cells $other]} {
      if {![dict exists $spare_of $other]} continue
      set inst [dict get $spare_of $other]
    } else {
      set inst [$block findInst $other]
    }
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { return {} }
  list [median $xs] [median $ys]
}

# The median, so that one far connection (the rule select from the die's centre) does not pull a
# bank's gate away from the bank.
proc median {values} {
  set values [lsort -integer $values]
  set middle [expr {[llength $values] / 2}]
  if {[llength $values] % 2} { return [lindex $values $middle] }
  expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2}
}

# new cells by kind
set tie_low [dict create]
set gates {}
set flops {}
dict for {cell master} $new_cells {
  if {[string match TIELO* $master]} {
    dict set tie_low $cell 1
  } elseif {[[$db findMaster $master] findMTerm CLK] ne "NULL"} {
    lappend flops $cell
  } else {
    lappend gates $cell
  }
}
# Flops first: a synchronizer takes a spare pair, first stage ahead, the pair nearest the die's centre
# when its loads are new gates; other flops the nearest spare flop of their clock.
set spare_flops [dict create]
set spare_pairs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spares.* $name] || [$inst findITerm CLK] eq "NULL"} continue
  set net [[$inst findITerm CLK] getNet]
  while {![llength [$net getBTerms]]} { set net [[[$net getFirstOutput] getInst] findITerm A]; set net [$net getNet] }
  set clock [[lindex [$net getBTerms] 0] getName]
  if {[string match $sync_first_stage $name]} {
    lappend spare_pairs [list $clock $inst [$block findInst [string map {stage_1 stage_2} $name]]]
  } elseif {![string match {*sync*stage_2*} $name]} {
    dict lappend spare_flops $clock $inst
  }
}
foreach cell [lsort $flops] {
  if {[dict exists $spare_of $cell]} continue
  if {![dict exists $clock_of $cell]} { error "new flop $cell has no clock in the patch" }
  set clock [dict get $clock_of $cell]
  set place [wanted_place $cell]
  if {[string match $sync_first_stage $cell]} {
    set second [string map {stage_1 stage_2} $cell]
    set place [wanted_place $second]
    if {![llength $place]} {
      set die [$block getDieArea]
      set place [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
    }
    set best ""
    set best_distance inf
    foreach pair $spare_pairs {
      lassign $pair pair_clock first_spare second_spare
      if {$pair_clock ne $clock} continue
      lassign [centre $second_spare] x y
      set distance [expr {[llength $place] ? abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]) : 0}]
      if {$distance < $best_distance} {
        set best $pair
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "no spare synchronizer on $clock for $cell" }
    dict set spare_of $cell [lindex $best 1]
    dict set spare_of $second [lindex $best 2]
    set spare_pairs [lsearch -all -inline -not -exact $spare_pairs $best]
    continue
  }
  if {[string match {*sync*stage_2*} $cell]} { error "new flop $cell has no first stage in the patch" }
  set candidates [expr {[dict exists $spare_flops $clock] ? [dict get $spare_flops $clock] : {}}]
  if {![llength $candidates]} { error "no spare flop on $clock for $cell" }
  set best [lindex $candidates 0]
  if {[llength $place]} {
    set best_distance inf
    foreach spare $candidates {
      lassign [centre $spare] x y
      set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      if {$distance < $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
  }
  dict set spare_of $cell $best
  dict set spare_flops $clock [lsearch -all -inline -not -exact $candidates $best]
}


# Gates are matched to spares in rounds: in each round every gate with a known place is matched to
# the nearest free spare of its master, the loop's gates first (those nearest a bank's spares), then
# closest pairs first.
set waiting $gates
while {[llength $waiting]} {
  set pairs {}
  set later {}
  foreach cell $waiting {
    set place [wanted_place $cell]
    if {![llength $place]} {
      lappend later $cell
      continue
    }
    lassign $place x y
    set master [dict get $new_cells $cell]
    if {[string match TIEHI* $master]} { set master INVx1_ASAP7_75t_L }
    set rank 1
    set nearest inf
    foreach entry $ties {
      lassign [centre [lindex $entry 0]] tie_x tie_y
      set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set rank [expr {[string match spares.bank_* [[lindex $entry 0] getName]] ? 0 : 1}]
      }
    }
    # A spare of a wider function serves when its extra inputs, left on the tie, drop out of it. It
    # is taken only where it lies 5 um nearer than a spare of the gate's own master.
    set options [list $master 0]
    if {[dict exists $spare_substitutes $master]} { lappend options [dict get $spare_substitutes $master] 5000 }
    set found 0
    foreach {option penalty} $options {
      if {![dict exists $free $option]} continue
      foreach spare [dict get $free $option] {
        lassign [centre $spare] spare_x spare_y
        lappend pairs [list $rank [expr {abs($spare_x - $x) + abs($spare_y - $y) + $penalty}] $cell $spare]
        incr found
      }
    }
    if {!$found} { error "no spare $master for $cell" }
  }
  if {![llength $pairs]} { error "new cells connect to nothing placed: $later" }
  set taken [dict create]
  set matched [dict create]
  foreach pair [lsort -integer -index 0 [lsort -integer -index 1 $pairs]] {
    lassign $pair rank distance cell spare
    if {[dict exists $matched $cell] || [dict exists $taken $spare]} continue
    dict set matched $cell $spare
    dict set taken $spare 1
    dict set spare_of $cell $spare
  }
  dict for {master spares} $free {
    dict set free $master [lmap spare $spares { expr {[dict exists $taken $spare] ? [continue] : $spare} }]
  }
  foreach cell $waiting {
    if {![dict exists $matched $cell] && [lsearch -exact $later $cell] < 0} { lappend later $cell }
  }
  if {[llength $later] == [llength $waiting]} { error "no spares left for: $later" }
  set waiting $later
}

# the map, kept for the record and the proofs
set map_file [open $out/spare_map.txt w]
dict for {cell spare} $spare_of {
  lassign [centre $spare] x y
  set place [wanted_place $cell]
  set distance [expr {[llength $place] ? (abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double($dbu) : 0}]
  puts $map_file [format "%s %s %s %.1f" $cell [dict get $new_cells $cell] [$spare getName] $distance]
}
close $map_file

# Apply the patch. A net is named by its driver, since the routed nets are split by buffers.
set touched_nets [dict create]
set released_nets {}
set eco_net_count 0
proc touch {net} {
  global touched_nets
  if {$net ne "NULL"} { dict set touched_nets [$net getName] 1 }
}
proc output_net {inst pin} {
  global block eco_net_count
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco_net_[incr eco_net_count]"]
    $iterm connect $net
  }
  return $net
}
# Tie nets and kept port nets are dont_touch, which only the ECO's own edits may pass.
proc release {iterm} {
  global released_nets
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $kept
    touch $net
    lappend released_nets $net
  }
}
proc join_net {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  touch $net
}
proc source_net {cell pin} {
  global block new_cells spare_of tie_low
  if {$cell eq "port:"} {
    set port [$block findBTerm $pin]
    if {$port eq "NULL"} { error "patch names port $pin, which the design lacks" }
    return [$port getNet]
  }
  if {[dict exists $tie_low $cell]} { return "" }
  if {[dict exists $new_cells $cell]} {
    set spare [dict get $spare_of $cell]
    if {[string match TIEHI* [dict get $new_cells $cell]]} { set pin Y }
    return [output_net $spare $pin]
  }
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} { error "patch names driver $cell, which the routed design lacks" }
  return [output_net $inst $pin]
}

dict for {cell spare} $spare_of {
  $spare setDoNotTouch 0
}
set hold_ends {}
foreach entry $connections {
  lassign $entry cell pin source_cell source_pin
  if {[dict exists $new_cells $cell]} {
    if {$pin eq "CLK"} continue
    set inst [dict get $spare_of $cell]
    if {[string match TIEHI* [dict get $new_cells $cell]]} continue
  } else {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} { error "patch connects $cell, which the routed design lacks" }
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "patch connects pin $pin of [$inst getName], which its cell lacks" }
  set net [source_net $source_cell $source_pin]
  if {$net eq ""} {
    lassign [centre $inst] x y
    set net [nearest_tie $x $y]
  }
  $inst setDoNotTouch 0
  release $iterm
  join_net $iterm $net
  if {$pin in {D SI} && [$inst findITerm CLK] ne "NULL"} { lappend hold_ends [list [$inst getName] $pin] }
}

# Cells out of use stay in place: outputs open, inputs on the nearest spare tie. Those that drove
# only what the patch released follow.
set retired {}
proc retire {inst} {
  global retired
  if {[lsearch -exact $retired [$inst getName]] >= 0} return
  lassign [centre $inst] x y
  set tie [nearest_tie $x $y]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      release $iterm
    } elseif {[$iterm isInputSignal]} {
      release $iterm
      join_net $iterm $tie
    }
  }
  lappend retired [$inst getName]
}
foreach name $removals {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "patch removes $name, which the routed design lacks" }
  retire $inst
}
while {[llength $released_nets]} {
  set net [lindex $released_nets end]
  set released_nets [lrange $released_nets 0 end-1]
  if {[$net getSigType] in {POWER GROUND CLOCK} || [string match spares.*.tie_* [$net getName]]} continue
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  if {$driver ne "NULL"} {
    set master [$driver getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [string match spares.* [$driver getName]]} continue
    retire $driver
  }
}
puts "metal ECO: [dict size $spare_of] spares in use, [llength $retired] cells out of use"

# A net driven by a spare that reaches three sites or more (the rule select to the banks) is
# buffered with spare BUFx2: one at each site for its loads, and those fed from two more at the
# driver's site, one for each side of it. A scan link stays on the driver.
proc site_of {x y} {
  global ties
  set best ""
  set best_distance inf
  foreach entry $ties {
    lassign [centre [lindex $entry 0]] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$distance < $best_distance} {
      set best [lindex [split [[lindex $entry 0] getName] .] 1]
      set best_distance $distance
    }
  }
  return $best
}
proc spare_buffer {site x y} {
  global free block
  set best ""
  set best_distance inf
  foreach spare [dict get $free BUFx2_ASAP7_75t_L] {
    if {$site ne "" && [lindex [split [$spare getName] .] 1] ne $site} continue
    lassign [centre $spare] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no spare BUFx2 left[expr {$site eq "" ? "" : " at site $site"}]" }
  dict set free BUFx2_ASAP7_75t_L [lsearch -all -inline -not -exact [dict get $free BUFx2_ASAP7_75t_L] $best]
  $best setDoNotTouch 0
  return $best
}
proc buffer_loads {net loads spare} {
  global block eco_net_count buffered
  set output [odb::dbNet_create $block "eco_net_[incr eco_net_count]"]
  set input [$spare findITerm A]
  release $input
  join_net $input $net
  [$spare findITerm Y] connect $output
  touch $output
  foreach load $loads {
    release $load
    join_net $load $output
  }
  lappend buffered [$spare getName]
  return $output
}
set buffered {}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match spares.* [[$driver getInst] getName]]} continue
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    lassign [centre [$iterm getInst]] x y
    dict lappend groups [site_of $x $y] $iterm
  }
  if {[dict size $groups] < 3} continue
  lassign [centre [$driver getInst]] driver_x driver_y
  set sides [dict create west {} east {}]
  dict for {site loads} $groups {
    set xs {}
    set ys {}
    foreach load $loads {
      lassign [centre [$load getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set spare [spare_buffer $site $x $y]
    buffer_loads $net $loads $spare
    dict lappend sides [expr {$x < $driver_x ? "west" : "east"}] [$spare findITerm A]
  }
  set driver_site [site_of $driver_x $driver_y]
  dict for {side inputs} $sides {
    if {[llength $inputs] < 2} continue
    if {[catch {spare_buffer $driver_site $driver_x $driver_y} spare]} {
      set spare [spare_buffer "" $driver_x $driver_y]
    }
    buffer_loads $net $inputs $spare
  }
  puts "metal ECO: $name to [dict size $groups] sites through spare buffers"
}
set map_file [open $out/spare_map.txt a]
foreach name $buffered {
  puts $map_file "buffer BUFx2_ASAP7_75t_L $name 0.0"
}
close $map_file

# every start cell in its place, with its master
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "ERROR cell $name was added"
    incr faults
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    puts "ERROR cell $name was moved or resized"
    incr faults
  }
}
if {[$block getInsts] ne "" && [llength [$block getInsts]] != [dict size $start_cells]} {
  puts "ERROR [expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells were removed"
  incr faults
}
if {$faults} { error "$faults cells differ from the base" }

# route every net whose pins changed
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
puts "metal ECO: $rerouted nets to route again"
global_route -end_incremental
estimate_parasitics -global_routing
set stage eco_global_route
source flow/timing_reports.tcl
puts "metal ECO: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps on global routes"

detailed_route -output_drc $out/reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
check_router_markers
set opens [check_wiring]
if {$opens} {
  error "$opens faults in the wiring"
}
check_placement -verbose
global_connect
check_supplies
check_constraints

write_db $out/routed.odb
write_def $out/routed.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $out/routed.v

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set stage routed
source flow/timing_reports.tcl
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format end > $out/reports/routed_${corner}.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end >> $out/reports/routed_${corner}.rpt
}
source flow/routed_reports.tcl
