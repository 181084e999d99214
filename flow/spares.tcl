# Spare cells and revision ties

source [file join [file dirname [info script]] settings.tcl]
read_stage pdn

set block [ord::get_db_block]
set database [ord::get_db]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Read the island's cells from the mix
set mix {}
set input [open [file join [file dirname [info script]] spare_mix.tsv]]
while {[gets $input line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] label master_name row high_pins clock islands
  set master [$database findMaster $master_name]
  if {$master eq "NULL" || $islands ni {all register_file}} {
    puts "spares: unreadable island cell: $line"
    exit 1
  }
  lappend mix [list $label $master $row [expr {$high_pins eq "-" ? {} : [split $high_pins ,]}] $clock $islands]
}
close $input

# Index the row pieces by height, and the sites that taps and macros hold
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_at {}
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Tell whether a span of a row piece is free
proc is_free {row x width} {
  global taken
  set box [$row getBBox]
  if {$x < [$box xMin] || $x + $width > [$box xMax]} {
    return 0
  }
  if {[dict exists $taken [$box yMin]]} {
    foreach span [dict get $taken [$box yMin]] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}

# Find the row piece at height y that holds x
proc row_piece {y x} {
  global rows_at
  if {![dict exists $rows_at $y]} {
    return NULL
  }
  foreach row [dict get $rows_at $y] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# Put a cell on the first free sites at or east of x in the row at height y, fixed, and return its end.
# A tie cell keeps a free site on either side, for the kit's npc.2 rule.
proc put_cell {inst y x} {
  global taken site_width
  set master [$inst getMaster]
  set padding [expr {[string match *conb* [$master getName]] ? $site_width : 0}]
  set width [expr {[$master getWidth] + 2 * $padding}]
  set row [row_piece $y $x]
  if {$row eq "NULL"} {
    return -1
  }
  set origin [[$row getBBox] xMin]
  set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
  for {set step 0} {$step < 400} {incr step} {
    if {[is_free $row $x $width]} {
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {$x + $padding}] $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr {$x + $width}]]
      return [expr {$x + $width}]
    }
    set x [expr {$x + $site_width}]
  }
  return -1
}

# Find the macro rows and the open spans beside them
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set halo_x_dbu [ord::microns_to_dbu $halo_x]
set halo_y_dbu [ord::microns_to_dbu $halo_y]
set macro_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set rows {}
foreach box [lsort -integer -index 1 $macro_rows] {
  lassign $box left bottom right top
  set last [lindex $rows end]
  if {[llength $rows] && $bottom < [lindex $last 1]} {
    lset rows end [list [expr {min([lindex $last 0], $bottom)}] [expr {max([lindex $last 1], $top)}] [concat [lindex $last 2] [list $box]]]
  } else {
    lappend rows [list $bottom $top [list $box]]
  }
}
if {[llength $rows] != 3} {
  puts "spares: found [llength $rows] macro rows, the plan has 3"
  exit 1
}

# Island rows and the spans they may use: the strips and the bands across the core, and at the height of
# each macro row its ends alone, since the gaps between the macros carry routes and drivers. A strip's
# islands take its two rows nearest the core edge, which the SRAM capture registers leave free.
set island_width [ord::microns_to_dbu 40]
set island_rows {}
lassign [lindex $rows 0] south_bottom south_top
lassign [lindex $rows 1] middle_bottom middle_top
lassign [lindex $rows 2] north_bottom north_top
set lowest [lindex [lsort -integer [dict keys $rows_at]] 0]
set highest [lindex [lsort -integer [dict keys $rows_at]] end]
lappend island_rows [list south_strip $lowest [list [list $core_left $core_right]]]
lappend island_rows [list north_strip [expr {$highest - $row_height}] [list [list $core_left $core_right]]]
foreach {name bottom top} [list south_band [expr {$south_top + $halo_y_dbu}] [expr {$middle_bottom - $halo_y_dbu}] \
  north_band [expr {$middle_top + $halo_y_dbu}] [expr {$north_bottom - $halo_y_dbu}]] {
  foreach share {0.25 0.75} {
    lappend island_rows [list $name [expr {$bottom + int($share * ($top - $bottom))}] [list [list $core_left $core_right]]]
  }
}
foreach row $rows name {south_row middle_row north_row} {
  lassign $row bottom top boxes
  set boxes [lsort -integer -index 0 $boxes]
  set spans [list [list $core_left [expr {[lindex $boxes 0 0] - $halo_x_dbu}]] \
    [list [expr {[lindex $boxes end 2] + $halo_x_dbu}] $core_right]]
  foreach share {0.1667 0.5 0.8333} {
    lappend island_rows [list $name [expr {$bottom + int($share * ($top - $bottom))}] $spans]
  }
}

# Island columns on an even pitch of about 150 um across the core
set columns [expr {round(double($core_right - $core_left) / [ord::microns_to_dbu 150])}]
set pitch [expr {double($core_right - $core_left) / $columns}]

