# Each bank's loop, slot flags and macro clock gates in the channel between its two flow tables

# One inclusive region a bank, between the tables' halos over the tables' height. The rest of the bank
# is free to lie below it, toward the centre.
foreach bank {0 1 2 3 4 5 6 7} {
  set tables [lmap name {u_table_low u_table_high} { $block findInst u_bank_$bank.$name.u_ram }]
  if {"NULL" in $tables} { error "bank $bank has no pair of flow tables" }
  set west [[lindex $tables 0] getBBox]
  set east [[lindex $tables 1] getBBox]
  set region [odb::dbRegion_create $block bank_${bank}_channel]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[$west xMax] + $halo}] [$west yMin] [expr {[$east xMin] - $halo}] [$west yMax]
  set members 0
  set ends {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern {lookup_* update_* write_entry* outcome_* time_* never_expire* u_slots.* u_table_*.u_gate_*} {
      if {[string match u_bank_$bank.$pattern $name]} {
        $region addInst $inst
        incr members
        if {[string match u_bank_$bank.update_entry* $name] || [string match u_bank_$bank.outcome_* $name]} {
          lappend ends $inst
        }
        break
      }
    }
  }

  # The loop's gates have no names of their own in the flat netlist, so they are found as the fan-in
  # cone of the update and outcome registers, back to the registers and tables that launch it.
  set cone [dict create]
  set front $ends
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
  foreach name [dict keys $cone] {
    $region addInst [$block findInst $name]
    incr members
  }
  puts [format "bank %d channel: %d cells in %.2f x %.2f um" $bank $members \
    [expr {double([$east xMin] - [$west xMax] - 2 * $halo) / $dbu}] [expr {double([$west yMax] - [$west yMin]) / $dbu}]]
}
