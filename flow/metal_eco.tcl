# Metal-only ECO on the compact base's routed database: the gate-level patch is mapped onto spare
# cells already placed there, and only wires and vias change. No cell is added, moved or resized,
# fill stays where it is, and cells that the patch takes out of use stay in place with their inputs
# tied. The nets whose pins change are routed again.

source flow/settings.tcl
set out $::env(BUILD)
set base $::env(ECO_BASE)
source flow/setup.tcl
source flow/checks.tcl
source flow/metal_eco_fallbacks.tcl
source $spare_sites_file

read_db $base/routed.odb
source flow/wires.tcl
set ::clock_tree_built 1
read_constraints $func_constraints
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


# fallback forms from the settings, checked against the masters' pins; a later spare takes the
# first spare's output as "series" and the second's as "series2"
set series_names {series series2}
set fallback_forms [dict create]
foreach {master form} $spare_fallbacks {
  set gate_master [$db findMaster $master]
  if {$gate_master eq "NULL"} { error "spare fallback for $master, which the library lacks" }
  set gate_inputs [lmap mterm [$gate_master getMTerms] { expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]} }]
  if {[llength $form] ni {2 4 6}} { error "spare fallback for $master is not one spare, two or three: $form" }
  set served {}
  set stage 0
  set uses [dict create]
  foreach {stage_master pins} $form {
    set spare_master [$db findMaster $stage_master]
    if {$spare_master eq "NULL" || [$spare_master findMTerm Y] eq "NULL"} { error "spare fallback for $master names $stage_master, which has no output Y" }
    foreach {spare_pin gate_pin} $pins {
      set mterm [$spare_master findMTerm $spare_pin]
      if {$mterm eq "NULL" || [$mterm getIoType] ne "INPUT"} { error "spare fallback for $master: $stage_master has no input $spare_pin" }
      if {$gate_pin in $series_names} {
        set source [lsearch -exact $series_names $gate_pin]
        if {$source >= $stage} { error "spare fallback for $master: spare [expr {$stage + 1}] takes $gate_pin, which no earlier spare drives" }
        dict incr uses $source
      } elseif {$gate_pin ni $gate_inputs} {
        error "spare fallback for $master: $gate_pin is no input of $master"
      } else {
        lappend served $gate_pin
      }
    }
    incr stage
  }
  for {set source 0} {$source < $stage - 1} {incr source} {
    if {![dict exists $uses $source] || [dict get $uses $source] != 1} {
      error "spare fallback for $master: the output of spare [expr {$source + 1}] must feed a later spare once"
    }
  }
  foreach gate_pin $gate_inputs {
    if {$gate_pin ni $served} { error "spare fallback for $master leaves its input $gate_pin unconnected" }
  }
  dict lappend fallback_forms $master $form
}

# The cheapest fallback form for a gate at x y, by the summed distance of its spares from there:
# the cost and a list of spare and pin map, one pair a stage. No form with free spares gives inf.
proc fallback_choice {master x y} {
  global fallback_forms free
  set best_cost inf
  set best {}
  foreach form [dict get $fallback_forms $master] {
    set cost 0
    set stages {}
    foreach {stage_master pins} $form {
      set nearest ""
      set nearest_distance inf
      foreach spare [expr {[dict exists $free $stage_master] ? [dict get $free $stage_master] : {}}] {
        if {[lsearch -exact -index 0 $stages $spare] >= 0} continue
        lassign [centre $spare] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $nearest_distance} {
          set nearest $spare
          set nearest_distance $distance
        }
      }
      if {$nearest eq ""} {
        set cost inf
        break
      }
      lappend stages [list $nearest $pins]
      set cost [expr {$cost + $nearest_distance}]
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $stages
    }
  }
  list $best_cost $best
}

