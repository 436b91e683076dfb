# Netlist of a layout database for the equivalence check, run in the layout tool: without the scan
# outputs, which the reference lacks, and without the taps and fill, which have no function.

read_db $::env(EQUIVALENCE_DB)
# A derivative keeps its port nets whole, which the database would refuse here.
foreach port [[ord::get_db_block] getBTerms] {
  if {![string match {scan_out*} [$port getName]]} continue
  if {[$port getNet] ne "NULL"} { [$port getNet] setDoNotTouch 0 }
  odb::dbBTerm_destroy $port
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $::env(EQUIVALENCE_NETLIST)
