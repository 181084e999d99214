# Floorplan and scan check

source [file join [file dirname [info script]] .. flow settings.tcl]
set layout $results_dir/place_repair
if {[info exists ::env(CHECK_LAYOUT)]} {
  set layout [file rootname $::env(CHECK_LAYOUT)]
}
puts "check_floorplan: reading $layout.odb"
read_layout $layout.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {message} {
  global misses
  incr misses
  puts "check_floorplan: MISS $message"
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the instances
set memories {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  } else {
    lappend cells $inst
  }
}

# Macros: count, rows, orientation, status, grid and spacing
puts "check_floorplan: macros"
set core [$block getCoreArea]
set rows_top 0
set rows_bottom 1e12
foreach row [$block getRows] {
  set rows_top [expr {max($rows_top, [[$row getBBox] yMax])}]
  set rows_bottom [expr {min($rows_bottom, [[$row getBBox] yMin])}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
if {[llength $memories] != 12} {
  miss "[llength $memories] macros, not 12"
}
set rows_of_macros {north {} middle {} south {}}
foreach inst $memories {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[regexp {u_hist\.bank\\?\[(\d+)\\?\]} $name -> bank]} {
    set row [expr {$bank % 2 ? "north" : "south"}]
    set orientation [expr {$bank % 2 ? "R0" : "MX"}]
  } elseif {[regexp {u_avg\.(chan|err)\\?\[\d\\?\]} $name]} {
    set row middle
    set orientation R0
  } else {
    miss "$name is not in the plan"
    continue
  }
  dict lappend rows_of_macros $row $inst
  if {[$inst getOrient] ne $orientation} {
    miss "$name is [$inst getOrient], the plan has $orientation"
  }
  if {[lsearch {FIRM LOCKED FIXED} [$inst getPlacementStatus]] < 0} {
    miss "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "$name leaves the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    miss "$name is off the 5 nm manufacturing grid"
  }
  set above [expr {fmod([microns [$box yMax]] - 0.8, 6.9)}]
  if {$above > 0.005 && $above < 6.895} {
    miss "$name has its top edge at [microns [$box yMax]] um, not 0.8 um above a multiple of 6.9 um"
  }
  if {$row eq "north" && [$box yMax] + $halo_y * $dbu + 8 * $row_height > $rows_top} {
    miss "$name leaves fewer than 8 cell rows to the north core edge"
  }
  if {$row eq "south" && [$box yMin] - $halo_y * $dbu - 8 * $row_height < $rows_bottom} {
    miss "$name leaves fewer than 8 cell rows to the south core edge"
  }
}
foreach row {north middle south} {
  set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows_of_macros $row]]
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set west [[lindex $sorted [expr {$index - 1}]] getBBox]
    set east [[lindex $sorted $index] getBBox]
    set gap [microns [expr {[$east xMin] - [$west xMax]}]]
    set planned [expr {$row eq "middle" ? $middle_macro_gap : $macro_gap}]
    if {$gap < $planned || $gap > $planned + 1.0} {
      miss "$row row has a gap of $gap um, the plan has $planned um"
    }
  }
}

# Keep-outs: no cell within a macro's halo
puts "check_floorplan: keep-outs"
set keep_outs [lmap inst $memories {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo_x * $dbu}] [expr {[$box yMin] - $halo_y * $dbu}] \
    [expr {[$box xMax] + $halo_x * $dbu}] [expr {[$box yMax] + $halo_y * $dbu}] [$inst getName]
}]
foreach inst $cells {
  if {![$inst isPlaced]} {
    miss "[$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  foreach area $keep_outs {
    lassign $area left bottom right top name
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      miss "[$inst getName] lies in the keep-out of $name"
    }
  }
}

# Utilization outside macros and halos
puts "check_floorplan: utilization"
set cell_area 0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set free_area [expr {double([$core dx]) * [$core dy]}]
foreach area $keep_outs {
  lassign $area left bottom right top
  set free_area [expr {$free_area - double($right - $left) * ($top - $bottom)}]
}
set utilization [expr {100 * $cell_area / $free_area}]
puts [format "check_floorplan: utilization %.1f %%" $utilization]
if {$utilization > 70} {
  miss [format "utilization %.1f %% is over 70 %%" $utilization]
}
set die [$block getDieArea]
if {[microns [$die dx]] * [microns [$die dy]] > 7.0e6} {
  miss "die area is over 7 mm2"
}

