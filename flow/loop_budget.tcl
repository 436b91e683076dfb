# Loop budget by bank at the slow corner, from a routed database on extracted wires

source flow/settings.tcl
set out $::env(BUILD)
source flow/setup.tcl
source flow/checks.tcl

read_db $out/routed.odb
source flow/wires.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_constraints $func_constraints
set_propagated_clock [all_clocks]

# Each bank's worst path into its update registers, split into the clock arrivals, the launch
# register's clock to output, the select's buffers and inverters behind it, the rule logic and the
# capture side's checks. The figures are read from the full path report, and a path that does not
# parse stops the script.
proc pin_lines {text} {
  set points {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} {
      lappend points [list $pin $cell $delay $time]
    }
  }
  return $points
}

proc figure {text label} {
  if {![regexp -line "^\\s*(-?\[\\d.\]+)\\s+(-?\[\\d.\]+)\\s+$label\$" $text -> value time]} {
    error "no line '$label' in the loop path"
  }
  return $value
}

set period [get_property [get_clocks core_clk] period]
set report [open $out/reports/loop_budget_[format %.0f $period].rpt w]
puts $report [format "# loop budget at the slow corner, core_clk period %.1f ps, in ps" $period]
puts $report [format "%-4s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s %6s %6s %6s  %s" bank launch clk_q select rule capture \
  skew crpr setup uncert slack check select_cells cells slvt startpoint]
for {set bank 0} {$bank < 8} {incr bank} {
  set s4 [get_cells "u_bank_$bank.update_entry* u_bank_$bank.outcome_*"]
  utl::teeStringBegin
  report_checks -from [all_registers -clock core_clk] -to $s4 -path_delay max -scenes slow \
    -format full_clock_expanded -fields {slew input_pins} -digits 2
  set text [utl::teeStringEnd]
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]} {
    error "bank $bank: no loop path"
  }
  set points [pin_lines $text]
  set launch_index [lsearch -regexp [lmap point $points { lindex $point 0 }] "^[string map {\[ \\\[ \] \\\] . \\. \$ \\\$} $start]/"]
  set capture_index [lsearch -regexp -start [expr {$launch_index + 1}] [lmap point $points { lindex $point 0 }] \
    "^[string map {\[ \\\[ \] \\\] . \\. \$ \\\$} $end]/CLK\$"]
  set data_index [lsearch -regexp -start [expr {$launch_index + 1}] [lmap point $points { lindex $point 0 }] \
    "^[string map {\[ \\\[ \] \\\] . \\. \$ \\\$} $end]/D\$"]
  if {$launch_index < 0 || $capture_index < 0 || $data_index < 0} {
    error "bank $bank: the loop path from $start to $end does not parse"
  }
  set launch [lindex $points $launch_index 3]
  set output [lindex $points [expr {$launch_index + 1}] 3]
  set arrival [lindex $points $data_index 3]

  # the select: buffers and inverters right behind the register, up to the first logic gate's input
  set select_end $output
  set select_cells 0
  for {set index [expr {$launch_index + 2}]} {$index < $data_index} {incr index 2} {
    set cell [lindex $points $index 1]
    if {![regexp {^(BUF|INV|HB)} $cell]} break
    set select_end [lindex $points [expr {$index + 1}] 3]
    incr select_cells
  }
  set select_input [lindex $points [expr {$launch_index + 2 + 2 * $select_cells}] 3]

  # cells of the data path and how many of them are SLVT
  set path_cells 0
  set slvt_cells 0
  for {set index [expr {$launch_index + 2}]} {$index < $data_index} {incr index 2} {
    incr path_cells
    if {[string match *_SL [lindex $points $index 1]]} { incr slvt_cells }
  }
  if {$select_input eq ""} { set select_input $select_end }

  set capture [expr {[lindex $points $capture_index 3] - $period}]
  set uncertainty [figure $text {clock uncertainty}]
  set crpr [figure $text {clock reconvergence pessimism}]
  set setup [figure $text {library setup time}]
  regexp -line {^\s*(-?[\d.]+)\s+slack} $text -> slack
  set select [expr {$select_input - $output}]
  set rule [expr {$arrival - $select_input}]
  set check [expr {$period + $capture + $uncertainty + $crpr + $setup - $arrival}]
  puts $report [format "%-4d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6d %6d %6d  %s" $bank \
    $launch [expr {$output - $launch}] $select $rule $capture [expr {$launch - $capture}] $crpr [expr {-$setup}] \
    [expr {-$uncertainty}] $slack $check $select_cells $path_cells $slvt_cells $start]
  if {abs($check - $slack) > 0.1} {
    error "bank $bank: the stages sum to $check ps, the report gives $slack ps"
  }
}
close $report
