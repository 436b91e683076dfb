# Hand-off abstract and netlists of the routed database

source flow/settings.tcl
source flow/setup.tcl

set source $::env(HANDOFF_SOURCE)
set views $::env(HANDOFF_VIEWS)

read_db $source/routed.odb
set top [[ord::get_db_block] getName]

write_abstract_lef $views/$top.lef

# The plain netlist leaves out fill and taps as the flow's own netlist does. The one with supplies
# keeps them, because their supply pins are part of the layout.
write_verilog -remove_cells [concat $fill_cells $tap_cell] $views/$top.v
write_verilog -include_pwr_gnd $views/${top}_pg.v
