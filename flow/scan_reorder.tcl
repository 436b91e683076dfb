# Scan chains reordered by clock leaf once the tree is built. Each chain keeps its flops, and its
# leaves are walked up and down its strip in four columns, each leaf's flops together. Neighbours on
# a leaf share one clock buffer, so their shift paths need no hold buffers, which otherwise come to
# several thousand. A synchronizer's first stage stays right before its second.

set block [ord::get_db_block]

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Scan inputs reached from a net through repeaters.
proc scan_loads {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[is_repeater $inst]} {
        lappend todo [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# The pin that takes a chain's last output: the A input of the chain's gate to scan_out, or of a
# repeater ahead of it. The walk stops at a net that other logic reads as well, since a repair may
# have put one buffer on the last flop's output for both, and that buffer belongs to the flop.
proc chain_tail {port} {
  set net [$port getNet]
  set tail $port
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list $tail $net] }
    set cell [$driver getInst]
    if {![is_repeater $cell] && ![string match scan_out_gate_* [$cell getName]]} { return [list $tail $net] }
    set input [$cell findITerm A]
    if {[llength [[$input getNet] getITerms]] > 2} { return [list $input [$input getNet]] }
    set tail $input
    set net [$tail getNet]
  }
}

# Whether a net reaches a pin through repeaters.
proc reaches {net pin} {
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {$iterm eq $pin} { return 1 }
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        lappend todo [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}

# Removes repeaters whose output nothing reads any more.
proc remove_unread_repeaters {nets} {
  while {[llength $nets]} {
    set next {}
    foreach net [lsort -unique $nets] {
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} continue
      set cell [$driver getInst]
      set input [[$cell findITerm A] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      if {$input ne "NULL"} { lappend next $input }
    }
    set nets $next
  }
}

proc centre_of_inst {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set reordered 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  # flops of the chain, from scan_in to scan_out
  set head [lindex [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]] 0]
  lassign [chain_tail [$block findBTerm "scan_out\[$chain\]"]] tail tail_net
  set flops {}
  set seen [dict create]
  set iterm $head
  while {$iterm ne ""} {
    set flop [$iterm getInst]
    if {[dict exists $seen [$flop getName]]} { error "scan chain $chain loops at [$flop getName]" }
    dict set seen [$flop getName] 1
    lappend flops $flop
    set loads [scan_loads [[$flop findITerm QN] getNet]]
    if {[llength $loads] > 1} { error "scan chain $chain forks after [$flop getName]" }
    set iterm [lindex $loads 0]
  }
  if {![reaches [[[lindex $flops end] findITerm QN] getNet] $tail]} {
    error "scan chain $chain does not end on scan_out\[$chain\]"
  }

  # units of the walk: a flop, or a synchronizer's two stages
  set units {}
  set skip [dict create]
  foreach flop $flops {
    set name [$flop getName]
    if {[dict exists $skip $name]} continue
    set members [list $flop]
    if {[string match $sync_first_stage $name]} {
      set second [$block findInst [string map {stage_1 stage_2} $name]]
      if {$second eq "NULL" || ![dict exists $seen [$second getName]]} {
        error "synchronizer stage $name has its second stage on another chain"
      }
      lappend members $second
      dict set skip [$second getName] 1
    }
    lappend units $members
  }

  # leaves, each with its units and its centre
  set leaves [dict create]
  foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    dict lappend leaves [$leaf getName] $unit
  }
  set groups {}
  dict for {leaf members} $leaves {
    set x 0.0
    set y 0.0
    foreach unit $members {
      lassign [centre_of_inst [lindex $unit 0]] unit_x unit_y
      set x [expr {$x + $unit_x}]
      set y [expr {$y + $unit_y}]
    }
    set count [llength $members]
    set members [lsort -command {apply {{a b} {
      expr {[lindex [centre_of_inst [lindex $a 0]] 1] - [lindex [centre_of_inst [lindex $b 0]] 1]}
    }}} $members]
    lappend groups [list [expr {$x / $count}] [expr {$y / $count}] $members]
  }

  # leaves walked in four columns, up the first and down the next
  set columns [expr {$chain == $ring_chain ? 2 : 4}]
  set groups [lsort -real -index 0 $groups]
  set size [expr {double([llength $groups]) / $columns}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $groups [expr {round($column * $size)}] [expr {round(($column + 1) * $size) - 1}]]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach group [lsort -real -index 1 $direction $part] {
      set members [lindex $group 2]
      if {$column % 2} { set members [lreverse $members] }
      foreach unit $members { lappend order {*}$unit }
    }
  }
  if {[llength $order] != [llength $flops]} { error "scan chain $chain lost flops in the reorder" }
  if {[string match $sync_first_stage [[lindex $order end] getName]]} {
    error "scan chain $chain would end on the synchronizer stage [[lindex $order end] getName]"
  }

  # the chain rewired in the new order
  set head_net [$head getNet]
  set old_nets {}
  foreach flop $flops {
    set si [$flop findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  set link $head_net
  foreach flop $order {
    [$flop findITerm SI] connect $link
    set link [[$flop findITerm QN] getNet]
  }
  if {$link ne $tail_net} {
    # The gate to scan_out is kept from the repairs, so it is freed for the move alone.
    set held [expr {![catch {$tail getInst} gate] && [$gate isDoNotTouch]}]
    if {$held} { $gate setDoNotTouch 0 }
    $tail disconnect
    $tail connect $link
    if {$held} { $gate setDoNotTouch 1 }
    lappend old_nets $tail_net
  }
  remove_unread_repeaters $old_nets
  incr reordered [llength $order]
  puts "scan chain $chain: [llength $order] flops on [dict size $leaves] leaves"
}
puts "scan flops reordered: $reordered"
