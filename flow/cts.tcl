# Clock tree

source [file join [file dirname [info script]] corners.tcl]
read_stage place_repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# Clear the middle row's gaps, where placement repair left some cells, and keep them clear until the end
set gaps [block_gaps]
detailed_placement
estimate_parasitics -placement

# Find the macros and their rows. A row is a set of macros whose heights overlap.
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
}
set rows {}
foreach box [lsort -real -index 1 $macros] {
  lassign $box left bottom right top
  set last [lindex $rows end]
  if {[llength $rows] && $bottom < [lindex $last 1]} {
    lset rows end [list [expr {min([lindex $last 0], $bottom)}] [expr {max([lindex $last 1], $top)}] [concat [lindex $last 2] [list $box]]]
  } else {
    lappend rows [list $bottom $top [list $box]]
  }
}

# Cut the core outside the macros into rectangles: the strips and bands between rows, and the gaps and
# openings between the macros of a row. A cell of the tree drives only loads in its own rectangle up to
# the gates, so that no local net wraps round a macro.
set rectangles {}
lassign $core_box core_left core_bottom core_right core_top
set y $core_bottom
foreach row $rows {
  lassign $row row_bottom row_top boxes
  if {$row_bottom > $y} {
    lappend rectangles [list $core_left $y $core_right $row_bottom]
  }
  set x $core_left
  foreach box [lsort -real -index 0 $boxes] {
    if {[lindex $box 0] > $x} {
      lappend rectangles [list $x $row_bottom [lindex $box 0] $row_top]
    }
    set x [lindex $box 2]
  }
  if {$x < $core_right} {
    lappend rectangles [list $x $row_bottom $core_right $row_top]
  }
  set y $row_top
}
if {$y < $core_top} {
  lappend rectangles [list $core_left $y $core_right $core_top]
}

# Find the rectangle that holds a point, or the nearest one for a pin on a macro's edge. Cells of
# the tree go only to rectangles that are open to placement.
proc rectangle_of {x y {open_only 0}} {
  set best 0
  set best_distance 1e9
  set i -1
  foreach box $::rectangles {
    incr i
    if {$open_only && $i in $::blocked_rectangles} {
      continue
    }
    lassign $box left bottom right top
    set distance [expr {max($left - $x, 0, $x - $right) + max($bottom - $y, 0, $y - $top)}]
    if {$distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  return $best
}

# Move a point that lies on a macro to the nearest free rectangle
proc free_point {x y} {
  lassign [lindex $::rectangles [rectangle_of $x $y 1]] left bottom right top
  return [list [expr {min(max($x, $left + 2), $right - 2)}] [expr {min(max($y, $bottom + 2), $top - 2)}]]
}

# Close the rectangles of the middle row's gaps to the tree's cells
set blocked_rectangles {}
foreach blockage $gaps {
  set box [$blockage getBBox]
  set i [rectangle_of [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  lappend blocked_rectangles $i
}
puts "cts: [llength $rows] macro rows, [llength $rectangles] free rectangles, [llength $blocked_rectangles] of them closed"

# Output and clock input of a clock cell
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc input_of {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
}

# Input capacitance at ss of a pin of a master, in pF
proc pin_load {master pin} {
  if {![dict exists $::pin_loads $master/$pin]} {
    dict set ::pin_loads $master/$pin [get_property [lindex [get_lib_pins */$master/$pin] 0] capacitance]
  }
  return [dict get $::pin_loads $master/$pin]
}
set pin_loads {}

# Place and load of a clock pin: the pin itself on a macro, the cell's centre elsewhere
proc pin_point {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set box [expr {[$master isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [pin_load [$master getName] [[$iterm getMTerm] getName]]]
}

# Estimate the wire of a net from a driver to points {pin x y load}: the half perimeter for a few
# places, more where many places spread over an area
proc wire_length {points driver} {
  set places [lsort -unique [concat [lmap point $points {format "%.0f %.0f" [lindex $point 1] [lindex $point 2]}] [list [format "%.0f %.0f" {*}$driver]]]]
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {max($width + $height, 0.8 * sqrt(([llength $places] - 1) * $width * $height) + 0.5 * ($width + $height))}]
}

# Place the driver of points at their centre, or at an anchor
proc driver_point {points anchor} {
  if {[llength $anchor]} {
    return $anchor
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / [llength $points]}]
  return [free_point $x $y]
}

# Load of a net from a driver to points, with wire at 0.3 fF a micron, the kit update's met3 and met4
# with their vias
proc net_load {points driver} {
  return [expr {0.0003 * [wire_length $points $driver] + [tcl::mathop::+ {*}[lmap point $points {lindex $point 3}]]}]
}

# Split points into groups whose net stays within a load, halving each group across its longer side
proc split_by_load {points load {anchor {}}} {
  if {[llength $points] == 1 || [net_load $points [driver_point $points $anchor]] <= $load} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_load [lrange $sorted 0 $half-1] $load $anchor] [split_by_load [lrange $sorted $half end] $load $anchor]]
}

# Make a clock cell at a point, or take an existing one there, give it an output net of its own and
# connect points to it. Returns its input as a point.
proc drive_points {name cell point_list x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [odb::dbInst_create $block $master $name]
  } else {
    $inst swapMaster $master
  }
  set output [output_of $inst]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block clock_net_[incr ::clock_net_count]]
    $output connect $net
  }
  $net setSigType CLOCK
  foreach point $point_list {
    [lindex $point 0] connect $net
  }
  lassign [free_point $x $y] x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::tree_cells $name
  dict set ::tree_places $name [list $x $y]
  return [list [input_of $inst] $x $y [pin_load $cell [[[input_of $inst] getMTerm] getName]]]
}
set clock_net_count 0
set tree_cells {}
set tree_places {}

