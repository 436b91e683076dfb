# Logic ECO in the layout tool, for the gate-level patch only: the base revision's routed design takes
# on the changed RTL's netlist (with the base's scan structure), and the result is written as a netlist.
# The command keeps every cell that still serves and names the gates it adds; the patch script compares
# the two netlists, and the layout ECO applies the difference to the base database.

source flow/settings.tcl
source flow/setup.tcl
read_db $::env(ECO_BASE)/routed.odb
source flow/wires.tcl

update_netlist $::env(ECO_TARGET)
write_verilog -remove_cells [concat $fill_cells $tap_cell] $::env(ECO_PATCHED)
