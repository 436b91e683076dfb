# Scan chains stitched by placement. The ring domain has the last chain to itself. The core's flops
# are cut into vertical strips of equal count, one for each other chain from west to east, and each
# strip is walked up and down in four columns so that both ends of its chain lie near the south pins.
# A synchronizer's first stage is always followed by its second, so no chain ends on a first stage.

set block [ord::get_db_block]

proc flop_centre {flop} {
  set box [$flop getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders units {x y flops} in columns of equal count, up the first, down the next.
proc walk {units columns} {
  set units [lsort -integer -index 0 $units]
  set size [expr {double([llength $units]) / $columns}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $units [expr {round($column * $size)}] [expr {round(($column + 1) * $size) - 1}]]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach unit [lsort -integer -index 1 $direction $part] {
      lappend order {*}[lindex $unit 2]
    }
  }
  return $order
}

# scan flops by clock domain, with each first synchronizer stage joined to its second
set ring_domain [dict create]
foreach cell [all_registers -clock ring_clk -cells] {
  dict set ring_domain [[sta::sta_to_db_inst $cell] getName] 1
}
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} { dict set scan_flops [$inst getName] $inst }
}
set joined [dict create]
set units [dict create core {} ring {}]
foreach name [lsort [dict keys $scan_flops]] {
  if {[dict exists $joined $name]} continue
  set flops [list [dict get $scan_flops $name]]
  if {[string match $sync_first_stage $name]} {
    set second [string map {stage_1 stage_2} $name]
    if {![dict exists $scan_flops $second] || [dict exists $ring_domain $second] != [dict exists $ring_domain $name]} {
      error "synchronizer stage $name has no scan flop $second in its domain"
    }
    lappend flops [dict get $scan_flops $second]
    dict set joined $second 1
  }
  set domain [expr {[dict exists $ring_domain $name] ? "ring" : "core"}]
  dict lappend units $domain [list {*}[flop_centre [lindex $flops 0]] $flops]
}

# core strips, each cut at a unit boundary near its share of the flops
set core_units [lsort -integer -index 0 [dict get $units core]]
set core_count 0
foreach unit $core_units { incr core_count [llength [lindex $unit 2]] }
set core_chains [expr {$scan_chains - 1}]
set chains [dict create]
set strip {}
set taken 0
set chain 0
foreach unit $core_units {
  lappend strip $unit
  incr taken [llength [lindex $unit 2]]
  if {$chain < $core_chains - 1 && $taken >= round(double($core_count) * ($chain + 1) / $core_chains)} {
    dict set chains $chain [walk $strip 4]
    set strip {}
    incr chain
  }
}
dict set chains $chain [walk $strip 4]
dict set chains $ring_chain [walk [dict get $units ring] 2]

# Removes the cells that drove a net which nothing reads any more, back to the first shared net.
proc remove_unread {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set input_net "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Each chain runs from scan_in through SI and QN to scan_out, which the RTL tied low. The last flop
# reaches the port through an AND with scan_en, so that scan_out stays 0 in operation as in the RTL,
# and is never unknown after reset, whatever that flop holds.
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [[ord::get_db] findMaster $scan_out_gate]
set buffer_master [[ord::get_db] findMaster $port_buffer]
dict for {chain flops} $chains {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set link [$port getNet]
  if {$link eq "NULL"} {
    set link [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $link
  }
  set step 0
  foreach flop $flops {
    [$flop findITerm SI] connect $link
    set output [$flop findITerm QN]
    set link [$output getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "scan_chain_${chain}_link_$step"]
      $output connect $link
    }
    incr step
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $link
  [$gate findITerm B] connect $scan_enable
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated
  set box [[lindex $flops end] getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  $gate setDoNotTouch 1

  # The port buffering of the placement skips a port behind a cell it must not touch, so the
  # port gets its own buffer here, by the pin.
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated
  set output [odb::dbNet_create $block "scan_out_driven_$chain"]
  [$buffer findITerm Y] connect $output
  $port connect $output
  set pin [$port getBBox]
  $buffer setLocation [$pin xMin] [expr {max([$pin yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  remove_unread $tied
  puts "scan chain $chain: [llength $flops] flops"
}
