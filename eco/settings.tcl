# Settings of the kit-update ECO

source [file join [file dirname [info script]] .. flow corners.tcl]
set_thread_count 4

set eco_dir $::env(ECO_DIR)
set base_database $::env(ECO_BASE)
set update_dir $::env(UPDATE_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir

# Derived views of the kit update
set kit_lef $::env(TECH_LEF)
set update_lef $update_dir/sky130_fd_sc_hd__nom.tlef
set update_rules $update_dir/rules.openrcx.sky130A
foreach path [list $kit_lef $update_lef $update_rules.max.calibre $update_rules.min.calibre] {
  if {![file isfile $path]} {
    puts "eco: no derived kit file $path"
    exit 2
  }
}

# Cells that the kit update bans, with the strongest clock buffer, the probe and the low-power cells
set banned_patterns {sky130_fd_sc_hd__mux4_* sky130_fd_sc_hd__xor3_* sky130_fd_sc_hd__xnor3_*
  sky130_fd_sc_hd__dlygate4sd1_* sky130_fd_sc_hd__dlygate4sd2_* sky130_fd_sc_hd__clkbuf_16}
set eco_dont_use [concat $banned_patterns {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}]

proc is_banned {master_name} {
  foreach pattern $::banned_patterns {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

proc banned_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_banned [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Read the capacitance of each routing layer from a technology LEF, in pF per um2 and per um
proc read_lef_capacitance {path} {
  set values {}
  set layer {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "LAYER" && [lindex $words end] ne ";"} {
      set layer [lindex $words 1]
    } elseif {[lindex $words 0] eq "END" && [lindex $words 1] eq $layer} {
      set layer {}
    } elseif {$layer ne {} && [lrange $words 0 1] eq {CAPACITANCE CPERSQDIST}} {
      dict set values $layer area [lindex $words 2]
    } elseif {$layer ne {} && [lindex $words 0] eq "EDGECAPACITANCE"} {
      dict set values $layer edge [lindex $words 1]
    }
  }
  close $file
  return $values
}

# Put the derived capacitance into the database's layers, and scale the wire estimates of both corners by
# each layer's area capacitance in the derived LEF over that in the kit's. The database's layers and vias
# stay as they are, since the kit update changes no shape.
proc take_update_lef {} {
  set tech [ord::get_db_tech]
  set kit [read_lef_capacitance $::kit_lef]
  set factors {}
  dict for {name values} [read_lef_capacitance $::update_lef] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    set factor [expr {[dict get $values area] / [dict get $kit $name area]}]
    dict set factors $name $factor
    $layer setCapacitance [dict get $values area]
    $layer setEdgeCapacitance [dict get $values edge]
  }
  foreach corner {ss ff} {
    dict for {name rc} [dict get $::layer_rc $corner] {
      lassign $rc resistance capacitance
      set factor [expr {[dict exists $factors $name] ? [dict get $factors $name] : 1.0}]
      set_layer_rc -corner $corner -layer $name -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    }
    set_layer_rc -corner $corner -via mcon -resistance 9.30e-3
    set_layer_rc -corner $corner -via via -resistance 4.50e-3
    set_layer_rc -corner $corner -via via2 -resistance 3.41e-3
    set_layer_rc -corner $corner -via via3 -resistance 3.41e-3
    set_layer_rc -corner $corner -via via4 -resistance 0.38e-3

    # Give placement estimates the wires of the middle layers. Without them the router skips the
    # estimates, and repair timed the new nets with no wire at all.
    set_wire_rc -signal -layers {met2 met3} -corner $corner
    set_wire_rc -clock -layers {met3 met4} -corner $corner
  }
  puts "eco: wire capacitance of the kit update, [join [lmap {name factor} $factors {format "%s x%.3f" $name $factor}] {, }]"
}

# Options of every setup and hold repair of the ECO: pins, logic and the places of cells stay as they are,
# no buffer is taken out and no cell is made smaller
set eco_repair_args {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_size_down -skip_cell_moves -skip_remap}

# Read a routed database with the constraints of mode func behind the built tree and the derived wires
proc read_eco {database} {
  read_db $database
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  take_update_lef
  set_dont_use $::eco_dont_use
  set_routing_layers -signal met1-met4 -clock met3-met4
  set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
}

# Extract the routed wires with the derived rules, max at ss and min at ff, and hand them to the timer
proc extract_update {prefix} {
  foreach {corner model} {ss max ff min} {
    extract_parasitics -ext_model_file $::update_rules.$model.calibre
    write_spef ${prefix}_$corner.spef
  }
  read_update_spef $prefix
}

proc read_update_spef {prefix} {
  foreach corner {ss ff} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# Write the figures that the ECO is judged by to a report and the log
proc report_eco {stage report_file} {
  set report [open $report_file a]
  set banned [llength [banned_instances]]
  set line "$stage: $banned banned instances"
  puts $report $line
  puts $line
  close $report
  report_slacks $stage $report_file
}

# Cells of the clock tree below a clock port: buffers, inverters and gates, with the clock pins below each
proc tree_cells {clock} {
  set block [ord::get_db_block]
  set cells {}
  set front [list [[$block findBTerm $clock] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {__(clkinv|clkbuf|clkdlybuf\w+|buf|inv)_\d+$} $master_name]} {
          set output [$inst findITerm [expr {[string match *inv* $master_name] ? "Y" : "X"}]]
        } elseif {[string match *dlclkp* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
          set output [$inst findITerm GCLK]
        } else {
          continue
        }
        if {[$output getNet] ne "NULL"} {
          lappend cells $inst
          lappend next [$output getNet]
        }
      }
    }
    set front $next
  }
  return $cells
}

# Register and SRAM clock pins below a tree cell
proc sinks_below {inst} {
  set name [$inst getName]
  if {[dict exists $::sinks $name]} {
    return [dict get $::sinks $name]
  }
  set pins {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $::tree_names [$load getName]]} {
        lappend pins {*}[sinks_below $load]
      } else {
        lappend pins [sta::find_pin [$iterm getName]]
      }
    }
  }
  dict set ::sinks $name $pins
  return $pins
}