# Drive each group of points from a new cell, and return the new cells' inputs as points
proc drive_groups {groups cell prefix {anchor {}}} {
  set inputs {}
  foreach group $groups {
    lassign [driver_point $group $anchor] x y
    lappend inputs [drive_points ${prefix}_[incr ::clock_cell_count] $cell $group $x $y]
  }
  return $inputs
}
set clock_cell_count 0

# Group points within each free rectangle
proc by_rectangle {points} {
  set groups {}
  foreach point $points {
    dict lappend groups [rectangle_of [lindex $point 1] [lindex $point 2]] $point
  }
  return [dict values $groups]
}

# Sort the sinks of clk by the clock gate above them, and take them off their nets. The spare flops take
# leaves of their own, so that a spare island does not stretch the leaf nets of the registers around it.
set sink_groups {}
set gates {}
foreach iterm [[$block findNet clk] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    set gate [$inst getName]
    dict set gates $gate [list [[$inst findITerm GATE] getNet] [[$inst findITerm SCE] getNet]]
    dict set sink_groups $gate {}
    foreach load [$gated getITerms] {
      if {[$load isInputSignal]} {
        if {[string match *dlclkp* [[[$load getInst] getMaster] getName]]} {
          error "cts: clock gate $gate drives another clock gate"
        }
        dict lappend sink_groups $gate [pin_point $load]
        $load disconnect
      }
    }
    odb::dbNet_destroy $gated
  } elseif {[string match spare_* [$inst getName]]} {
    dict lappend sink_groups spare [pin_point $iterm]
  } else {
    dict lappend sink_groups ungated [pin_point $iterm]
  }
  $iterm disconnect
}

# Cells and loads of each level, from the registers up
set leaf_cell sky130_fd_sc_hd__clkbuf_8
set leaf_load 0.055
set gate_cell sky130_fd_sc_hd__sdlclkp_4
set ungated_cell sky130_fd_sc_hd__clkbuf_4
set gate_load 0.08
set tap_cell sky130_fd_sc_hd__clkinv_16
set tap_load 0.2
set upper_cell sky130_fd_sc_hd__clkinv_16
set end_load 0.25