# Gates are matched to spares in rounds: in each round every gate with a known place is matched to
# the nearest free spare of its master, the loop's gates first (those nearest a bank's spares), then
# closest pairs first. A gate whose master and substitute have no free spare left is then built from
# a fallback form, one spare of another function or two in series.
set fallback_of [dict create]
# A gate whose place falls outside the banks waits while fewer than half of its connections are
# placed: one placed connection (the rule select from the die's centre) would otherwise take a
# bank's loop gate to a general site. Where every gate waits, the round takes them all. A revision
# without fallback forms would match at once, as release 1.2's compact ECO did; every revision now
# reads the forms of flow/metal_eco_fallbacks.tcl.
proc placed_share {cell} {
  global connections new_cells spare_of
  set known 0
  set total 0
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
    incr total
    if {![dict exists $new_cells $other] || [dict exists $spare_of $other]} { incr known }
  }
  expr {$total ? double($known) / $total : 1.0}
}
set waiting $gates
set patient_matching [expr {[dict size $fallback_forms] > 0}]
set patient $patient_matching
while {[llength $waiting]} {
  set pairs {}
  set later {}
  set short {}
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
        set site [lindex [split [[lindex $entry 0] getName] .] 1]
      }
    }
    if {$patient && $rank && [placed_share $cell] < 0.5} {
      lappend later $cell
      continue
    }
    # A spare of a wider function serves when its extra inputs, left on the tie, drop out of it. It
    # is taken only where it lies 5 um nearer than a spare of the gate's own master.
    set options [list $master 0]
    if {[dict exists $spare_substitutes $master]} { lappend options [dict get $spare_substitutes $master] 5000 }
    # A gate with fallback forms takes a spare of its own function only at its own site. One from
    # another bank put a bank's loop gate 30 um or more from its loads in the low-power revision.
    set own_site [dict exists $fallback_forms $master]
    set found 0
    foreach {option penalty} $options {
      if {![dict exists $free $option]} continue
      foreach spare [dict get $free $option] {
        if {$own_site && [lindex [split [$spare getName] .] 1] ne $site} continue
        lassign [centre $spare] spare_x spare_y
        lappend pairs [list $rank [expr {abs($spare_x - $x) + abs($spare_y - $y) + $penalty}] $cell $spare]
        incr found
      }
    }
    if {!$found} {
      if {![dict exists $fallback_forms $master]} { error "no spare $master for $cell, and the settings give no fallback form for $master" }
      lappend short [list $rank [lindex [fallback_choice $master $x $y] 0] $cell $x $y]
    }
  }
  if {![llength $pairs] && ![llength $short]} {
    if {$patient} {
      set patient 0
      continue
    }
    error "new cells connect to nothing placed: $later"
  }
  set patient $patient_matching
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

  # fallback forms, loop's gates and nearest first, each from what is free after the one before
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $short]] {
    lassign $entry rank cost cell x y
    set master [dict get $new_cells $cell]
    lassign [fallback_choice $master $x $y] cost stages
    if {![llength $stages]} { error "no spare $master for $cell, and no fallback form of it has free spares" }
    foreach stage $stages {
      set spare [lindex $stage 0]
      set spare_master [[$spare getMaster] getName]
      dict set free $spare_master [lsearch -all -inline -not -exact [dict get $free $spare_master] $spare]
    }
    dict set matched $cell [lindex $stages end 0]
    dict set spare_of $cell [lindex $stages end 0]
    dict set fallback_of $cell $stages
    puts "metal ECO: $cell ($master) as [join [lmap stage $stages { [lindex $stage 0] getName }] { then }]"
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
  set spares [$spare getName]
  if {[dict exists $fallback_of $cell]} { set spares [join [lmap stage [dict get $fallback_of $cell] { [lindex $stage 0] getName }]] }
  puts $map_file [format "%s %s %s %.1f" $cell [dict get $new_cells $cell] $spares $distance]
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
# pins of each changed net before the patch, for cutting back its wire
set base_pins [dict create]
proc remember {net} {
  global base_pins
  if {![dict exists $base_pins [$net getName]]} {
    dict set base_pins [$net getName] [$net getITerms]
  }
}
# Tie nets and kept port nets are dont_touch, which only the ECO's own edits may pass.
proc release {iterm} {
  global released_nets
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    remember $net
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $kept
    touch $net
    lappend released_nets $net
  }
}
proc join_net {iterm net} {
  remember $net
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

# Fallback forms: the pins that the form leaves out must be on their cluster's tie, and each spare
# but the last drives a later one on a net named from the gate.
dict for {cell stages} $fallback_of {
  foreach stage $stages {
    lassign $stage spare pins
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
      if {![$iterm isInputSignal] || [dict exists $pins [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spares.*.tie_* [$net getName]]} {
        error "pin [[$iterm getMTerm] getName] of [$spare getName] is not on a spare tie, so it cannot serve $cell"
      }
    }
  }
  for {set source 0} {$source < [llength $stages] - 1} {incr source} {
    set name [lindex $series_names $source]
    set driver [lindex $stages $source 0]
    set output [$driver findITerm Y]
    if {[$output getNet] ne "NULL"} { error "spare [$driver getName] already drives [[$output getNet] getName]" }
    set net [odb::dbNet_create $block "${cell}_$name"]
    $output connect $net
    touch $net
    foreach stage [lrange $stages [expr {$source + 1}] end] {
      lassign $stage spare pins
      foreach {spare_pin gate_pin} $pins {
        if {$gate_pin ne $name} continue
        set iterm [$spare findITerm $spare_pin]
        release $iterm
        join_net $iterm $net
      }
    }
  }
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
  # a gate built from a fallback form takes the connection on the spare pins that its map names
  set targets [list $inst $pin]
  if {[dict exists $fallback_of $cell]} {
    set targets {}
    foreach stage [dict get $fallback_of $cell] {
      foreach {spare_pin gate_pin} [lindex $stage 1] {
        if {$gate_pin eq $pin} { lappend targets [lindex $stage 0] $spare_pin }
      }
    }
    if {![llength $targets]} { error "the fallback form of $cell has no pin for its $pin" }
  }
  foreach {inst pin} $targets {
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
  spare_cell BUFx2_ASAP7_75t_L $site $x $y
}
proc spare_cell {master site x y} {
  global free block
  set best ""
  set best_distance inf
  foreach spare [dict get $free $master] {
    if {$site ne "" && [lindex [split [$spare getName] .] 1] ne $site} continue
    lassign [centre $spare] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no spare $master left[expr {$site eq "" ? "" : " at site $site"}]" }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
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

# Where the settings ask for it, a spare inverter whose output reaches three sites or more is split
# into one spare inverter at each site, fed from its input, which the buffering below carries to
# every site. A single INVx1 in one bank would otherwise drive the whole die.
if {![info exists eco_fanout_site_inverters]} {
  set eco_fanout_site_inverters 0
}
set site_inverters {}
if {$eco_fanout_site_inverters} {
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inverter [$driver getInst]
    set master [[$inverter getMaster] getName]
    if {![string match spares.* [$inverter getName]] || ![string match INV* $master]} continue
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
      lassign [centre [$iterm getInst]] x y
      dict lappend groups [site_of $x $y] $iterm
    }
    if {[dict size $groups] < 3} continue
    set input [[$inverter findITerm A] getNet]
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
      if {[catch {spare_cell $master $site $x $y} spare]} {
        set spare [spare_cell $master "" $x $y]
      }
      $spare setDoNotTouch 0
      set output [odb::dbNet_create $block "eco_net_[incr eco_net_count]"]
      set pin [$spare findITerm A]
      release $pin
      join_net $pin $input
      [$spare findITerm Y] connect $output
      touch $output
      foreach load $loads {
        release $load
        join_net $load $output
      }
      lappend site_inverters [list $master [$spare getName]]
    }
    retire $inverter
    puts "metal ECO: $name split into [dict size $groups] site inverters"
  }
}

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
    # a site whose buffers are all in use lends the nearest free one of another site
    if {[catch {spare_buffer $site $x $y} spare]} {
      set spare [spare_buffer "" $x $y]
    }
    buffer_loads $net $loads $spare
    set side [expr {$x < $driver_x ? "west" : "east"}]
    if {$eco_fanout_quadrants} {
      set side [expr {$y < $driver_y ? "south" : "north"}]-$side
    }
    dict lappend sides $side [$spare findITerm A]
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

# Where the settings give a distance, the spare loads that the patch puts on a net of the base
# farther than that from its driver move behind the free spare BUFx2 nearest the driver, so that
# a weak base cell does not drive the new wire alone.
if {![info exists eco_far_load_um]} {
  set eco_far_load_um 0
}
if {$eco_far_load_um > 0} {
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match spares.* [[$driver getInst] getName]]} continue
    lassign [centre [$driver getInst]] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match spares.* [[$iterm getInst] getName]]} continue
      lassign [centre [$iterm getInst]] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $eco_far_load_um * $dbu} { lappend far $iterm }
    }
    if {![llength $far]} continue
    set spare [spare_buffer "" $driver_x $driver_y]
    buffer_loads $net $far $spare
    puts "metal ECO: $name, [llength $far] far loads behind [$spare getName]"
  }
}
set map_file [open $out/spare_map.txt a]
foreach name $buffered {
  puts $map_file "buffer BUFx2_ASAP7_75t_L $name 0.0"
}
foreach entry $site_inverters {
  lassign $entry master name
  puts $map_file "inverter $master $name 0.0"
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

# Rectangles of a wire's part on the routing layers, as {layer xl yl xh yh}.
proc part_shapes {part} {
  lassign $part kind layer type rule from extra
  lassign $from x y
  switch $kind {
    segment {
      set half [expr {($rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]) / 2}]
      lassign $extra x2 y2
      return [list [list $layer [expr {min($x, $x2) - $half}] [expr {min($y, $y2) - $half}] \
        [expr {max($x, $x2) + $half}] [expr {max($y, $y2) + $half}]]]
    }
    via {
      set shapes {}
      foreach box [[lindex $extra 0] getBoxes] {
        set box_layer [$box getTechLayer]
        if {[$box_layer getType] ne "ROUTING"} continue
        lappend shapes [list $box_layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      return $shapes
    }
    patch {
      lassign $extra x1 y1 x2 y2
      return [list [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]]
    }
  }
}

proc overlap {a b} {
  expr {[lindex $a 0] eq [lindex $b 0] && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3] &&
    [lindex $a 2] <= [lindex $b 4] && [lindex $b 2] <= [lindex $a 4]}
}

proc pin_shapes {iterm} {
  lmap geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

# A net's wire as single parts (segment, via or patch), each with the point it starts from.
proc wire_parts {net} {
  set parts {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set rule NULL
  set from {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op \
      $odb::dbWireDecoder_PATH {
        set layer [$decoder getLayer]
        set type [$decoder getWireType]
        set rule NULL
        set from {}
      } $odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
      } $odb::dbWireDecoder_POINT {
        set point [$decoder getPoint]
        if {[llength $from]} { lappend parts [list segment $layer $type $rule $from $point] }
        set from $point
      } $odb::dbWireDecoder_TECH_VIA {
        lappend parts [list via $layer $type $rule $from [list [$decoder getTechVia] tech]]
        set layer [$decoder getLayer]
      } $odb::dbWireDecoder_VIA {
        lappend parts [list via $layer $type $rule $from [list [$decoder getVia] block]]
        set layer [$decoder getLayer]
      } $odb::dbWireDecoder_RECT {
        lappend parts [list patch $layer $type $rule $from [$decoder getRect]]
      } $odb::dbWireDecoder_ITERM - $odb::dbWireDecoder_BTERM {
      } default {
        error "the wire of [$net getName] holds a kind of part (code $op) that the ECO does not copy"
      }
  }
  return $parts
}

# Writes parts as a net's wire, one path a part.
proc write_wire {net parts} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { set wire [odb::dbWire_create $net] }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach part $parts {
    lassign $part kind layer type rule from extra
    if {$rule eq "NULL"} {
      $encoder newPath $layer $type
    } else {
      $encoder newPath $layer $type $rule
    }
    $encoder addPoint {*}$from
    switch $kind {
      segment { $encoder addPoint {*}$extra }
      via { if {[lindex $extra 1] eq "tech"} { $encoder addTechVia [lindex $extra 0] } else { $encoder addVia [lindex $extra 0] } }
      patch { $encoder addRect {*}$extra }
    }
  }
  $encoder end
}

# The parts of a changed net's wire that still serve its kept pins. A branch that ends on a removed
# pin goes, with all that hangs on it. Other parts stay, min-area stubs and patches included. Returns
# nothing where no part touches a kept pin, or where one part touches a kept pin and a removed one.
proc trim_parts {net parts removed_pins} {
  # parts that touch each other, and those on kept and on removed pins
  set shapes {}
  foreach part $parts { lappend shapes [part_shapes $part] }
  set count [llength $parts]
  set neighbours [lrepeat $count {}]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      foreach a [lindex $shapes $i] {
        if {[lsearch -exact -index 0 [lindex $shapes $j] [lindex $a 0]] < 0} continue
        set touching 0
        foreach b [lindex $shapes $j] { if {[overlap $a $b]} { set touching 1; break } }
        if {$touching} {
          lset neighbours $i end+1 $j
          lset neighbours $j end+1 $i
          break
        }
      }
    }
  }
  set kept_pins {}
  foreach iterm [$net getITerms] { lappend kept_pins {*}[pin_shapes $iterm] }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend kept_pins [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set gone_pins {}
  foreach iterm $removed_pins { lappend gone_pins {*}[pin_shapes $iterm] }
  set on_kept [lrepeat $count 0]
  set on_gone [lrepeat $count 0]
  for {set i 0} {$i < $count} {incr i} {
    foreach a [lindex $shapes $i] {
      foreach pin $kept_pins { if {[overlap $a $pin]} { lset on_kept $i 1 } }
      foreach pin $gone_pins { if {[overlap $a $pin]} { lset on_gone $i 1 } }
    }
  }

  # Strip parts that nothing needs: those off the kept pins whose neighbours still meet without them.
  # Loose ends go, and so does a via to a removed pin where the wire runs on past it. Parts on removed
  # pins are tried first, because a redundant neighbour stripped ahead of them could make them needed.
  set stripped [lrepeat $count 0]
  set queue [concat [lsearch -all -exact $on_gone 1] [lsearch -all -exact $on_gone 0]]
  while {[llength $queue]} {
    set queue [lassign $queue i]
    if {[lindex $stripped $i] || [lindex $on_kept $i]} continue
    set around [lmap j [lindex $neighbours $i] { expr {[lindex $stripped $j] ? [continue] : $j} }]
    if {[llength $around] > 1} {
      # the neighbours must still meet within two steps of the part
      set near [dict create]
      foreach j $around {
        dict set near $j 1
        foreach k [lindex $neighbours $j] {
          if {$k != $i && ![lindex $stripped $k]} { dict set near $k 1 }
        }
      }
      set reached [dict create [lindex $around 0] 1]
      set front [list [lindex $around 0]]
      while {[llength $front]} {
        set front [lassign $front j]
        foreach k [lindex $neighbours $j] {
          if {[dict exists $near $k] && ![dict exists $reached $k]} {
            dict set reached $k 1
            lappend front $k
          }
        }
      }
      if {[llength [lmap j $around { expr {[dict exists $reached $j] ? [continue] : $j} }]]} continue
    }
    lset stripped $i 1
    lappend queue {*}$around
  }
  if {[lsearch -exact $stripped 0] < 0} { return {} }

  # A stripped piece goes if it reaches a removed pin. The rest (min-area stubs, patches) stays.
  set remove [lrepeat $count 0]
  set seen [lrepeat $count 0]
  for {set start 0} {$start < $count} {incr start} {
    if {![lindex $stripped $start] || [lindex $seen $start]} continue
    set piece {}
    set reaches 0
    set queue [list $start]
    lset seen $start 1
    while {[llength $queue]} {
      set queue [lassign $queue i]
      lappend piece $i
      if {[lindex $on_gone $i]} { set reaches 1 }
      foreach j [lindex $neighbours $i] {
        if {[lindex $stripped $j] && ![lindex $seen $j]} {
          lset seen $j 1
          lappend queue $j
        }
      }
    }
    if {$reaches} { foreach i $piece { lset remove $i 1 } }
  }

  # a part that touches a kept pin and a removed one as well cannot stay: route the net anew
  foreach gone $on_gone drop $remove {
    if {$gone && !$drop} { return {} }
  }
  lmap part $parts drop $remove { if {$drop} continue; set part }
}

