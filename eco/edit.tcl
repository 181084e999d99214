# Replace the banned cells and repair

source [file join [file dirname [info script]] settings.tcl]
read_eco $base_database
read_update_spef $eco_dir/base
set block [ord::get_db_block]
set db [ord::get_db]
set report_file $report_dir/eco_edit.rpt
file delete $report_file

# Note each cell's master, place and status, and each net's pin count, to find what the ECO changes.
# Fill cells are left out, since they are taken out and put back.
set base_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set base_nets {}
foreach net [$block getNets] {
  dict set base_nets [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# Open the routes to edits. The base was routed with some gcell edges over capacity at the mouths of the
# middle row's gaps, and the incremental route must accept that too, or it clears them by sending the
# untouched nets there round the row, millimetres out of their way.
remove_fillers
global_route -start_incremental -allow_congestion

# Latest late arrival at an input pin, rising or falling
proc latest_arrival {inst pin} {
  set sta_pin [sta::find_pin [$inst getName]/$pin]
  set rise [get_property $sta_pin arrival_max_rise]
  set fall [get_property $sta_pin arrival_max_fall]
  return [expr {max([string is double -strict $rise] ? $rise : -1e9, [string is double -strict $fall] ? $fall : -1e9)}]
}

# Make a cell beside a place, in the orientation of its row, joined to nets by pin, and return it
set eco_count 0
proc add_cell {master_name x y pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master eco_cell_[incr ::eco_count]]
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc add_net {} {
  return [odb::dbNet_create [ord::get_db_block] eco_net_[incr ::eco_count]]
}

# Size of a banned cell, which its replacement's output stage keeps
proc drive_of {master_name} {
  regexp {_(\d+)$} $master_name -> drive
  return $drive
}

# Replace each banned cell with allowed cells of the same function beside it. A three-input xor or xnor
# becomes two two-input cells, with its latest input on the second, and a mux4 a tree of three mux2.
# The two small delay gates become the delay cell nearest above them in delay at ss (dlymetal6s6s_1,
# 0.39 ns against 0.32 and 0.35 ns), and clkbuf_16 two clkbuf_8 that share its loads.
set replaced {}
set replaced_nets {}
set delay_replacements {}
foreach inst [banned_instances] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      if {[$iterm getNet] ne "NULL"} {
        dict set replaced_nets [[$iterm getNet] getName] 1
      }
    }
  }
  set drive [drive_of $master_name]
  set kind [lindex [regexp -inline {__([a-z0-9]+?)(_\d+)?$} $master_name] 1]
  switch -glob $master_name {
    *__xor3_* -
    *__xnor3_* {
      set inputs [lsort -real -index 1 [lmap pin {A B C} {list $pin [latest_arrival $inst $pin]}]]
      lassign [lmap entry $inputs {lindex $entry 0}] first second last
      set second_cell [expr {[string match *xnor3* $master_name] ? "xnor2" : "xor2"}]
      set output_pin [expr {$second_cell eq "xnor2" ? "Y" : "X"}]
      set inner [add_net]
      odb::dbInst_destroy $inst
      set first_cell [add_cell sky130_fd_sc_hd__xor2_1 $x $y [dict create A [dict get $nets $first] B [dict get $nets $second] X $inner]]

      # Keep the second stage inside the banned cell's place, with the largest drive up to its own that
      # fits. A larger one overhangs, and the dense rows around sent it up to 97 um away in a trial.
      set room [expr {$x + $width - [[$first_cell getBBox] xMax]}]
      set second_drive 1
      foreach size {4 2} {
        if {$size <= $drive && [[$db findMaster sky130_fd_sc_hd__${second_cell}_$size] getWidth] <= $room} {
          set second_drive $size
          break
        }
      }
      add_cell sky130_fd_sc_hd__${second_cell}_$second_drive [[$first_cell getBBox] xMax] $y \
        [dict create A $inner B [dict get $nets $last] $output_pin [dict get $nets X]]
    }
    *__mux4_* {
      set low [add_net]
      set high [add_net]
      odb::dbInst_destroy $inst
      add_cell sky130_fd_sc_hd__mux2_1 $x $y [dict create A0 [dict get $nets A0] A1 [dict get $nets A1] S [dict get $nets S0] X $low]
      add_cell sky130_fd_sc_hd__mux2_1 [expr {$x + $width / 3}] $y [dict create A0 [dict get $nets A2] A1 [dict get $nets A3] S [dict get $nets S0] X $high]
      add_cell sky130_fd_sc_hd__mux2_$drive [expr {$x + 2 * $width / 3}] $y [dict create A0 $low A1 $high S [dict get $nets S1] X [dict get $nets X]]
    }
    *__dlygate4sd1_* -
    *__dlygate4sd2_* {
      odb::dbInst_destroy $inst
      lappend delay_replacements [add_cell sky130_fd_sc_hd__dlymetal6s6s_1 $x $y [dict create A [dict get $nets A] X [dict get $nets X]]]
    }
    *__clkbuf_16 {
      # Split the loads by place, along the longer side of their box
      set loads {}
      foreach iterm [[dict get $nets X] getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found load_x load_y
          lappend loads [list $iterm $load_x $load_y]
        }
      }
      set xs [lmap load $loads {lindex $load 1}]
      set ys [lmap load $loads {lindex $load 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set loads [lsort -real -index $axis $loads]
      set second_net [add_net]
      $second_net setSigType CLOCK
      odb::dbInst_destroy $inst
      add_cell sky130_fd_sc_hd__clkbuf_8 $x $y [dict create A [dict get $nets A] X [dict get $nets X]]
      add_cell sky130_fd_sc_hd__clkbuf_8 [expr {$x + $width / 2}] $y [dict create A [dict get $nets A] X $second_net]
      foreach load [lrange $loads [expr {[llength $loads] / 2}] end] {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $second_net
      }
    }
  }
  dict incr replaced $kind
}
set line "eco: replaced [join [lmap {kind count} $replaced {format "%d %s" $count $kind}] {, }]"
if {![dict size $replaced]} {
  set line "eco: no banned cell to replace"
}
puts $line
set report [open $report_file a]
puts $report $line
close $report

