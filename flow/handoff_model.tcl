# Hand-off timing model and parasitics of one corner

source flow/settings.tcl
source flow/checks.tcl

set source $::env(HANDOFF_SOURCE)
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_WORK)
set corner $::env(HANDOFF_CORNER)

# This session loads its own corner alone. With several corners loaded, the fast model takes the
# slow corner's clock-to-output, which would hide hold misses at the top.
set_thread_count $::env(THREADS)
set lib_dir $platform/lib/NLDM
set code [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
foreach group {INVBUF_LVT SIMPLE_LVT AO_LVT OA_LVT INVBUF_SLVT SIMPLE_SLVT AO_SLVT OA_SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${code}_nldm_2*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${code}_nldm_220123.lib
# The register files have a typical view only, which serves at every corner.
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_db $source/routed.odb
source flow/wires.tcl
set top [[ord::get_db_block] getName]

# The kit's extraction rules hold one model, so the wires are the same at every corner and only the
# cells differ. The model is timed on the SPEF as written.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef

# The model is timed from the func view without its driving cells. The timing model counts the
# clock port's driver into every arc (about 25 ps), and the chip's own drivers come in at the top.
set func [open $views/${top}_func.sdc]
set text [string map [list "\\\n" " "] [read $func]]
close $func
set kept {}
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {!$dropped || [string match *set_driving_cell* [join $kept]]} {
  error "$views/${top}_func.sdc: the driving cells could not be taken out ($dropped lines dropped)"
}
file mkdir $work
set model_sdc $work/${top}_func_model_$corner.sdc
set file [open $model_sdc w]
puts $file [join $kept "\n"]
close $file
puts "$model_sdc: $dropped set_driving_cell lines dropped"
read_constraints $model_sdc
check_constraints

write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
