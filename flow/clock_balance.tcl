# Clock balance on routed wires

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_stage route_detail

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set report_file $report_dir/clock_balance.rpt
file delete $report_file
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set spef_prefix $report_dir/clock_balance

# Extract the routes with the max rules for ss and the min rules for ff
proc time_routes {} {
  foreach {corner model} {ss max ff min} {
    extract_parasitics -ext_model_file $::rules.$model.calibre
    write_spef ${::spef_prefix}_$corner.spef
  }
  foreach corner {ss ff} {
    read_spef -corner $corner ${::spef_prefix}_$corner.spef
  }
}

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

# Find the leaves of clk, the cells of its tree that drive register or SRAM clock pins, with their pins
# and the delay cell in front of each, if it has one
proc tree_leaves {} {
  set leaves {}
  set front [list [[ord::get_db_block] findNet clk]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set sinks {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && ![string match *clkp* [$master getName]])} {
          lappend sinks [get_pins [$iterm getName]]
        } elseif {[regexp {__(clk|dly|buf|inv|sdlclkp)} [$master getName]]} {
          lappend next [[output_of [$iterm getInst]] getNet]
        }
      }
      if {[llength $sinks]} {
        set driver [$net getFirstOutput]
        set leaf [$driver getInst]
        set pad {}
        set input_driver [[[input_of $leaf] getNet] getFirstOutput]
        if {$input_driver ne "NULL" && [string match clock_pad_* [[$input_driver getInst] getName]]} {
          set pad [$input_driver getInst]
        }
        lappend leaves [list $leaf $pad $sinks]
      }
    }
    set front $next
  }
  return $leaves
}

# Late arrival below a leaf: the one that 98% of its pins meet, as the tree stage counts it
proc late_of {pins} {
  set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  return [lindex $arrivals [expr {int(0.98 * ([llength $arrivals] - 1))}]]
}

proc pin_range {leaves} {
  set arrivals [lsort -real [concat {*}[lmap leaf $leaves {lmap pin [lindex $leaf 2] {get_property $pin arrival_max_rise}}]]]
  return [list [lindex $arrivals 0] [lindex $arrivals [expr {int(0.995 * ([llength $arrivals] - 1))}]] [lindex $arrivals end]]
}

proc note {line} {
  set report [open $::report_file a]
  puts $report $line
  close $report
  puts $line
}

# Delay cells in front of leaves, and the delay that each kind adds at ss on these routes. Only the kinds
# that the tree already holds are measured and used.
set pads {
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}
proc pad_delays {leaves} {
  set samples {}
  foreach leaf $leaves {
    set pad [lindex $leaf 1]
    if {$pad ne {}} {
      set name [$pad getName]
      set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
      dict lappend samples [[$pad getMaster] getName] $delay
    }
  }
  set delays {}
  foreach master $::pads {
    if {![dict exists $samples $master]} {
      continue
    }
    set sorted [lsort -real [dict get $samples $master]]
    dict set delays $master [lindex $sorted [expr {[llength $sorted] / 2}]]
  }
  if {[dict size $delays] < 2} {
    error "clock_balance: too few kinds of delay cells in the tree to measure"
  }
  return $delays
}

# Note every cell and its place, to find the nets to route again
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Legalize the new and resized cells, and take the wires off every net of a cell that was added, resized
# or moved. Only cells that overlap move. With the others locked, the legalizer took delay cells up to
# 100 um from their leaves.
proc legalize_and_open {before} {
  set block [ord::get_db_block]
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $touched]
}

# Put a delay cell in front of a leaf, beside it, on a net of its own
set pad_count 0
proc insert_pad {leaf master} {
  set block [ord::get_db_block]
  set input [input_of $leaf]
  set input_net [$input getNet]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_pad_routed_[incr ::pad_count]]
  set pad_net [odb::dbNet_create $block clock_pad_routed_net_$::pad_count]
  $leaf setDoNotTouch 0
  $input_net setDoNotTouch 0
  $input disconnect
  [$pad findITerm A] connect $input_net
  $input_net setDoNotTouch 1
  [output_of $pad] connect $pad_net
  $input connect $pad_net
  $leaf setDoNotTouch 1
  $pad setOrient [$leaf getOrient]
  $pad setLocation {*}[$leaf getLocation]
  $pad setPlacementStatus PLACED
  $pad setDoNotTouch 1
  $pad_net setDoNotTouch 1
  return $pad
}

