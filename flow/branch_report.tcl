# Both paths into each snoop-filter counter bit whose setup comes from its table: the table's read at
# the slow corner and the worst hold path at the fast one, into $out/reports/${stage}_branch.rpt

set branch_report $out/reports/${stage}_branch.rpt
set ends [get_pins {u_snoop_filter.gen_table[*].u_pipeline.apply_count[18]$_DFF_P_/D}]
if {[llength $ends] != 2} { error "expected apply_count[18] of both tables, found [llength $ends]" }
set text ""
foreach end $ends {
  utl::teeStringBegin
  report_checks -to $end -path_delay max -scenes slow -fields {input_pins} -digits 1
  report_checks -to $end -path_delay min -scenes fast -fields {input_pins} -digits 1
  append text [utl::teeStringEnd]
}
set file [open $branch_report w]
puts $file $text
close $file