proc latest_of {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}


# Find the tree of a clock: its cells, the clock pins below each, and every clock pin
proc find_clock_tree {clock} {
  set ::tree_names {}
  set tree [tree_cells $clock]
  foreach inst $tree {
    dict set ::tree_names [$inst getName] 1
  }
  set ::sinks {}
  foreach inst $tree {
    sinks_below $inst
  }
  set ::clock_pins [lsort -unique [concat {*}[dict values $::sinks]]]
  return $tree
}

# Insertion that the ECO holds the clock pins of clk to at ss on the derived wires, 0.05 ns inside the cap
set insertion_target 3.95

# Shift in x that lets a cell take a wider master without touching another cell of its row: 0 where the
# sites to its right are free, minus the extra width where those to its left are, or none. Fill cells are
# out of the rows while the ECO edits.
proc room_beside {inst width} {
  set box [$inst getBBox]
  set extra [expr {$width - [$box dx]}]
  if {$extra <= 0} {
    return 0
  }
  set right_free 1
  set left_free 1
  set core [[ord::get_db_block] getCoreArea]
  if {[$box xMax] + $extra > [$core xMax]} {
    set right_free 0
  }
  if {[$box xMin] - $extra < [$core xMin]} {
    set left_free 0
  }
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    if {[$other_box xMin] < [$box xMax] + $extra && [$other_box xMax] > [$box xMax]} {
      set right_free 0
    }
    if {[$other_box xMax] > [$box xMin] - $extra && [$other_box xMin] < [$box xMin]} {
      set left_free 0
    }
  }
  if {$right_free} {
    return 0
  }
  if {$left_free} {
    return [expr {-$extra}]
  }
  return none
}