# Pin sides and layers
puts "check_floorplan: pins"
set sides {
  fft_* west tu_* west res_* east apb_* north clk north rst_n north pclk north presetn north scan_* south
}
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$port getNet]
  if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "met5"} {
          miss "supply pin $name has a shape on [[$box getTechLayer] getName], not met5"
        }
      }
    }
    continue
  }
  set side {}
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  if {$side eq {}} {
    miss "port $name has no side in the plan"
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lassign [centre_of $box] x y
      set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      set layer [[$box getTechLayer] getName]
      if {$nearest ne $side} {
        miss "port $name is on the $nearest edge, the plan has $side"
      }
      set expected [expr {$side eq "north" || $side eq "south" ? "met2" : "met3"}]
      if {$layer ne $expected} {
        miss "port $name is on $layer, not $expected"
      }
    }
  }
}

# Signal layers
puts "check_floorplan: routing layers"
set highest [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$highest ne "met4"} {
  miss "signals may route up to $highest, the plan stops at met4"
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met5"} {
      miss "net [$net getName] has wire on met5"
      break
    }
  }
}

# Supply pins
puts "check_floorplan: supply pins"
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      miss "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

# Read-data registers beside the SRAM pins, and the load on each read-data net
puts "check_floorplan: SRAM read data"
set load_limit {}
foreach view [glob $kit_dir/*.lib] {
  set text [read [set file [open $view]]]
  close $file
  foreach {match bus limit} [regexp -all -inline {bus\((dout\d)\)\s*\{[^\}]*?max_capacitance\s*:\s*([0-9.eE+-]+)} $text] {
    dict set load_limit [file rootname [file tail $view]] $bus $limit
  }
}
estimate_parasitics -placement
set read_pins 0
set farthest 0
foreach inst $memories {
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^(dout\d)} $pin_name -> bus] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getITerms]] == 1} {
      continue
    }
    incr read_pins
    set flops [lmap load [$net getITerms] {expr {[[$load getMTerm] getName] eq "D" ? $load : [continue]}}]
    if {[llength [$net getITerms]] != 2 || [llength $flops] != 1} {
      miss "[$inst getName]/$pin_name drives [expr {[llength [$net getITerms]] - 1}] pins, not one register alone"
      continue
    }
    lassign [centre_of [$iterm getBBox]] pin_x pin_y
    lassign [centre_of [[lindex $flops 0] getBBox]] flop_x flop_y
    set distance [microns [expr {abs($pin_x - $flop_x) + abs($pin_y - $flop_y)}]]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > 30.0} {
      miss [format "%s/%s is %.1f um from its register" [$inst getName] $pin_name $distance]
    }
    set load [get_property [get_nets [$net getName]] capacitance]
    set limit [dict get $load_limit [[$inst getMaster] getName] $bus]
    if {$load > $limit} {
      miss [format "%s/%s drives %.1f fF, over its %.1f fF" [$inst getName] $pin_name [expr {1000 * $load}] [expr {1000 * $limit}]]
    }
  }
}
puts [format "check_floorplan: %d read-data pins, the farthest register %.1f um away" $read_pins $farthest]

# Scan chains: trace each from scan_in through SCD and Q, across buffers, to scan_out
puts "check_floorplan: scan chains"
set domain {}
foreach cell [all_registers -clock pclk -cells] {
  dict set domain [sta::sta_to_db_inst $cell] 0
}
foreach cell [all_registers -clock clk -cells] {
  dict set domain [sta::sta_to_db_inst $cell] 1
}
set scan_flops {}
foreach inst $cells {
  if {[regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict set scan_flops $inst {}
  }
}

# Find the chain elements behind a net, through buffers and inverters, each with its count of inversions
proc next_on {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [list port [$port getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $inversions]
        continue
      }
      if {[regexp {__(bufinv|inv|clkinv|clkinvlp)_} $master]} {
        set inverting 1
      } elseif {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_} $master]} {
        set inverting 0
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inversions + $inverting}]]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    return [list [llength $found] {} 0]
  }
  return [lindex $found 0]
}

set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    miss "scan_in\[$chain\] is not connected"
    continue
  }
  set step [next_on [$port getNet]]
  set length 0
  set last {}
  while {[lindex $step 0] eq "flop"} {
    if {[lindex $step 2] % 2} {
      miss "chain $chain inverts ahead of [[lindex $step 1] getName]"
    }
    set flop [lindex $step 1]
    if {[dict get $scan_flops $flop] ne {}} {
      miss "[$flop getName] is in chains [dict get $scan_flops $flop] and $chain"
      break
    }
    dict set scan_flops $flop $chain
    if {![dict exists $domain $flop]} {
      miss "[$flop getName] in chain $chain has no clock"
    } elseif {[dict get $domain $flop] != ($chain > 0)} {
      miss "[$flop getName] in chain $chain is on the other clock"
    }
    incr length
    set last $flop
    set output [[$flop findITerm Q] getNet]
    if {$output eq "NULL"} {
      miss "[$flop getName] in chain $chain has no Q net"
      break
    }
    set step [next_on $output]
  }
  if {[lrange $step 0 1] ne [list port scan_out\[$chain\]]} {
    miss "chain $chain does not reach scan_out\[$chain\] after $length flops"
  }
  if {$last ne {} && [string match *first_stage* [$last getName]]} {
    miss "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  puts "check_floorplan: chain $chain has $length flops"
}
dict for {flop chain} $scan_flops {
  if {$chain eq {}} {
    miss "[$flop getName] is in no chain"
  }
}
set core_lengths [lrange $lengths 1 end]
if {[llength $core_lengths] == 15} {
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  if {$longest - $shortest > 2} {
    miss "clk chains run from $shortest to $longest flops"
  }
}

# Scan enable reaches every scan flop and clock gate through buffers only. The spare flops are out of the
# chains, with SCE tied low, and the spare report checks their ties.
foreach inst $cells {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [$enable getNet]
  set inversions 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {__(buf|bufbuf|clkbuf|inv|clkinv|bufinv)_} [[$driver getMaster] getName] -> kind]} {
      set net NULL
      break
    }
    if {[string match *inv $kind]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en" || $inversions % 2} {
    miss "SCE of [$inst getName] is not driven from scan_en through buffers"
  }
}

# Placed centre of each unit's registers against the plan's area for it. The logic between registers
# carries no unit name after flat synthesis, so the registers stand for the unit.
puts "check_floorplan: unit centres"
set middle_row [lsort -integer -index 0 [lmap inst $memories {
  set box [$inst getBBox]
  if {[$box yMin] > [$core yMin] + [$core dy] / 3 && [$box yMax] < [$core yMax] - [$core dy] / 3} {
    list [$box xMin] [$box xMax]
  } else {
    continue
  }
}]]
set west_edge [lindex $middle_row 0 0]
set east_edge [lindex $middle_row end 1]
set plan {
  u_input west u_pilot west u_recon west u_avg east u_report east u_regs north_west u_hist rows
  u_seq bands g_lane bands
}
dict for {unit area} $plan {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst $cells {
    set name [$inst getName]
    if {[string match "$unit.*" $name] || ($unit eq "g_lane" && [string match "g_lane*" $name])} {
      if {[$inst findITerm CLK] eq "NULL"} {
        continue
      }
      lassign [centre_of [$inst getBBox]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    miss "unit $unit has no registers"
    continue
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  switch $area {
    west {set fits [expr {$x < $west_edge + ($east_edge - $west_edge) / 4}]}
    east {set fits [expr {$x > $east_edge - ($east_edge - $west_edge) / 4}]}
    north_west {set fits [expr {$x < [$core xMin] + [$core dx] / 2 && $y > [$core yMin] + [$core dy] / 2}]}
    default {set fits 1}
  }
  puts [format "check_floorplan: unit %-8s %5d registers, centre (%7.1f, %7.1f) um, plan %-10s %s" $unit $count \
    [microns $x] [microns $y] $area [expr {$fits ? "matches" : "differs"}]]
}

if {$misses > 0} {
  puts "check_floorplan: FAIL, $misses misses"
  exit 1
}
puts "check_floorplan: PASS"
