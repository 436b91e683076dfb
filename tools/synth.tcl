# Synthesis of bi_flow_checker at the slow corner
# Words: output folder, then the RTL files in order.

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

set_thread_count $::env(THREADS)

# LVT first, so it sets the units and gives every flop and clock gate; SLVT only for logic
foreach group {INVBUF_LVT SIMPLE_LVT AO_LVT OA_LVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach group {INVBUF_SLVT SIMPLE_SLVT AO_SLVT OA_SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# DFFHQx4 has no scan twin, and scan flops come in at the floorplan.
# The fractional sizes are the kit's own bar against pin crowding.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers keep their names and polarity for the equivalence and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top bi_flow_checker $sources
read_sdc -read_dir /opt/signoff $::env(SYNTH_CONSTRAINTS)

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cells.rpt
write_netlist $out_dir/bi_flow_checker.v
