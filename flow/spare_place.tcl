# Spare cells: each site's cells in clusters around the centroid of its anchor registers, every
# input tied low by a tie of the cluster, fixed, and the gates and ties kept from repair. The flops
# stay free of dont_touch, which the tree builder refuses, and are held by their fixed place alone.

source $spare_sites_file

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# free room by row: fixed cells and macros with their halos are taken
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 0 $rows]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set right [$box xMax]
  set top [$box yMax]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set left [expr {$left - [$halo xMin]}]
    set bottom [expr {$bottom - [$halo yMin]}]
    set right [expr {$right + [$halo xMax]}]
    set top [expr {$top + [$halo yMax]}]
  }
  foreach row $rows {
    lassign $row row_bottom row_top
    if {$row_bottom < $top && $row_top > $bottom} { dict lappend taken $row_bottom [list $left $right] }
  }
}

# Best lower-left corner for a run of this width near a point, as {cost x row}.
proc spare_spot {width x y} {
  global rows taken
  set best {}
  foreach row $rows {
    lassign $row row_bottom row_top row_left row_right orient site_width
    set distance_y [expr {abs(($row_bottom + $row_top) / 2 - $y)}]
    if {$distance_y > 12000} continue
    set blocked [lsort -integer -index 0 [expr {[dict exists $taken $row_bottom] ? [dict get $taken $row_bottom] : {}}]]
    set start $row_left
    foreach interval [concat $blocked [list [list $row_right $row_right]]] {
      lassign $interval block_left block_right
      set end [expr {min($block_left, $row_right)}]
      if {$end - $start >= $width} {
        set want [expr {max($start, min($end - $width, $x - $width / 2))}]
        set sites [expr {int(ceil(double($want - $row_left) / $site_width))}]
        set left [expr {$row_left + $sites * $site_width}]
        if {$left + $width > $end} { set left [expr {$left - $site_width}] }
        if {$left >= $start} {
          set cost [expr {abs($left + $width / 2 - $x) + $distance_y}]
          if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $left $row] }
        }
      }
      set start [expr {max($start, $block_right)}]
    }
  }
  return $best
}

set report [open $out/reports/spare_cells.rpt w]
puts $report "site          anchor (um)      cluster  place (um)        cells  from anchor (um)"
set pi [expr {acos(-1)}]
foreach {spare_site recipe} $spare_sites {
  # anchor: centroid of the site's registers
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    foreach pattern [dict get $recipe anchor] {
      if {[string match $pattern $name] && ![string match spares.* $name]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
  }
  if {![llength $xs]} { error "spare site $spare_site: no register matches [dict get $recipe anchor]" }
  set anchor_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set anchor_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  # the site's cells, dealt out by function so that every cluster has a share of each
  set gates {}
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match "spares.$spare_site.*" [$inst getName]]} continue
    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend flops $inst
    } else {
      lappend gates [list [[$inst getMaster] getName] [$inst getName] $inst]
    }
  }
  set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
  set count [dict get $recipe clusters]
  set clusters [lrepeat $count {}]
  set index 0
  foreach gate [lsort -index 1 [lsort -index 0 $gates]] {
    lset clusters [expr {$index % $count}] [concat [lindex $clusters [expr {$index % $count}]] [list [lindex $gate 2]]]
    incr index
  }
  set index 0
  foreach flop $flops {
    set cluster [expr {[dict exists $recipe synchronizer] ? 0 : ($index * $count) / [llength $flops]}]
    lset clusters $cluster [concat [lindex $clusters $cluster] [list $flop]]
    incr index
  }

  for {set cluster 0} {$cluster < $count} {incr cluster} {
    set cells [lindex $clusters $cluster]
    set tie [odb::dbInst_create $block $tie_master "spares.$spare_site.tie_$cluster"]
    set middle [expr {[llength $cells] / 2}]
    set cells [linsert $cells $middle $tie]
    set width 0
    foreach inst $cells { incr width [[$inst getMaster] getWidth] }
    if {$count == 1} {
      set x $anchor_x
      set y $anchor_y
    } else {
      set radius [expr {round([lindex $spare_radii [expr {$cluster % [llength $spare_radii]}]] * $dbu)}]
      set angle [expr {2 * $pi * ($cluster + 0.5) / $count}]
      set x [expr {round($anchor_x + $radius * cos($angle))}]
      set y [expr {round($anchor_y + $radius * sin($angle))}]
    }
    set spot [spare_spot $width $x $y]
    if {![llength $spot]} { error "spare site $spare_site: no room for cluster $cluster near $x $y" }
    lassign $spot cost left row
    lassign $row row_bottom row_top row_left row_right orient
    dict lappend taken $row_bottom [list $left [expr {$left + $width}]]

    set net [odb::dbNet_create $block "spares.$spare_site.tie_${cluster}_low"]
    [$tie findITerm L] connect $net
    set place $left
    foreach inst $cells {
      $inst setOrient $orient
      $inst setLocation $place $row_bottom
      $inst setPlacementStatus FIRM
      incr place [[$inst getMaster] getWidth]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
          $iterm connect $net
        }
      }
      if {[[$inst getMaster] findMTerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
    }
    $net setDoNotTouch 1
    set centre_x [expr {$left + $width / 2}]
    set centre_y [expr {($row_bottom + $row_top) / 2}]
    puts $report [format "%-12s  %6.1f %6.1f    %7d  %6.1f %6.1f    %5d  %6.1f" $spare_site \
      [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}] $cluster \
      [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [llength $cells] \
      [expr {(abs($centre_x - $anchor_x) + abs($centre_y - $anchor_y)) / double($dbu)}]]
  }
}
close $report
puts "spare cells: placed, tied and fixed (reports/spare_cells.rpt)"