proc swap_pad {pad master} {
  $pad setDoNotTouch 0
  $pad swapMaster [[ord::get_db] findMaster $master]
  $pad setDoNotTouch 1
}

# Give a delay cell the kind that brings its leaf closest to the target without passing it, judged
# by the timer on the extracted routes
proc best_pad {pad pins target} {
  set best [[$pad getMaster] getName]
  set best_late [late_of $pins]
  foreach master [dict keys $::delays] {
    if {$master eq $best} {
      continue
    }
    swap_pad $pad $master
    set late [late_of $pins]
    if {($late <= $target && ($best_late > $target || $late > $best_late)) || ($late > $target && $late < $best_late)} {
      set best $master
      set best_late $late
    }
  }
  swap_pad $pad $best
  return $best
}

# Route what a round changed, and time the tree again
proc route_round {round} {
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $::report_dir/clock_balance_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  time_routes
  lassign [pin_range [tree_leaves]] first target last
  note [format "clock_balance: round %d, clock pins from %.3f to %.3f ns at ss, %d router violations" $round $first $last $violations]
  return $violations
}

# Time the routed tree, and measure the delay cells on it
time_routes
set leaves [tree_leaves]
lassign [pin_range $leaves] first target last
note [format "clock_balance: %d leaves, clock pins from %.3f to %.3f ns at ss on the routes, target %.3f ns" [llength $leaves] $first $last $target]
set delays [pad_delays $leaves]
note "clock_balance: delay cells at ss, [join [lmap {master delay} $delays {format "%s %.3f" [string map {sky130_fd_sc_hd__ {}} $master] $delay}] {, }] ns"

# The tree stage balances on estimates that price every clock wire alike, while a routed clock wire in
# the open strips and gaps carries less capacitance than one in the crowded bands. The branches with the
# most wire, down to the south strip, came out up to 0.4 ns early.
#
# Round 1: each delay cell takes the kind that brings its leaf closest to the target, and a leaf without
# one that is early by more than 0.15 ns gets the longest whose typical delay fits, as the tree stage
# does. Round 2 judges the delay cells on their own routes. Round 3 does both again, because the swaps of
# round 2 move the loads and routes of their neighbours: with the spare flops on the tree, leaves behind
# slow delay cells came out 0.1 ns past the target after round 2, and some without one 0.4 ns early.
for {set round 1} {$round <= 3} {incr round} {
  set before [snapshot]
  global_route -start_incremental -allow_congestion
  set inserted 0
  set swapped 0
  foreach leaf $leaves {
    lassign $leaf inst pad pins
    if {$pad ne {}} {
      set master [[$pad getMaster] getName]
      if {[best_pad $pad $pins $target] ne $master} {
        incr swapped
      }
      continue
    }
    set wanted [expr {$target - [late_of $pins]}]
    if {$round == 2 || $wanted < 0.15} {
      continue
    }
    set best {}
    foreach master [dict keys $delays] {
      if {[dict get $delays $master] <= $wanted && ($best eq {} || [dict get $delays $master] > [dict get $delays $best])} {
        set best $master
      }
    }
    if {$best ne {}} {
      insert_pad $inst $best
      incr inserted
    }
  }
  set opened [legalize_and_open $before]
  global_route -end_incremental
  note "clock_balance: round $round, $inserted delay cells added and $swapped changed, $opened nets to route again"
  set violations [route_round $round]
  set leaves [tree_leaves]
}

# Mend hold at ff on the routes, since the clock arrivals moved at both corners. The worst hold path
# after balancing, an FFT input against the mean clock arrival, read 0.001 ns.
set before [snapshot]
set names_before [cell_masters]
global_route -start_incremental -allow_congestion
repair_timing -hold -hold_margin 0.05
write_hold_cells clock_balance $names_before $report_dir/hold_cells_clock_balance.txt
set opened [legalize_and_open $before]
global_route -end_incremental
note "clock_balance: hold repair, $opened nets to route again"
set violations [route_round 4]
report_slacks clock_balance $report_file
foreach corner {ss ff} {
  file delete ${spef_prefix}_$corner.spef
}

write_db $results_dir/clock_balance.odb
