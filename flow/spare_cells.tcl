# Spare cells, created with the netlist so that the starting utilization counts them. They are
# placed, tied and fixed after global placement (flow/spare_place.tcl).

source $spare_sites_file

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_count 0

foreach {spare_site recipe} $spare_sites {
  set index 0
  foreach {function count} [dict get $recipe gates] {
    set master [$db findMaster ${function}_ASAP7_75t_L]
    if {$master eq "NULL"} { error "spare site $spare_site names $function, which the library lacks" }
    for {set copy 0} {$copy < $count} {incr copy} {
      odb::dbInst_create $block $master "spares.$spare_site.[string tolower $function]_$index"
      incr index
      incr spare_count
    }
  }

  # Flops are scan flops on their clock's port net, so the tree takes them as sinks and the stitch
  # puts them on a chain. A synchronizer's pair is named as the other synchronizers are.
  set flops {}
  if {[dict exists $recipe synchronizer]} {
    set flops {stage_1 stage_2}
  } elseif {[dict exists $recipe flops]} {
    for {set flop 0} {$flop < [dict get $recipe flops]} {incr flop} { lappend flops flop_$flop }
  }
  set clock [[$block findBTerm [dict get $recipe clock]] getNet]
  foreach name $flops {
    set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] "spares.$spare_site.$name"]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $scan_enable
    incr spare_count
  }
}
puts "spare cells: $spare_count created at [expr {[llength $spare_sites] / 2}] sites"
