# Netlist of a layout database for the equivalence check, run in the layout tool: without the scan
# outputs, which the reference lacks, and without the taps and fill, which have no function.

read_db $::env(EQUIVALENCE_DB)
# A derivative keeps its port nets whole, which the database would refuse here.
foreach port [[ord::get_db_block] getBTerms] {
  if {![string match {scan_out*} [$port getName]]} continue
  if {[$port getNet] ne "NULL"} { [$port getNet] setDoNotTouch 0 }
  odb::dbBTerm_destroy $port
}
# A metal-only ECO builds the new registers from spare flops. Its map names the register that each
# spare stands for, and the copy for the proof takes those names, so that the check pairs them.
if {[info exists ::env(EQUIVALENCE_SPARE_MAP)] && $::env(EQUIVALENCE_SPARE_MAP) ne ""} {
  set map [open $::env(EQUIVALENCE_SPARE_MAP)]
  foreach line [split [read $map] "\n"] {
    if {[llength $line] != 4 || ![string match DFF* [lindex $line 1]]} continue
    set spare [[ord::get_db_block] findInst [lindex $line 2]]
    if {$spare eq "NULL"} { error "spare [lindex $line 2] of the map is not in the database" }
    $spare rename [lindex $line 0]
  }
  close $map
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $::env(EQUIVALENCE_NETLIST)
