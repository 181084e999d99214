# Area held by placement blockages

set database $::env(BLOCKAGE_DATABASE)
if {![file isfile $database]} {
  puts "blocked_area: no database $database"
  exit 2
}
puts "blocked_area: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Halos of the layout settings
set text [read [set file [open [file join [file dirname [info script]] .. flow settings.tcl]]]]
close $file
if {![regexp -line {^set halo_x ([0-9.]+)} $text -> halo_x] || ![regexp -line {^set halo_y ([0-9.]+)} $text -> halo_y]} {
  puts "blocked_area: no halos in the layout settings"
  exit 2
}

proc clip {box} {
  global core_box
  lassign $box left bottom right top
  set left [expr {max($left, [lindex $core_box 0])}]
  set bottom [expr {max($bottom, [lindex $core_box 1])}]
  set right [expr {min($right, [lindex $core_box 2])}]
  set top [expr {min($top, [lindex $core_box 3])}]
  if {$right <= $left || $top <= $bottom} {
    return {}
  }
  return [list $left $bottom $right $top]
}

# Area of the union of some boxes, less the part that lies in other boxes, by cutting the plane at every edge
proc union_area {boxes {less {}}} {
  set xs {}
  set ys {}
  foreach box [concat $boxes $less] {
    lassign $box left bottom right top
    lappend xs $left $right
    lappend ys $bottom $top
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
      set inside 0
      foreach box $boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        continue
      }
      foreach box $less {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
          set inside 0
          break
        }
      }
      if {$inside} {
        set area [expr {$area + double([lindex $xs $i] - [lindex $xs $i-1]) * ([lindex $ys $j] - [lindex $ys $j-1])}]
      }
    }
  }
  return [expr {$area / $::dbu / $::dbu}]
}

# Macros with their halos
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend keep_outs [clip [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]]
}
if {[llength $keep_outs] == 0} {
  puts "blocked_area: no macros in $database"
  exit 2
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - [union_area $keep_outs]}]
puts [format "blocked_area: core %.0f um2, %d macros with halos %.0f um2, %.0f um2 outside them" \
  $core_area [llength $keep_outs] [expr {$core_area - $free_area}] $free_area]

# Area of each blockage outside macros and halos, and the share of it that is closed to spreading
set blockages {}
foreach blockage [$block getBlockages] {
  set box [[$blockage getBBox] getBox]
  set clipped [clip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  if {$clipped eq {}} {
    continue
  }
  set closed_share 100.0
  if {[$blockage isSoft]} {
    set closed_share 0.0
  } elseif {[$blockage getMaxDensity] > 0} {
    set closed_share [expr {100.0 - [$blockage getMaxDensity]}]
  }
  set outside [union_area [list $clipped] $keep_outs]
  lassign $clipped left bottom right top
  puts [format "blocked_area: blockage (%.2f, %.2f) to (%.2f, %.2f) um, %.0f um2 outside macros and halos, %.0f %% closed" \
    [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$right / double($dbu)}] [expr {$top / double($dbu)}] \
    $outside $closed_share]
  lappend blockages [list $clipped $closed_share]
}
set held [union_area [lmap entry $blockages {expr {[lindex $entry 1] > 0 ? [lindex $entry 0] : [continue]}}] $keep_outs]
set closed 0.0
foreach entry $blockages {
  lassign $entry box closed_share
  set closed [expr {$closed + $closed_share / 100.0 * [union_area [list $box] $keep_outs]}]
}
set open_area [expr {$free_area - $closed}]
puts [format "blocked_area: %d blockages hold %.0f um2 (%.3f mm2, %.1f %% of the area outside macros and halos), of which %.0f um2 is closed" \
  [llength $blockages] $held [expr {$held / 1e6}] [expr {100 * $held / $free_area}] $closed]
puts [format "blocked_area: %.0f um2 (%.3f mm2) stays open to spreading" $open_area [expr {$open_area / 1e6}]]

# Density of the open area at the synthesized cell area, and at the placed one with the taps
proc report_density {label area} {
  global free_area open_area
  puts [format "blocked_area: %s %.0f um2, %.1f %% of the area outside macros and halos, %.1f %% of the open area" \
    $label $area [expr {100 * $area / $free_area}] [expr {100 * $area / $open_area}]]
}
if {[info exists ::env(CELLS_REPORT)] && $::env(CELLS_REPORT) ne ""} {
  if {![file isfile $::env(CELLS_REPORT)]} {
    puts "blocked_area: no cell report $::env(CELLS_REPORT)"
    exit 2
  }
  set file [open $::env(CELLS_REPORT)]
  set text [read $file]
  close $file
  if {![regexp -line {^cell_area_um2 ([0-9.]+)$} $text -> cell_area]} {
    puts "blocked_area: no cell_area_um2 line in $::env(CELLS_REPORT)"
    exit 2
  }
  report_density "synthesized cells" $cell_area
}
if {[info exists ::env(PLACED_REPORT)] && $::env(PLACED_REPORT) ne ""} {
  if {![file isfile $::env(PLACED_REPORT)]} {
    puts "blocked_area: no placement report $::env(PLACED_REPORT)"
    exit 2
  }
  set file [open $::env(PLACED_REPORT)]
  set text [read $file]
  close $file
  if {![regexp -line {^utilization .*\(cells ([0-9.]+) um2 and taps ([0-9.]+) um2} $text -> cells taps]} {
    puts "blocked_area: no utilization line in $::env(PLACED_REPORT)"
    exit 2
  }
  report_density "placed cells and taps" [expr {$cells + $taps}]
}