# Route every net whose pins changed: anew, or on from the part of its wire that still serves.
if {$eco_keep_wires} {
  file mkdir $out/reports
  set wire_report [open $out/reports/eco_wires.rpt w]
  puts $wire_report "# net wire: kept, cut (parts taken off), anew, emptied (no pins left) or none (new net)"
  set wire_counts [dict create kept 0 cut 0 anew 0 emptied 0 none 0]
  set kept_wires [dict create]
  set low_nets {}
  foreach name [lsort [dict keys $touched_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set kept {}
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      set status emptied
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    } elseif {[$net getWire] eq "NULL"} {
      set status none
    } else {
      set parts [wire_parts $net]
      set removed_pins {}
      if {[dict exists $base_pins $name]} {
        set removed_pins [lmap iterm [dict get $base_pins $name] { expr {[$iterm getNet] eq $net ? [continue] : $iterm} }]
      }
      set kept [expr {[llength $removed_pins] ? [trim_parts $net $parts $removed_pins] : $parts}]
      if {![llength $kept]} {
        set status anew
        odb::dbWire_destroy [$net getWire]
      } elseif {[llength $kept] < [llength $parts]} {
        set status "cut [expr {[llength $parts] - [llength $kept]}]"
      } else {
        set status kept
      }
    }
    puts $wire_report "$name $status"
    dict incr wire_counts [lindex $status 0]
    if {$status eq "emptied"} continue
    if {[llength $kept]} { dict set kept_wires $name $kept }

    # The new connections go on M2 to M4 where the wire kept stays there. A net held there with
    # wire above would be routed anew, so a net that keeps wire on V4 or above is left free.
    set high 0
    foreach part $kept {
      lassign $part kind layer type rule from extra
      if {$kind eq "via"} { set layer [[lindex $extra 0] getTopLayer] }
      if {[$layer getRoutingLevel] > 4} {
        set high 1
        break
      }
    }
    if {!$high} { lappend low_nets $name }
  }
  close $wire_report
  puts "metal ECO: wires of the changed nets: $wire_counts; [llength $low_nets] nets held to M2-M4"
  set_net_routing -layers M2-M4 [get_nets $low_nets]
} else {
  set rerouted 0
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
  }
  puts "metal ECO: $rerouted nets to route again"
}
global_route -end_incremental

