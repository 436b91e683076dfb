# Each bank's loop, slot flags and macro clock gates in the channel between its two flow tables

# One inclusive region a bank, between the tables' halos over the tables' height and on below them
# toward the centre by channel_extension. The region holds the loop's and the slot flags' registers
# with the logic that feeds them, so that the 512 slot flags' decode and read select stay beside
# their flops, and the bank's spare cells, which the rule select's change takes. The extension keeps
# the region about as dense as the rest of the core.
set extension [expr {round($channel_extension * $dbu)}]
foreach bank {0 1 2 3 4 5 6 7} {
  set tables [lmap name {u_table_low u_table_high} { $block findInst u_bank_$bank.$name.u_ram }]
  if {"NULL" in $tables} { error "bank $bank has no pair of flow tables" }
  set west [[lindex $tables 0] getBBox]
  set east [[lindex $tables 1] getBBox]
  set left [expr {[$west xMax] + $halo}]
  set right [expr {[$east xMin] - $halo}]
  set region [odb::dbRegion_create $block bank_${bank}_channel]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left [$west yMin] $right [$west yMax]
  if {[$west yMax] > ($core_bottom + $core_top) / 2 * $dbu} {
    odb::dbBox_create $region $left [expr {[$west yMin] - $extension}] $right [$west yMin]
  } else {
    odb::dbBox_create $region $left [$west yMax] $right [expr {[$west yMax] + $extension}]
  }

  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spares.bank_$bank.* $name]} {
      lappend members $inst
      continue
    }
    foreach pattern {lookup_* update_* write_entry* outcome_* time_* never_expire* u_slots.* u_table_*.u_gate_*} {
      if {[string match u_bank_$bank.$pattern $name]} {
        lappend members $inst
        break
      }
    }
  }

  # The gates have no names of their own in the flat netlist, so they are found as the fan-in cone
  # of those registers, back to the registers and tables that launch it.
  set cone [dict create]
  set front $members
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [string match TIE* [$master getName]]} continue
        if {[dict exists $cone [$source getName]] || [$source getRegion] ne "NULL"} continue
        dict set cone [$source getName] 1
        lappend next $source
      }
    }
    set front $next
  }
  set area 0.0
  foreach inst [concat $members [lmap name [dict keys $cone] { $block findInst $name }]] {
    $region addInst $inst
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  }
  set region_area [expr {double($right - $left) * ([$west yMax] - [$west yMin] + $extension) / $dbu / $dbu}]
  puts [format "bank %d channel: %d cells, %.1f of %.1f um2 (%.0f%%), %.2f um wide" $bank \
    [expr {[llength $members] + [dict size $cone]}] $area $region_area [expr {100 * $area / $region_area}] \
    [expr {double($right - $left) / $dbu}]]
}