# Clock-pin slew that a leaf keeps at ss on the derived wires, which holds the pins of a full-strength leaf
# within 150 ps at tt
set leaf_slew_limit 0.245

proc earliest_of {pins} {
  return [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

proc leaf_slew {inst {tree_loads 0}} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && ($tree_loads || ![dict exists $::tree_names [[$load getInst] getName]])} {
        set pin [sta::find_pin [$load getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
    }
  }
  return $worst
}

# Delay the clock of the registers and clock gates that still miss setup, by a weaker or slower leaf of no
# greater width, or on the extracted wires the one or two above it where the leaf's own slew leaves no
# room. Setup repair leaves them, and in the dense rows a cell that grows is legalized far from its place.
# Their leaves come up to 0.4 ns before the clock's mean, and the paths that they launch keep 0.16 ns or
# more. A change is kept only while the worst setup slack, the total, hold at ff, the slews below the cell,
# the insertion cap and the skew bound all hold.
set slower {
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4
  sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2
  sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_1
  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2
}

proc clock_driver {pin_name} {
  set inst [[ord::get_db_block] findInst [file dirname $pin_name]]
  if {$inst eq "NULL"} {
    return NULL
  }
  foreach pin {CLK GATE_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      break
    }
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return NULL
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [dict exists $::tree_names [[$driver getInst] getName]]} {
      return [$driver getInst]
    }
  }
  return NULL
}
# Strengthen the leaves whose clock pins come out slow. Sign-off holds the clock pins to 150 ps at tt, about
# 0.245 ns at ss on the derived wires behind a full-strength leaf: a pin that read 0.276 ns at ss read
# 160 ps at tt. A leaf
# takes the stronger cell of its delay first, then the next faster kind, and keeps a change only while the
# clock's earliest and latest pins come no earlier and no later than before. On estimates a leaf keeps its
# width. On the extracted wires it grows where its row has free sites beside it, and moves over them if
# they are on its left. In the dense rows legalization sent a wider leaf 100 um away, and its routed net
# took the clock's latest pin from 3.72 to 3.91 ns.
set stronger {
  sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
}
proc strengthen_slow_leaves {stage report_file use_room limit} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set latest [latest_of $::clock_pins]
  set earliest [earliest_of $::clock_pins]
  set slow_leaves 0
  set changed {}
  foreach name [dict keys $::tree_names] {
    set inst [$block findInst $name]
    set slew [leaf_slew $inst]
    if {$slew <= $limit} {
      continue
    }
    incr slow_leaves
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set width [[$inst getMaster] getWidth]
    while {$slew > $limit && [dict exists $::stronger [[$inst getMaster] getName]]} {
      set master_name [[$inst getMaster] getName]
      set next [$db findMaster [dict get $::stronger $master_name]]
      if {$use_room} {
        set shift [room_beside $inst [$next getWidth]]
      } else {
        set shift [expr {[$next getWidth] > $width ? "none" : 0}]
      }
      if {$shift eq "none"} {
        break
      }
      lassign [$inst getLocation] x y
      set setup_before [worst_slack -max -scene ss]
      set hold_before [worst_slack -min -scene ff]
      $inst swapMaster $next
      $inst setLocation [expr {$x + $shift}] $y
      set now_slew [leaf_slew $inst]
      set now_latest [latest_of $::clock_pins]
      set now_earliest [earliest_of $::clock_pins]
      set timing_holds [expr {!$use_room || ([worst_slack -max -scene ss] >= $setup_before
                                             && [worst_slack -min -scene ff] >= min($hold_before, 0.03))}]
      if {$now_slew < $slew && $now_latest <= $latest + 0.001 && $now_earliest >= $earliest - 0.001 && $timing_holds} {
        set slew $now_slew
        set latest $now_latest
        dict set changed $name 1
      } else {
        $inst swapMaster [$db findMaster $master_name]
        $inst setLocation $x $y
        break
      }
    }
    $inst setDoNotTouch $held
  }
  set line [format "eco: %s, %d leaves over %.3f ns of clock-pin slew at ss, %d made stronger, clk insertion %.3f ns" \
    $stage $slow_leaves $limit [dict size $changed] $latest]
  puts $line
  set report [open $report_file a]
  puts $report $line
  close $report
  return [dict keys $changed]
}

