# Floorplan: scan flops, outline, macros, pins, taps and power grid

source flow/settings.tcl
set out $::env(BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
source flow/setup.tcl
source flow/checks.tcl

read_verilog $out/synth/bi_flow_checker.v
link_design bi_flow_checker
read_constraints $func_constraints

source flow/scan_swap.tcl
if {$spare_sites_file ne ""} { source flow/spare_cells.tcl }

# The outline was derived at the RTL freeze from the scan-inserted area at 56% utilization and 3:2, and
# is held since then, so the rows and sites are fixed. The utilization is reported against it.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} { set row_site [$lib findSite $site] }
}
set site_width [expr {double([$row_site getWidth]) / $dbu}]
set row_height [expr {double([$row_site getHeight]) / $dbu}]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
source flow/wires.tcl
set summary [format "core %.3f x %.3f um, cells and macros %.1f um2, utilization %.2f%%" \
  $core_width $core_height $cell_area [expr {100.0 * $cell_area / $core_width / $core_height}]]
puts $summary
file mkdir $out/reports
set report [open $out/reports/floorplan.rpt w]
puts $report $summary
close $report

# Macros in two rows flush with the north and south edges:
#   north  bank 0, bank 1, reporter FIFOs, bank 2, bank 3
#   south  bank 4, bank 5, snoop-filter tables, bank 6, bank 7
# Pins are on the west edge in R0, so MY faces them east. Banks 0, 1, 4 and 5 face east, the
# others west, and each centre pair faces the channel between them.
set flow_tables [dict create]
set reporter_names {}
set snoop_names {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^u_bank_([0-7])[./]} $name -> bank]} {
    dict lappend flow_tables $bank $inst
  } elseif {[string match u_reporter* $name]} {
    lappend reporter_names $name
  } elseif {[string match u_snoop_filter* $name]} {
    lappend snoop_names $name
  } else {
    error "macro $name belongs to no row"
  }
}
set tables_per_bank [expr {$table_pairs ? 2 : 1}]
dict for {bank tables} $flow_tables {
  if {[llength $tables] != $tables_per_bank} { error "bank $bank has [llength $tables] flow tables, not $tables_per_bank" }
}
if {[dict size $flow_tables] != 8 || [llength $reporter_names] != 2 || [llength $snoop_names] != 2} {
  error "expected 8 banks of flow tables, 2 FIFO macros and 2 snoop-filter tables"
}
set reporter_fifos [lmap name [lsort $reporter_names] { $block findInst $name }]
set snoop_tables [lmap name [lsort $snoop_names] { $block findInst $name }]