# The global route takes the changed nets' wires off, and the router would take back only what its
# new guides cover. The kept parts are written back whole.
if {$eco_keep_wires} {
  dict for {name parts} $kept_wires {
    write_wire [$block findNet $name] $parts
  }
}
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
if {$eco_keep_wires} {
  report_net_routing -violators > $out/reports/eco_net_layers.rpt
  set_net_routing -reset [get_nets $low_nets]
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

# A metal-only change cannot resize or add cells, so a bank whose loop misses timing stops the stage.
set loop_file [open $out/reports/routed_loop.rpt]
set lines [split [string trim [read $loop_file]] "\n"]
close $loop_file
if {[lrange [lindex $lines 0] 0 1] ne {bank into_s4}} { error "$out/reports/routed_loop.rpt holds no table of the loop" }
set short {}
foreach line [lrange $lines 1 end] {
  lassign $line bank into_s4 from_macro from_update
  if {[llength $line] != 4 || ![string is integer -strict $bank]} { error "unparsed line of the loop report: $line" }
  foreach slack [lrange $line 1 end] {
    if {![string is double -strict $slack]} { error "bank $bank has no timed loop path: $line" }
  }
  set worst [expr {min($into_s4, $from_macro, $from_update)}]
  if {$worst < 0} { lappend short "bank $bank at $worst ps" }
}
if {[llength $lines] != 9} { error "the loop report has [expr {[llength $lines] - 1}] banks, 8 expected" }
# The database is moved aside, so that make does not take it as built next time.
if {[llength $short]} {
  file rename -force $out/routed.odb $out/routed_loop_failed.odb
  error "the loop misses timing after the metal-only ECO: [join $short {, }]"
}