# Drive the registers of each gate in each rectangle from leaves, and the leaves from copies of the
# gate. Every copy is the same sdlclkp with the gate's own enable and test enable, and the first one
# is the gate itself. Ungated registers take a buffer in the gate's place.
set gate_inputs {}
dict for {group sinks} $sink_groups {
  set leaves {}
  foreach members [by_rectangle $sinks] {
    lappend leaves {*}[drive_groups [split_by_load $members $leaf_load] $leaf_cell clock_leaf]
  }
  set copies 0
  foreach members [by_rectangle $leaves] {
    foreach leaf_group [split_by_load $members $gate_load] {
      lassign [driver_point $leaf_group {}] x y
      if {$group in {ungated spare}} {
        lappend gate_inputs [drive_points clock_ungated_[incr clock_cell_count] $ungated_cell $leaf_group $x $y]
        incr copies
        continue
      }
      set name [expr {$copies ? "${group}_copy$copies" : $group}]
      set input [drive_points $name $gate_cell $leaf_group $x $y]
      if {$copies} {
        lassign [dict get $gates $group] enable test_enable
        set inst [$block findInst $name]
        [$inst findITerm GATE] connect $enable
        [$inst findITerm SCE] connect $test_enable
      }
      lappend gate_inputs $input
      incr copies
    }
  }
  puts [format "cts: %-40s %5d sinks, %4d leaves, %3d gates or buffers" $group [llength $sinks] [llength $leaves] $copies]
}

# Bands: the free rectangles between macro rows that span the core. The trunk comes down from the
# clock pin to the band nearest to it, and a head for each band stands there.
set bands {}
foreach box $rectangles {
  lassign $box left bottom right top
  if {$right - $left > 0.9 * ($core_right - $core_left) && $top - $bottom > 100} {
    lappend bands $box
  }
}
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set bands [lsort -real -command {apply {{a b} {
  expr {abs(([lindex $a 1] + [lindex $a 3]) / 2 - $::pin_y) < abs(([lindex $b 1] + [lindex $b 3]) / 2 - $::pin_y) ? -1 : 1}
}}} $bands]
set head_point [list $pin_x [expr {([lindex $bands 0 1] + [lindex $bands 0 3]) / 2}]]

# Crossings of each macro row: the x of its gaps and of the free ends beside it
set crossings {}
foreach row $rows {
  lassign $row row_bottom row_top boxes
  set x $core_left
  set xs {}
  foreach box [lsort -real -index 0 $boxes] {
    if {[lindex $box 0] > $x} {
      lappend xs [expr {($x + [lindex $box 0]) / 2}]
    }
    set x [lindex $box 2]
  }
  if {$x < $core_right} {
    lappend xs [expr {($x + $core_right) / 2}]
  }
  lappend crossings [list $row_bottom $row_top $xs]
}

# Length of a route from a point on a band to a place, through a crossing of each macro row between
proc route_length {x y place_x place_y} {
  set at $x
  set length [expr {abs($place_y - $y)}]
  foreach crossing $::crossings {
    lassign $crossing bottom top xs
    if {$bottom >= min($y, $place_y) && $top <= max($y, $place_y)} {
      set best [lindex $xs 0]
      foreach gap $xs {
        if {abs($gap - $at) + abs($gap - $place_x) < abs($best - $at) + abs($best - $place_x)} {
          set best $gap
        }
      }
      set length [expr {$length + abs($best - $at)}]
      set at $best
    }
  }
  return [expr {$length + abs($place_x - $at)}]
}

# Ends of the branches: four along each band, at the centres of its quarters
set branch_depth 2
set parts [expr {1 << $branch_depth}]
set ends {}
set band_index 0
foreach band $bands {
  lassign $band left bottom right top
  for {set i 0} {$i < $parts} {incr i} {
    dict set ends [list $band_index $i] [list [expr {$left + ($i + 0.5) * ($right - $left) / $parts}] [expr {($bottom + $top) / 2}]]
  }
  incr band_index
}