set macro_width [expr {double([[[lindex [dict get $flow_tables 0] 0] getMaster] getWidth]) / $dbu}]
if {!$table_pairs} {
  set bank_room [expr {($core_width - 6 * $macro_width - $centre_channel) / 4}]
  if {$bank_room < $centre_channel} {
    error "the room beside each flow table, $bank_room um, is narrower than the centre channel"
  }
  set north_row [list [dict get $flow_tables 0] MY [dict get $flow_tables 1] MY \
    [lindex $reporter_fifos 0] MY [lindex $reporter_fifos 1] R0 [dict get $flow_tables 2] R0 [dict get $flow_tables 3] R0]
  set south_row [list [dict get $flow_tables 4] MY [dict get $flow_tables 5] MY \
    [lindex $snoop_tables 0] MY [lindex $snoop_tables 1] R0 [dict get $flow_tables 6] R0 [dict get $flow_tables 7] R0]
  set offsets [list 0 [expr {$macro_width + $bank_room}] [expr {2 * ($macro_width + $bank_room)}] \
    [expr {3 * $macro_width + 2 * $bank_room + $centre_channel}] [expr {4 * $macro_width + 3 * $bank_room + $centre_channel}] \
    [expr {$core_width - $macro_width}]]
} else {
  # Each bank's two tables face each other across the bank's channel, the low half (index bit 7 low)
  # west and turned MY, the high half east in R0. Neighbouring banks' tables stand back to back with
  # no gap, since their backs carry no pins, so each row is four channels and the centre channel
  # between ten macros.
  set bank_channel [expr {($core_width - 10 * $macro_width - $centre_channel) / 4}]
  puts [format "bank channel %.3f um between tables, %.3f um of rows inside the halos" $bank_channel \
    [expr {$bank_channel - 2 * $macro_halo}]]
  if {$bank_channel < $centre_channel} {
    error "each bank's channel, $bank_channel um, is narrower than the centre channel"
  }
  proc pair {tables} {
    set low [lsearch -inline -glob -all [lmap table $tables { $table getName }] *u_table_low*]
    set high [lsearch -inline -glob -all [lmap table $tables { $table getName }] *u_table_high*]
    if {[llength $low] != 1 || [llength $high] != 1} { error "a bank's tables are not one low and one high: $low $high" }
    set block [ord::get_db_block]
    list [$block findInst $low] MY [$block findInst $high] R0
  }
  set north_row [concat [pair [dict get $flow_tables 0]] [pair [dict get $flow_tables 1]] \
    [lindex $reporter_fifos 0] MY [lindex $reporter_fifos 1] R0 [pair [dict get $flow_tables 2]] [pair [dict get $flow_tables 3]]]
  set south_row [concat [pair [dict get $flow_tables 4]] [pair [dict get $flow_tables 5]] \
    [lindex $snoop_tables 0] MY [lindex $snoop_tables 1] R0 [pair [dict get $flow_tables 6]] [pair [dict get $flow_tables 7]]]
  set offsets {}
  set left 0.0
  foreach gap [list $bank_channel 0 $bank_channel 0 $centre_channel 0 $bank_channel 0 $bank_channel 0] {
    lappend offsets $left
    set left [expr {$left + $macro_width + $gap}]
  }
}
# The placer puts a macro's pins on the M4 tracks, so each row is laid on that pitch inside the core.
set pin_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
# Where a derivative gives column phases, a macro moves to the nearest column of its phase on the
# common period of the sites and the M2 to M7 tracks, so that its pins meet the tracks as they did in
# the outline whose pins routed clean.
proc macro_column {inst left} {
  global macro_column_phase
  dict for {pattern phase} $macro_column_phase {
    if {[string match $pattern [$inst getName]]} {
      return [expr {$phase + round(($left - $phase) / 1.728) * 1.728}]
    }
  }
  if {[dict size $macro_column_phase]} { error "[$inst getName] has no column phase" }
  return $left
}
foreach {inst orient} $north_row offset $offsets {
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set bottom [expr {floor(($core_top - $height) / $pin_pitch) * $pin_pitch}]
  place_macro -macro_name [$inst getName] -location [list [macro_column $inst [expr {$core_left + $offset}]] $bottom] -orientation $orient
}
set bottom [expr {ceil($core_bottom / $pin_pitch) * $pin_pitch}]
foreach {inst orient} $south_row offset $offsets {
  place_macro -macro_name [$inst getName] -location [list [macro_column $inst [expr {$core_left + $offset}]] $bottom] -orientation $orient
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat {*}[dict values $flow_tables] $reporter_fifos $snoop_tables] {
  odb::dbBox_create $inst $halo $halo $halo $halo
  $inst setPlacementStatus FIRM
}
check_macros
if {$table_pairs} { source flow/table_channels.tcl }

# The middle band holds the ingress registers and the broadcast, so it is kept half empty.
set middle [expr {($core_bottom + $core_top) / 2}]
create_blockage -region [list $core_left [expr {$middle - $band_height / 2}] $core_right [expr {$middle + $band_height / 2}]] \
  -max_density $band_density

# pins by side, or at the places of a pin table where a derivative keeps another release's pins
set centre [expr {($core_left + $core_right) / 2}]
if {$pin_table ne ""} {
  source $pin_table
} else {
  proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
  }
  set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$middle - $lane_pin_span / 2}] [expr {$middle + $lane_pin_span / 2}]] \
    -pin_names [port_names {host0_valid host0_header[*] host1_valid host1_header[*]}]
  set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$middle - $lane_pin_span / 2}] [expr {$middle + $lane_pin_span / 2}]] \
    -pin_names [port_names {device0_valid device0_header[*] device1_valid device1_header[*]}]
  set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$centre - $event_pin_span / 2}] [expr {$centre + $event_pin_span / 2}]] \
    -pin_names [port_names {event_valid event_data[*] event_ready}]

  # South edge, from the centre out: clocks and resets, then the ring, then the test ports.
  set clock_end [expr {$clock_pin_span / 2}]
  set ring_end [expr {$clock_end + $ring_pin_span}]
  set test_end [expr {$ring_end + $test_pin_span}]
  set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$centre - $clock_end}] [expr {$centre + $clock_end}]] \
    -pin_names [port_names {core_clk core_rst_n ring_clk ring_rst_n}]
  set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$centre - $ring_end}] [expr {$centre - $clock_end}]] \
    -pin_names [port_names {ring_in_valid ring_in_data[*] ring_station_id[*]}]
  set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$centre + $clock_end}] [expr {$centre + $ring_end}]] \
    -pin_names [port_names {ring_out_valid ring_out_data[*]}]
  set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$centre - $test_end}] [expr {$centre - $ring_end}]] \
    -pin_names [port_names {scan_en test_mode scan_in[*]}]
  set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$centre + $ring_end}] [expr {$centre + $test_end}]] \
    -pin_names [port_names {scan_out[*]}]
  place_pins -hor_layers $edge_pin_layer -ver_layers $top_bottom_pin_layer
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/grid.tcl
check_supplies -floorplanning

write_db $out/floorplan.odb
write_def $out/floorplan.def
