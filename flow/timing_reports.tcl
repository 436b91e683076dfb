# Timing and size reports of a stage, named by $stage, into $out/reports

file mkdir $out/reports
set report $out/reports/${stage}_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 3 -format end >> $report
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} > $out/reports/${stage}_paths.rpt

# The loop of each bank: every path into its update registers, and those from the macro and from
# the update register itself. The loop keeps at least 60 ps for the ECO's two added gate levels.
proc worst_slack_between {from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay max]
  if {![llength $ends]} { return "none" }
  format %.1f [get_property [lindex $ends 0] slack]
}
set loop_report [open $out/reports/${stage}_loop.rpt w]
puts $loop_report [format "%-6s %10s %10s %10s" bank into_s4 from_macro from_update]
set loop_worst_bank none
for {set bank 0} {$bank < 8} {incr bank} {
  set s4 [get_cells "u_bank_$bank.update_entry* u_bank_$bank.outcome_*"]
  set all [worst_slack_between [all_registers -clock core_clk] $s4]
  set macro [worst_slack_between [get_cells u_bank_$bank.u_table*.u_ram] $s4]
  set update [worst_slack_between [get_cells u_bank_$bank.update_entry*] $s4]
  puts $loop_report [format "%-6s %10s %10s %10s" $bank $all $macro $update]
  if {$all ne "none" && ($loop_worst_bank eq "none" || $all < $loop_worst_slack)} {
    set loop_worst_bank $bank
    set loop_worst_slack $all
  }
}
close $loop_report

# worst bank's loop path in full at the slow corner
if {$loop_worst_bank eq "none"} {
  set loop_path_report [open $out/reports/${stage}_loop_path.rpt w]
  puts $loop_path_report "no bank has a timed loop path"
  close $loop_path_report
} else {
  report_checks -from [all_registers -clock core_clk] \
    -to [get_cells "u_bank_$loop_worst_bank.update_entry* u_bank_$loop_worst_bank.outcome_*"] \
    -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap input_pins nets fanout} \
    > $out/reports/${stage}_loop_path.rpt
}

# cells by threshold voltage, and utilization; fill and taps apart, as sign-off counts them
set block [ord::get_db_block]
set counts [dict create L 0 SL 0 taps 0 fill 0 macros 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[lsearch -exact $fill_cells $name] >= 0} {
    dict incr counts fill
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {$name eq $tap_cell} {
    dict incr counts taps
  } elseif {[$master isBlock]} {
    dict incr counts macros
  } elseif {[regexp {_ASAP7_75t_(L|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    error "cell $name is neither LVT nor SLVT"
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts SL]}]
set core [$block getCoreArea]
set size_report [open $out/reports/${stage}_size.rpt w]
puts $size_report [format "cells %d, LVT %d, SLVT %d (%.1f%%), taps %d, macros %d, fill %d" $cells \
  [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}] \
  [dict get $counts taps] [dict get $counts macros] [dict get $counts fill]]
puts $size_report [format "utilization %.1f%% of the core, cells, taps and macros" \
  [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]]
close $size_report

if {$speed_reports} {
  source flow/endpoint_classes.tcl
  source flow/macro_capture_report.tcl
  source flow/branch_report.tcl
}