# Hang each gate on the nearest end by route, and drive the gates of each end from taps
set end_loads {}
foreach input $gate_inputs {
  lassign $input pin x y
  set best {}
  dict for {end place} $ends {
    set length [route_length {*}$place $x $y]
    if {$best eq {} || $length < $best_length} {
      set best $end
      set best_length $length
    }
  }
  dict lappend end_loads $best $input
}
set tap_count 0
dict for {end members} $end_loads {
  set taps {}
  foreach group [by_rectangle $members] {
    lappend taps {*}[drive_groups [split_by_load $group $tap_load] $tap_cell clock_tap]
  }
  incr tap_count [llength $taps]
  set place [dict get $ends $end]
  dict set end_loads $end [drive_groups [split_by_load $taps $end_load $place] $upper_cell clock_end $place]
}
puts "cts: [llength $gate_inputs] gates and ungated buffers, $tap_count taps on [dict size $end_loads] branch ends"

# Build each band's branches from its middle: a pair of inverters at each branch point drives the two
# halves, down to the ends
proc build_branch {band first count} {
  lassign [lindex $::bands $band] left bottom right top
  set x [expr {$left + ($first + $count / 2.0) * ($right - $left) / $::parts}]
  set inputs {}
  set half [expr {$count / 2}]
  foreach start [list $first [expr {$first + $half}]] {
    if {$half == 1} {
      set loads [expr {[dict exists $::end_loads [list $band $start]] ? [dict get $::end_loads [list $band $start]] : {}}]
    } else {
      set loads [build_branch $band $start $half]
    }
    if {[llength $loads]} {
      lappend inputs [drive_points clock_branch_[incr ::clock_cell_count] $::upper_cell $loads $x [expr {($bottom + $top) / 2}]]
    }
  }
  return $inputs
}
set heads {}
for {set band 0} {$band < [llength $bands]} {incr band} {
  lappend heads [drive_points clock_head_[incr clock_cell_count] $upper_cell [build_branch $band 0 $parts] {*}$head_point]
}

# Drive the heads from the root at the clock pin
set root [drive_points clock_root $upper_cell $heads $pin_x $pin_y]
[lindex $root 0] connect [$block findNet clk]

# Legalize the tree. Where the rows at a cell's place are full, the legalizer can take it across a
# macro, so such a cell goes back to its place, moved 30 um into its rectangle, and is legalized again.
proc far_moves {} {
  set moves {}
  dict for {name place} $::tree_places {
    lassign [[[ord::get_db_block] findInst $name] getLocation] x y
    set distance [expr {abs($x / double($::dbu) - [lindex $place 0]) + abs($y / double($::dbu) - [lindex $place 1])}]
    if {$distance > 40} {
      lappend moves [list $name $distance]
    }
  }
  return $moves
}
detailed_placement
foreach move [far_moves] {
  lassign $move name distance
  lassign [dict get $tree_places $name] x y
  lassign [lindex $rectangles [rectangle_of $x $y]] left bottom right top
  set x [expr {$x + ($x < ($left + $right) / 2 ? 30 : -30)}]
  set y [expr {$y + ($y < ($bottom + $top) / 2 ? 30 : -30)}]
  lassign [free_point $x $y] x y
  [$block findInst $name] setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  puts [format "cts: %s went %.0f um in legalization, placed again at (%.1f, %.1f)" $name $distance $x $y]
}
detailed_placement
puts "cts: [llength [far_moves]] tree cells more than 40 um from their places"

# Build the tree of pclk, which serves the register file alone
clock_tree_synthesis -clk_nets pclk -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
  -root_buf sky130_fd_sc_hd__clkbuf_8 -max_slew 0.2 -max_skew 0.1 -no_timing
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $report_dir/cts_tree_built.rpt