# Legalize the replacements before they are timed, with every base cell locked. Repair legalizes them
# only after timing their nets, and it moved second stages that overhung their place by tens of microns in
# a trial.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Copy an extraction without the nets of a list, compressed
proc copy_spef_without {source target names} {
  set input [open $source]
  set output [open $target w]
  zlib push gzip $output
  set skipped {}
  set in_map 0
  set dropping 0
  while {[gets $input line] >= 0} {
    if {$dropping} {
      if {$line eq "*END"} {
        set dropping 0
      }
      continue
    }
    if {[string match {\*D_NET *} $line]} {
      if {[dict exists $skipped [lindex [split $line] 1]]} {
        set dropping 1
        continue
      }
    } elseif {$line eq "*NAME_MAP"} {
      set in_map 1
    } elseif {$in_map && [regexp {^(\*\d+) (.*)$} $line -> index name]} {
      if {[dict exists $names [string map {\\ {}} $name]]} {
        dict set skipped $index 1
      }
    } else {
      set in_map 0
    }
    puts $output $line
  }
  close $input
  close $output
  return [dict size $skipped]
}

# Estimate the wires of the new nets and of the replaced cells' nets from the placement, and keep the
# extracted base wires for the rest. Without it the new nets carry no wire, and setup repair places
# buffers far from their loads. The base's extraction joins the replaced cells' nets at the pins of the
# cells that are gone, so the timer would see no wire behind the new drivers.
estimate_parasitics -placement
foreach corner {ss ff} {
  set dropped [copy_spef_without $eco_dir/base_$corner.spef $eco_dir/edit_$corner.spef.gz $replaced_nets]
  read_spef -corner $corner $eco_dir/edit_$corner.spef.gz
  file delete $eco_dir/edit_$corner.spef.gz
}
puts "eco: $dropped nets of the replaced cells estimated from the placement"

# Faster size of each tree cell's kind, and the delay cells that pad the early branches back to a buffer
set faster {
  sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4
  sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4
  sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8
  sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
  sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
}

# Bring the clock pins of clk under the insertion cap at ss on the derived wires, 0.05 ns inside it.
# The tree is dont_touch from the flow, so each cell is freed only while it is resized. A tree cell above late pins takes its next faster size, from the cells above the most late pins down,
# and keeps it only while the latest pin of the whole clock comes earlier. Early branches are left as
# they are, so that skew does not grow.
set tree [find_clock_tree clk]
set latest [latest_of $clock_pins]
puts [format "eco: clk insertion %.3f ns at ss before rebalancing, %d tree cells, %d clock pins" $latest [llength $tree] [llength $clock_pins]]
set resized_tree 0
for {set round 1} {$round <= 20 && $latest > $insertion_target} {incr round} {
  set candidates {}
  foreach inst $tree {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $faster $master_name]} {
      continue
    }
    set late 0
    foreach pin [dict get $sinks [$inst getName]] {
      if {[get_property $pin arrival_max_rise] > $insertion_target} {
        incr late
      }
    }
    if {$late} {
      lappend candidates [list $inst $late]
    }
  }
  set kept 0
  foreach entry [lsort -integer -decreasing -index 1 $candidates] {
    set inst [lindex $entry 0]
    set master_name [[$inst getMaster] getName]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster [dict get $faster $master_name]]
    set now [latest_of $clock_pins]
    if {$now < $latest - 0.001} {
      set latest $now
      incr kept
      incr resized_tree
    } else {
      $inst swapMaster [$db findMaster $master_name]
    }
    $inst setDoNotTouch $held
    if {$latest <= $insertion_target} {
      break
    }
  }
  puts [format "eco: rebalance round %d, %d of %d cells above late pins made faster, clk insertion %.3f ns" $round $kept [llength $candidates] $latest]
  if {!$kept} {
    break
  }
}
set line [format "eco: %d tree cells resized, clk insertion %.3f ns at ss before routing" $resized_tree $latest]
puts $line
set report [open $report_file a]
puts $report $line
close $report

