# Mode func of the 1.1 GHz speed grade: core at 909 ps, ring at 100 MHz

set core_period 909
set ring_period 10000
set core_setup_uncertainty 30
set ring_setup_uncertainty 300
set core_scan_budget 400
set ring_scan_budget 4000
source constraints/clocks.sdc

# Scan shift is off in operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in operation, so the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

source constraints/electrical.sdc

source /opt/signoff/sdc.tcl
source constraints/core_ports.sdc
source constraints/ring_ports.sdc
source constraints/scan_ports.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
