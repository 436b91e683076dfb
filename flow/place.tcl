# Placement: global placement, scan stitch, repair and detailed placement

source flow/settings.tcl
set out $::env(BUILD)
source flow/setup.tcl
source flow/checks.tcl

read_db $out/floorplan.odb
source flow/wires.tcl
read_constraints $func_constraints

global_placement -timing_driven -density $place_density

repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L

# one tie for each register file's write mask
# The tie repair gives every pin a tie of its own. The masks are constant, and their 64 pins lie in one
# column on the macro's pin edge, so the tie in the middle of that column serves them all.
if {$shared_mask_ties} {
  set block [ord::get_db_block]
  set removed_ties 0
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  foreach macro $macros {
    set pins [lmap iterm [$macro getITerms] { expr {[string match wmask_in* [[$iterm getMTerm] getName]] ? $iterm : [continue]} }]
    set ties [lmap pin $pins { [[$pin getNet] getFirstOutput] getInst }]
    set masters [lsort -unique [lmap tie $ties { [$tie getMaster] getName }]]
    if {[llength $pins] != 64 || [llength $masters] != 1 || ![string match TIE* [lindex $masters 0]]} {
      error "[$macro getName]: write mask is not 64 pins on one kind of tie ($masters)"
    }
    set ties [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $ties]
    set kept [lindex $ties 32]
    set net [[$kept getFirstOutput] getNet]
    foreach pin $pins {
      set tie [[[$pin getNet] getFirstOutput] getInst]
      if {$tie eq $kept} continue
      if {[llength [[$pin getNet] getITerms]] != 2} {
        error "[$macro getName]: tie [$tie getName] drives more than its mask pin"
      }
      set old [$pin getNet]
      $pin disconnect
      $pin connect $net
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
      incr removed_ties
    }
    # the repairs would give each pin its own tie again
    $kept setDoNotTouch 1
    $net setDoNotTouch 1
  }
  puts "write masks: $removed_ties ties removed, one kept for each register file"
}

if {$spare_sites_file ne ""} { source flow/spare_place.tcl }
source flow/scan_stitch.tcl
global_placement -incremental -density $place_density

# The band's partial blockage steers global placement only. The legalizer takes the taps under it
# for cells outside the rows, so it is lifted here.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer

# The port buffering skips scan_en, whose net holds the fixed scan-out gates, and a later repair may
# leave logic on the pin, so scan_en gets its own buffer by the pin here.
if {$scan_enable_buffer} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  set loads [[$port getNet] getITerms]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_buffer_cell] scan_en_buffer]
  set net [odb::dbNet_create $block scan_en_buffered]
  foreach load $loads {
    set fixed [[$load getInst] isDoNotTouch]
    [$load getInst] setDoNotTouch 0
    $load disconnect
    $load connect $net
    [$load getInst] setDoNotTouch $fixed
  }
  [$buffer findITerm A] connect [$port getNet]
  [$buffer findITerm Y] connect $net
  set pin [$port getBBox]
  $buffer setLocation [$pin xMin] [expr {max([$pin yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts "scan_en: [llength $loads] loads behind its port buffer"
}

# Where a derivative asks for it, the nets between the ports and their buffers are kept whole, since
# a later setup repair may take out a port's buffer and leave logic on the pin. The clock ports are
# left to the tree, and ports that the port buffering skips (test_mode, held by case analysis) keep
# their loads.
if {$keep_port_buffers} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set kept_nets 0
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$port getName] in $clock_ports} continue
    if {[llength [$net getITerms]] == 0} continue
    if {[llength [$net getITerms]] != 1} {
      puts "port [$port getName] reaches [llength [$net getITerms]] pins and has no buffer of its own to keep"
      continue
    }
    $net setDoNotTouch 1
    incr kept_nets
  }
  puts "port nets kept whole: $kept_nets"
}

repair_design
if {$loop_setup_margin > 0} { set_loop_margin $loop_setup_margin }
repair_timing -setup
if {$loop_setup_margin > 0} { set_loop_margin 0 }
detailed_placement
global_connect

check_placement -verbose
check_macros
check_supplies
check_constraints

estimate_parasitics -placement
set stage placed
source flow/timing_reports.tcl

write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v