# Skew that the ECO holds the clock pins of clk to at ss, 0.02 ns inside the limit on the same extraction
set skew_target 0.58

# Whether the slews that a tree cell gives stay within their limits, down to a depth of the tree: at a
# register's or clock gate's clock pin and at the input of a tree buffer or inverter the limits given
proc clock_slews_hold {inst depth pin_limit tree_limit} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set pin [sta::find_pin [$load getName]]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set load_inst [$load getInst]
      set master_name [[$load_inst getMaster] getName]
      if {[dict exists $::tree_names [$load_inst getName]] && ![string match *dlclkp* $master_name]} {
        if {$slew > $tree_limit || ($depth > 1 && ![clock_slews_hold $load_inst [expr {$depth - 1}] $pin_limit $tree_limit])} {
          return 0
        }
      } elseif {$slew > $pin_limit} {
        return 0
      }
    }
  }
  return 1
}

# Tree cell that drives a tree cell, when it drives no more than three
proc tree_parent {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads 0
    set parent NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [dict exists $::tree_names [[$other getInst] getName]]} {
        set parent [$other getInst]
      } elseif {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads <= 3} {
      return $parent
    }
  }
  return NULL
}

proc delay_failing_leaves {stage report_file levels pin_limit tree_limit} {
  set changed {}
  set skew_tried {}
  set skew_kept 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set kept_before $skew_kept
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
      set candidates {}
      set cell [clock_driver [get_full_name [get_property $path endpoint]]]
      while {$cell ne "NULL" && [llength $candidates] < $levels} {
        lappend candidates $cell
        set cell [tree_parent $cell]
      }
      foreach leaf $candidates {
        if {[dict exists $skew_tried [$leaf getName]]} {
          continue
        }
        dict set skew_tried [$leaf getName] 1
        set width [[$leaf getMaster] getWidth]
        set held [$leaf isDoNotTouch]
        $leaf setDoNotTouch 0
        while {[dict exists $::slower [[$leaf getMaster] getName]]} {
          set master_name [[$leaf getMaster] getName]
          set next [[ord::get_db] findMaster [dict get $::slower $master_name]]
          if {[$next getWidth] > $width} {
            break
          }
          set setup_before [worst_slack -max -scene ss]
          set total_before [total_negative_slack -max -scene ss]
          set hold_before [worst_slack -min -scene ff]
          $leaf swapMaster $next
          set setup_now [worst_slack -max -scene ss]
          set total_now [total_negative_slack -max -scene ss]
          set hold_now [worst_slack -min -scene ff]
          if {$setup_now >= $setup_before && $total_now > $total_before + 0.001 && $hold_now >= min($hold_before, 0.03)
              && [clock_slews_hold $leaf 2 $pin_limit $tree_limit] && [latest_of $::clock_pins] <= $::insertion_target
              && [latest_of $::clock_pins] - [earliest_of $::clock_pins] <= $::skew_target} {
            incr skew_kept
            dict set changed [$leaf getName] 1
          } else {
            $leaf swapMaster [[ord::get_db] findMaster $master_name]
            break
          }
        }
        $leaf setDoNotTouch $held
        if {[dict exists $changed [$leaf getName]]} {
          break
        }
      }
    }
    if {$skew_kept == $kept_before} {
      break
    }
    set skew_tried {}
  }
  set line [format "eco: %s, %d leaf changes delay the clock of failing registers, setup %.3f ns, tns %.3f ns at ss, hold %.3f ns at ff" \
    $stage $skew_kept [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] [worst_slack -min -scene ff]]
  puts $line
  set report [open $report_file a]
  puts $report $line
  close $report
  return [dict keys $changed]
}
