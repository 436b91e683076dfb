# Clock trees, timing repair and hold repair in func

source flow/settings.tcl
set out $::env(BUILD)
source flow/setup.tcl
source flow/checks.tcl

read_db $out/placed.odb
source flow/wires.tcl
read_constraints $func_constraints
set block [ord::get_db_block]

# macros off the clock before the tree
# The tree builder would give the register files a tree of their own, clocked well ahead of the
# flops that feed them, so we build the register tree alone and hang the macros on it after.
set macro_clock_pins {}
if {$macro_clock_gates} {
  # Where the register files have clock gates of their own, the gates come off the clock instead and
  # keep their macro pins, so that each gate later hangs where the macro's buffer would.
  set macro_gates [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set macro_loads [lmap iterm $loads { expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]} }]
    if {![llength $macro_loads]} continue
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ni $macro_clocks} {
      error "clock gate [$inst getName] drives [llength $loads] pins, not one macro clock pin"
    }
    set pin [lindex $loads 0]
    lappend macro_clock_pins [list [$pin getInst] [[$pin getMTerm] getName]]
    dict set macro_gates [[$pin getInst] getName]/[[$pin getMTerm] getName] $inst
    [$inst findITerm CLK] disconnect
  }
} else {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $macro_clocks {
      lappend macro_clock_pins [list $inst $pin]
      [$inst findITerm $pin] disconnect
    }
  }
}
if {[llength $macro_clock_pins] != 2 * $register_file_count} {
  error "expected [expr {2 * $register_file_count}] macro clock pins, found [llength $macro_clock_pins]"
}

# register trees for core_clk and ring_clk
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_bound \
  -sink_clustering_size $clock_cluster_size
set_propagated_clock [all_clocks]

# Each macro gets clock buffers of its own beside its clock pins, hung on the nearest ungated leaf
# of the register tree. The two clock pins together load as much as 80 flops, so hanging them on a
# register leaf directly would slow that leaf and every flop on it.
proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc is_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[lsearch -exact $::clock_buffers $master] >= 0 || $master eq $::clock_root_buffer}
}
# Ungated leaf buffers of a clock: clock buffers whose output reaches flops directly and whose input
# comes from the clock port through clock buffers alone.
proc ungated_leaves {port} {
  set leaves {}
  set todo [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_clock_buffer $inst]} continue
      set output [[$inst findITerm Y] getNet]
      lappend todo $output
      foreach load [$output getITerms] {
        if {[[[$load getInst] getMaster] findMTerm SI] ne "NULL"} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}
set leaves [ungated_leaves core_clk]
if {![llength $leaves]} {
  error "core_clk has no ungated leaf buffers to hang the macros on"
}

# The register files ask 50 ps of hold at every input, which the flops that feed them meet only
# behind several hold buffers an input. The macros have setup slack on their inputs and need it on
# their outputs, so we clock them early: a macro hangs beside the branch that feeds its nearest leaf,
# or as many levels further up as its setting gives.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach macro [lsort -unique [lmap entry $macro_clock_pins { lindex $entry 0 }]] {
  set pins [lmap entry $macro_clock_pins { expr {[lindex $entry 0] eq $macro ? [$macro findITerm [lindex $entry 1]] : [continue]} }]
  lassign [centre_of [[lindex $pins 0] getBBox]] pin_x pin_y
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [centre_of [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set levels 0
  dict for {pattern count} $macro_clock_levels {
    if {[string match $pattern [$macro getName]]} { set levels $count }
  }
  set feed [[$nearest findITerm A] getNet]
  set sibling $nearest
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} break
    set sibling [$driver getInst]
    set feed [[$sibling findITerm A] getNet]
  }
  if {$macro_clock_gates} {
    # The gates take the buffer's place on the feed net, each beside its own pin. A buffer ahead of
    # them would add a stage and need a level more to keep the macro's clock as early.
    foreach pin $pins {
      set gate [dict get $macro_gates [$macro getName]/[[$pin getMTerm] getName]]
      $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate_cell]
      [$gate findITerm CLK] connect $feed
      [[$gate findITerm GCLK] getNet] setSigType CLOCK
      lassign [centre_of [$pin getBBox]] x y
      $gate setLocation [expr {round($x)}] [expr {round($y)}]
      $gate setPlacementStatus PLACED
    }
    puts [format "%s: gated beside %s, %d levels above the leaf %s, %.1f um away" [$macro getName] \
      [$sibling getName] $level [$nearest getName] [expr {$best / double($dbu)}]]
    continue
  }
  set name "[string map {. _} [$macro getName]]_clock"
  set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins { $pin connect $net }
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s: clocked beside %s, %d levels above the leaf %s, %.1f um away" [$macro getName] \
    [$sibling getName] $level [$nearest getName] [expr {$best / double($dbu)}]]
}
detailed_placement

# The gates stay where the legalizer put them, beside their pins, and keep their size: later
# legalization and repair would otherwise move them to make room or size them for the enable.
if {$macro_clock_gates} {
  dict for {name gate} $macro_gates {
    $gate setPlacementStatus LOCKED
    $gate setDoNotTouch 1
    lassign [split $name /] macro pin
    lassign [centre_of [[[$block findInst $macro] findITerm $pin] getBBox]] pin_x pin_y
    lassign [centre_of [$gate getBBox]] x y
    puts [format "%s: %s, %.1f um from %s" [$gate getName] [[$gate getMaster] getName] \
      [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}] $name]
  }
}

source flow/scan_reorder.tcl

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_constraints $func_constraints
estimate_parasitics -placement
report_clock_skew -setup > $out/reports/cts_skew.rpt
report_clock_skew -hold >> $out/reports/cts_skew.rpt

# setup, hold at the fast corner, and setup again where the hold buffers took slack
if {$loop_setup_margin > 0} { set_loop_margin $loop_setup_margin }
repair_timing -setup -setup_margin $setup_margin
if {$branch_hold} {
  set branch_estimate -placement
  source flow/branch_hold.tcl
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
repair_timing -setup -setup_margin $setup_margin
if {$loop_setup_margin > 0} { set_loop_margin 0 }
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies
check_constraints

estimate_parasitics -placement
set stage cts
source flow/timing_reports.tcl
if {$macro_clock_gates} { source flow/macro_gate_report.tcl }

write_db $out/cts_func.odb