# Strengthen the leaves whose clock pins come out slow on the derived wires, within their own width
strengthen_slow_leaves edit $report_file 0 $leaf_slew_limit

# Repair setup at ss and hold at both corners, with the middle row's gaps closed to new cells as in the
# flow. Pins, logic and the places of cells
# stay as they are, no buffer is taken out and no cell is made smaller, so that every change shows as a
# new or resized cell on a failing path.
# A hold margin just under 0 pads only the ends that miss, where 0 pads some hundreds that meet narrowly.
set gaps [block_gaps]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set middle_bottom $middle
set middle_top $middle
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] < $middle && [$box yMax] > $middle} {
    set middle_bottom [expr {min($middle_bottom, [$box yMin])}]
    set middle_top [expr {max($middle_top, [$box yMax])}]
  }
}

# Keep repair off the signal nets that cross the middle row. The base reached its gaps' mouths over their
# global-route capacity, so a crossing net that is split or rerouted is sent round the row, up to 3 mm
# out of its way, which cost 5 ns of setup in a trial.
set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set above 0
  set below 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$y > $middle_top} {
      set above 1
    } elseif {$y < $middle_bottom} {
      set below 1
    }
  }
  if {$above && $below} {
    $net setDoNotTouch 1
    lappend crossing $net
  }
}
puts "eco: [llength $crossing] signal nets cross the middle row and are kept from repair"

# Lock the base cells that stand in the gaps, which the base's repairs after routing put there. Repair
# legalizes around the blockages and would move them out to the bands, up to 200 um, which stretched the
# crossing routes that they buffer by 0.08 pF and cost 0.4 ns of setup in a trial.
set held_in_gaps {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  foreach blockage $gaps {
    set gap [$blockage getBBox]
    if {[$box xMax] > [$gap xMin] && [$box xMin] < [$gap xMax] && [$box yMax] > [$gap yMin] && [$box yMin] < [$gap yMax]} {
      $inst setPlacementStatus LOCKED
      lappend held_in_gaps $inst
      break
    }
  }
}
puts "eco: [llength $held_in_gaps] base cells in the middle row's gaps are held in place"

# Slew and load are mended on the routed wires, not here. Near the west edge the placement estimate leads
# the replacements' nets round closed layers, and repair_design buffered them from sites up to 200 um
# away, which cost 2.3 ns of setup once routed. Kept off the replacements alone, it gave base nets chains
# of three buffers (0.9 ns), and the routed layout missed setup by 0.36 ns.
set repair_options $::eco_repair_args
# Let repair spend area where it buys slack, as its report advises when cell area counts for little: the
# ECO has 30% of the cell area free
set_opt_config -area_per_period 20
repair_timing -setup -setup_margin 0 {*}$repair_options
set before [cell_masters]
repair_timing -hold -hold_margin -0.001 {*}$repair_options
write_hold_cells eco $before $report_dir/hold_cells_eco.txt

# Add the delay cells that took the place of banned ones to the hold list, since they serve as hold buffers
set report [open $report_dir/hold_cells_eco.txt a]
foreach inst $delay_replacements {
  set master [$inst getMaster]
  puts $report [format "%s %s %.3f" [$inst getName] [$master getName] [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]]
}
close $report
foreach net $crossing {
  $net setDoNotTouch 0
}

# Delay the clock of the registers that still miss setup, on the placement's estimates, at their leaves
# alone. Changes above the leaves there moved many clock pins on estimated wires, and the routed layout
# came out 0.08 ns worse. A leaf made weaker keeps its clock pins within 0.225 ns at ss, since behind a
# weakened leaf a pin at 0.243 ns read 153 ps at tt.
set delayed_pin_limit 0.225
delay_failing_leaves edit $report_file 1 $delayed_pin_limit $delayed_pin_limit

# Legalize the new and resized cells around the others, which are locked for it. The middle row's gaps
# stay closed to them, since their mouths are the first to overflow.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [dict get $base_cells $name] master_name x y
  if {[[$inst getMaster] getName] eq $master_name && [$inst getLocation] eq [list $x $y]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst [concat $locked $held_in_gaps] {
  $inst setPlacementStatus PLACED
}
open_gaps $gaps
check_placement

# Count the cells that the ECO changed against the base
set added 0
set removed 0
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    incr added
  } else {
    lassign [dict get $base_cells $name] master_name x y orient
    if {[[$inst getMaster] getName] ne $master_name} {
      incr resized
    } elseif {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      incr moved
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $base_cells] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# Reroute the nets whose pins changed, moved or were added, and the new nets
foreach net [$block getNets] {
  set name [$net getName]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![dict exists $base_nets $name] || [dict get $base_nets $name] != $pins} {
    dict set touched $name 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental

set report [open $report_file a]
foreach line [list \
  "eco: cells added $added, removed $removed, resized $resized, moved $moved" \
  "eco: nets to reroute [dict size $touched], wires taken off $destroyed"] {
  puts $report $line
  puts $line
}
close $report

write_db $eco_dir/eco_edit.odb
