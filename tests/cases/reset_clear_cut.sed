# Deliberately wrong netlist for the reset check: the core reset synchronizer's clear is tied off, so
# the core's logic never sees the reset and its control outputs stay unknown.
/ \\u_reset_sync_core\.stage_[12]\$_DFF_PN0_  (/,/;$/s/\.RESETN([^)]*)/.RESETN(1'b1)/
