# Libraries and corners, read by every stage before the design

# a derivative's own settings over the base's, in the order named
if {[info exists ::env(FLOW_VARIANT)]} {
  foreach variant $::env(FLOW_VARIANT) {
    source $variant
  }
}

set_thread_count $::env(THREADS)
set lib_dir $platform/lib/NLDM

# Slow for setup, fast for hold. Flops and clock gates come from LVT alone.
define_corners slow fast
foreach corner {slow fast} code {SS FF} {
  foreach group {INVBUF_LVT SIMPLE_LVT AO_LVT OA_LVT INVBUF_SLVT SIMPLE_SLVT AO_SLVT OA_SLVT} {
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${code}_nldm_2*.lib.gz]
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${code}_nldm_220123.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}