# Clock pins below each cell of the tree, and the level of each cell
proc pins_below {name} {
  if {[dict exists $::pins_below $name]} {
    return [dict get $::pins_below $name]
  }
  set pins {}
  foreach iterm [[[output_of [[ord::get_db_block] findInst $name]] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [[$iterm getInst] getName]
    if {[dict exists $::level_of $load]} {
      lappend pins {*}[pins_below $load]
    } else {
      lappend pins [get_pins $load/[[$iterm getMTerm] getName]]
    }
  }
  dict set ::pins_below $name $pins
  return $pins
}
set level_of {}
foreach name $tree_cells {
  if {![regexp {^clock_([a-z]+)_} $name -> level]} {
    set level gate
  }
  dict set level_of $name $level
}
set pins_below {}
foreach name $tree_cells {
  pins_below $name
}

# Late arrival at ss below a cell of the tree, and the slew at its output. The late arrival is the one
# that 98% of the cell's clock pins meet, so that a few far pins do not hold a whole branch.
proc late_below {name} {
  set arrivals [lsort -real [lmap pin [dict get $::pins_below $name] {get_property $pin arrival_max_rise}]]
  return [lindex $arrivals [expr {int(0.98 * ([llength $arrivals] - 1))}]]
}

proc output_slew {name} {
  set pin [get_pins $name/[[[output_of [[ord::get_db_block] findInst $name]] getMTerm] getName]]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Trim early branches from the top down: a cell whose late clock pins are early takes the next size
# down of its kind, as long as they stay within the target and its output slew within a limit. The
# target is the arrival that 99.5% of the clock pins meet. A leaf keeps at most 0.18 ns of slew at ss
# on the placement's wire estimate, which holds its clock pins within 150 ps at tt on the routed wires,
# so a leaf of a few pins goes on to the two-stage delay cells rather than to a weaker buffer. At 0.19 ns
# seven clock pins of the pipelined netlist's layout read up to 161.8 ps at tt once routed. At 0.17 ns
# the larger leaves cost the ECO its setup margin (+0.013 ns on the derived wires).
set smaller {
  sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4
  sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2
  sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}
set slew_limits {head 0.35 branch 0.35 end 0.35 tap 0.35 gate 0.35 ungated 0.35 leaf 0.18}

# The SRAM views measure slew from 10% to 90%, so a cell that drives an SRAM clock pin keeps three
# quarters of the leaf limit
set memory_slew_limit 0.12
proc drives_memory {name} {
  foreach iterm [[[output_of [[ord::get_db_block] findInst $name]] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}
set all_pins [concat {*}[lmap name $tree_cells {expr {[dict get $level_of $name] eq "leaf" ? [dict get $pins_below $name] : [continue]}}]]
set sorted [lsort -real [lmap pin $all_pins {get_property $pin arrival_max_rise}]]
set target [lindex $sorted [expr {int(0.995 * ([llength $sorted] - 1))}]]
puts [format "cts: before trimming, clock pins from %.3f to %.3f ns at ss, target %.3f ns" [lindex $sorted 0] [lindex $sorted end] $target]
foreach level {head branch end tap gate ungated leaf} {
  set names [lmap name $tree_cells {expr {[dict get $level_of $name] eq $level ? $name : [continue]}}]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set tried {}
    foreach name $names {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {[dict exists $smaller $master] && [late_below $name] < $target - 0.05} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $smaller $master]]
        lappend tried [list $name $master]
      }
    }
    set kept 0
    foreach entry $tried {
      lassign $entry name master
      set slew_limit [dict get $slew_limits $level]
      if {[drives_memory $name]} {
        set slew_limit [expr {min($slew_limit, $memory_slew_limit)}]
      }
      if {[late_below $name] > $target || [output_slew $name] > $slew_limit} {
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
      } else {
        incr kept
      }
    }
    puts "cts: trim $level pass $pass, [llength $tried] cells tried, $kept made smaller"
    if {!$kept} {
      break
    }
  }
}
set sorted [lsort -real [lmap pin $all_pins {get_property $pin arrival_max_rise}]]
puts [format "cts: after trimming, clock pins from %.3f to %.3f ns at ss" [lindex $sorted 0] [lindex $sorted end]]

