# Checks that stop the flow

# Setup uncertainty on the loop's capture registers raised by margin ps, so that repair keeps the
# loop's reserve; a margin of 0 gives them the clock's own again.
proc set_loop_margin {margin} {
  set pins [get_pins -of_objects [get_cells {u_bank_*.update_entry* u_bank_*.outcome_*}] -filter "is_clock == 1"]
  if {![llength $pins]} { error "no loop registers found" }
  if {$margin > 0} {
    set_clock_uncertainty -setup [expr {$::core_setup_uncertainty + $margin}] $pins
  } else {
    unset_clock_uncertainty -setup $pins
  }
}

# Reads an SDC file and fails on any warning, such as a name that matches nothing.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set text [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[(WARNING|ERROR)} $text]
  if {$warnings} {
    error "$file: $warnings warnings while reading the constraints"
  }
}

# Fails on an unconstrained endpoint, an unclocked register, a loop or a clock that reaches no master.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
  set text [utl::teeStringEnd]

  # Behind the tree the timer lists the unread reserved header bits as endpoints. They drive
  # nothing, so they are dropped from the count, and any other endpoint still fails.
  set block [ord::get_db_block]
  set gaps {}
  set listing 0
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
      set listing 1
      continue
    }
    if {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
      set port [$block findBTerm $name]
      if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} continue
      lappend gaps $name
      continue
    }
    set listing 0
    if {[regexp {Warning|WARNING} $line]} { lappend gaps $line }
  }
  if {[llength $gaps]} {
    error "the constraints leave gaps: [lrange $gaps 0 9]"
  }
}

# Each macro placed, inside the core, on the grid, upright and clear of the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} { lappend faults "$name is not placed"; continue }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MY MX R180}} { lappend faults "$name is turned [$inst getOrient]" }
    foreach other $macros {
      if {$other eq $inst} continue
      set edge [$other getBBox]
      if {[$box xMin] < [$edge xMax] && [$edge xMin] < [$box xMax] && [$box yMin] < [$edge yMax] && [$edge yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macro placement: [join $faults {; }]"
  }
}

# Every supply pin of every instance on a net of its kind, and each supply net in one piece.
proc check_supplies {args} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] supply pins unconnected, such as [lrange $faults 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

# Fails on any marker of the router's own rule check.
proc check_router_markers {} {
  utl::teeStringBegin
  detailed_route -check_only
  set text [utl::teeStringEnd]
  if {![regexp {Number of violations = (\d+)} $text -> count]} {
    error "the router's check printed no count"
  }
  if {$count} {
    error "$count router markers left after detailed routing"
  }
}