# Snap a height to the bottom of the cell row that holds it
proc row_at {y} {
  global rows_at
  set best {}
  foreach height [lsort -integer [dict keys $rows_at]] {
    if {$height <= $y} {
      set best $height
    }
  }
  return $best
}

# Find the register file's place, in the north band below the north row's westmost gap, where the APB pins enter
set north_boxes [lsort -integer -index 0 [lindex $rows 2 2]]
set gap_x [expr {([lindex $north_boxes 0 2] + [lindex $north_boxes 1 0]) / 2}]

# Collect the island places, south to north and west to east
set anchors {}
foreach island_row [lsort -integer -index 1 $island_rows] {
  lassign $island_row region height spans
  set y [row_at $height]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {int($core_left + ($column + 0.5) * $pitch)}]
    foreach span $spans {
      if {$x - $island_width / 2 >= [lindex $span 0] && $x + $island_width / 2 <= [lindex $span 1]} {
        lappend anchors [list $region $x $y]
        break
      }
    }
  }
}

# Add an island at the west side of each gap between the macros of a row, at half its height, for the side
# pins' drivers and the repairs there, which the grid's rows leave over 250 um away
foreach row $rows name {south_row middle_row north_row} {
  lassign $row bottom top boxes
  set boxes [lsort -integer -index 0 $boxes]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set west [expr {[lindex $boxes $i-1 2] + $halo_x_dbu}]
    set east [expr {[lindex $boxes $i 0] - $halo_x_dbu}]
    if {$east - $west < $island_width} {
      puts "spares: the gap at [ord::dbu_to_microns $west] um in the $name is too narrow for an island"
      exit 1
    }
    lappend anchors [list ${name}_gap [expr {$west + $island_width / 2}] [row_at [expr {($bottom + $top) / 2}]]]
  }
}
set anchors [lsort -integer -index 1 $anchors]
set anchors [lsort -integer -index 2 $anchors]

# Give the five islands of the north band's upper row nearest the register file two more flops, on pclk.
# The register file spreads along that row, 600 um wide under the gap in a trial, and four islands
# left its west end 253 um from the nearest.
set upper_row [tcl::mathfunc::max {*}[lmap anchor $anchors {expr {[lindex $anchor 0] eq "north_band" ? [lindex $anchor 2] : [continue]}}]]
set by_distance [lsort -integer -index 1 [lmap anchor $anchors {
  expr {[lindex $anchor 0] eq "north_band" && [lindex $anchor 2] == $upper_row ? [list $anchor [expr {abs([lindex $anchor 1] - $gap_x)}]] : [continue]}
}]]
set register_file_islands [lmap entry [lrange $by_distance 0 4] {lindex $entry 0}]

# Build each island: a tie cell with its two nets, and every cell of the mix with its inputs on them
set report [open $report_dir/spares.txt w]
puts $report "# island region x_um y_um mix"
set index 0
set counts {}
foreach anchor $anchors {
  lassign $anchor region x y
  set kind [expr {$anchor in $register_file_islands ? "register_file" : "all"}]
  set prefix spare_$index
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set ends [lrepeat 3 [expr {$x - $island_width / 2}]]
  foreach entry $mix {
    lassign $entry label master row high_pins clock islands
    if {$islands eq "register_file" && $kind ne "register_file"} {
      continue
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$label]
    set row_y [expr {$y + $row * $row_height}]
    set end [put_cell $inst $row_y [lindex $ends $row]]
    if {$end < 0} {
      puts "spares: no room for ${prefix}_$label in $region at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $row_y])"
      exit 1
    }
    lset ends $row $end
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        continue
      }
      if {$label eq "tie"} {
        switch $pin {
          LO {$iterm connect $low}
          HI {$iterm connect $high}
        }
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$pin eq "CLK"} {
        $iterm connect [$block findNet $clock]
      } elseif {$pin in $high_pins} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }

    # Hold the gates and the tie. The flops stay free, since the tree builder moves their clock pins.
    if {![string match flop_* $label]} {
      $inst setDoNotTouch 1
    }
    dict incr counts $label
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  puts $report [format "%s %s %.2f %.2f %s" $prefix $region [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $kind]
  incr index
}
close $report
puts "spares: [llength $anchors] islands, [llength $register_file_islands] of them with flops on pclk too"
dict for {label count} $counts {
  puts [format "spares: %-10s %4d" $label $count]
}

# Hold the revision ties and their nets, so that no repair buffers, sizes or merges them. Global
# placement puts them beside their loads, and the next stage fixes them there.
set revision_ties [lmap inst [$block getInsts] {
  expr {[string match *revision* [$inst getName]] && [string match *conb* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
if {[llength $revision_ties] != 8} {
  puts "spares: found [llength $revision_ties] revision ties, the ID register has 8"
  exit 1
}
foreach inst $revision_ties {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

write_db $results_dir/spares.odb
puts "spares: [llength $anchors] islands placed and fixed, [llength $revision_ties] revision ties held"