# Pad the branches that trimming left early, mostly the SRAM clock pins and the small groups of capture
# registers beside them, whose cells are at their smallest: a delay cell goes in front of each leaf or
# ungated buffer whose clock pins are all 0.15 ns or more early, the shortest one that brings them within
# reach of the target without passing it. With 0.25 ns the port 1 capture registers of the pipelined
# netlist stayed early enough to take the routed skew at ss to 0.59 to 0.62 ns.
set pads {
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}
set pad_count 0
foreach name $tree_cells {
  if {[dict get $level_of $name] ni {leaf ungated}} {
    continue
  }
  set early [lindex [lsort -real [lmap pin [dict get $pins_below $name] {get_property $pin arrival_max_rise}]] end]
  if {$early > $target - 0.15} {
    continue
  }
  set inst [$block findInst $name]
  set input [input_of $inst]
  set input_net [$input getNet]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $pads 0]] clock_pad_[incr pad_count]]
  set pad_net [odb::dbNet_create $block clock_pad_net_$pad_count]
  $input disconnect
  [$pad findITerm A] connect $input_net
  [output_of $pad] connect $pad_net
  $input connect $pad_net
  lassign [$inst getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  estimate_parasitics -placement
  foreach master $pads {
    $pad swapMaster [[ord::get_db] findMaster $master]
    if {[late_below $name] > $target - 0.1 || [output_slew [$pad getName]] > 0.35} {
      break
    }
  }
  if {[late_below $name] > $target} {
    set index [expr {max(0, [lsearch $pads [[$pad getMaster] getName]] - 1)}]
    $pad swapMaster [[ord::get_db] findMaster [lindex $pads $index]]
  }
  lappend tree_cells [$pad getName]
  dict set level_of [$pad getName] pad
}
estimate_parasitics -placement
set sorted [lsort -real [lmap pin $all_pins {get_property $pin arrival_max_rise}]]
puts [format "cts: %d delay cells in front of early branches, clock pins from %.3f to %.3f ns at ss" $pad_count [lindex $sorted 0] [lindex $sorted end]]
detailed_placement
estimate_parasitics -placement
report_clock_tree $report_dir/cts_tree_placement.rpt

# Keep later steps from sizing, moving or buffering the tree: its cells, the gates and every net from
# the clock pin to the registers
set tree_nets [list clk]
foreach name $tree_cells {
  lappend tree_nets [[[output_of [$block findInst $name]] getNet] getName]
}
set_dont_touch [get_cells $tree_cells]
set_dont_touch [get_nets $tree_nets]

# Route the nets above the leaves with double spacing on met3 and met4. Their coupling to the data
# wires beside them, which the estimates do not see, ran from 14% of a net's capacitance in the strips
# to 53% in the bands, and double spacing took the mean from 36% to 26%.
create_ndr -name clock_trunk -spacing {met3:met4 *2}
set trunk_count 0
foreach name $tree_cells {
  if {[dict get $level_of $name] ni {leaf pad}} {
    assign_ndr -ndr clock_trunk -net [[[output_of [$block findInst $name]] getNet] getName]
    incr trunk_count
  }
}
puts "cts: $trunk_count nets above the leaves take double spacing on met3 and met4"
global_route -allow_congestion
estimate_parasitics -global_routing
report_clock_tree $report_dir/cts_tree.rpt

# Stop after the tree for a trial of wire values
if {[info exists ::env(TREE_ONLY)]} {
  write_db $results_dir/cts_tree.odb
  exit 0
}

# Time the data paths against the built tree, with port budgets from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Mend slew and capacitance, then setup at ss
repair_design
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
detailed_placement

# Mend hold at ff with a margin, and count the area of the cells that it adds
proc cell_area {} {
  set area {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      dict set area [$inst getName] [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  return $area
}
estimate_parasitics -placement
set before [cell_area]
set names_before [cell_masters]
repair_timing -hold -hold_margin 0.1
write_hold_cells cts $names_before $report_dir/hold_cells_cts.txt
set after [cell_area]
set hold_area 0
dict for {name area} $after {
  if {![dict exists $before $name]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
set cell_total [tcl::mathop::+ {*}[dict values $after]]
set hold_share [format "cts: hold cells %.0f um2, %.2f %% of %.0f um2 of standard cells" $hold_area [expr {100 * $hold_area / $cell_total}] $cell_total]
puts $hold_share

# Legalize
detailed_placement
open_gaps $gaps
check_placement

# Report timing at both corners and the tree
estimate_parasitics -placement
set report [open $report_dir/cts.rpt w]
puts $report $hold_share
close $report
report_slacks cts $report_dir/cts.rpt
report_clock_tree $report_dir/cts_clock.rpt

write_db $results_dir/cts.odb
write_def $results_dir/cts.def
