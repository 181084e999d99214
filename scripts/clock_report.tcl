# Clock insertion, skew and clock-pin slew at one corner

set_thread_count 4
set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DATABASE)
set insertion_limit 4.0
set skew_limit 0.6
set insertion_aim 3.4
set skew_aim 0.45
set tt_slew_limit 0.150
set clocks {clk pclk}

# Pick the corner's cell view and extraction rules
set kit $::env(PDK_ROOT)/sky130A
switch $corner {
  ss {
    set cell_view $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    set rules $kit/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
  }
  ff {
    set cell_view $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
    set rules $kit/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
  }
  tt {
    set cell_view $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
    set rules $kit/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
  }
  default {
    puts "clock_report: no corner $corner, give ss, tt or ff"
    exit 2
  }
}

# The kit-update ECO gives the folder of its derived extraction rules
if {[info exists ::env(CLOCK_RULES_DIR)] && $::env(CLOCK_RULES_DIR) ne ""} {
  set rules [file join $::env(CLOCK_RULES_DIR) [file tail $rules]]
}
puts "clock_report: extraction rules $rules"
foreach path [list $database $cell_view $rules] {
  if {![file isfile $path]} {
    puts "clock_report: no file $path"
    exit 2
  }
}

# Read the corner and the layout
puts "clock_report: corner $corner, reading $database"
read_liberty $cell_view
foreach view [lsort [glob $::env(KIT_DIR)/sky130_sram_*.lib]] {
  read_liberty $view
}
read_db $database
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Take wires from extraction on a routed layout, else estimate them from the same rules
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts "clock_report: parasitics from $::env(CLOCK_SPEF)"
} elseif {$routed} {
  set spef [file join $::env(CHECKS_DIR) clock_$corner.spef]
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
  puts "clock_report: parasitics extracted from the routes into $spef"
} else {
  set_extraction_rules_file $rules
  set_layer_rc -via mcon -resistance 9.30e-3
  set_layer_rc -via via -resistance 4.50e-3
  set_layer_rc -via via2 -resistance 3.41e-3
  set_layer_rc -via via3 -resistance 3.41e-3
  set_layer_rc -via via4 -resistance 0.38e-3
  estimate_parasitics -placement
  puts "clock_report: parasitics estimated from the placement"
}

# Walk each clock from its port to its sinks, counting the buffers and inverters on the way
proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [regexp {^clk[01]$} $pin]
  }
  return [expr {$pin eq "CLK" && ![string match *clkp* [$master getName]]}]
}

set sink_buffers {}
set sink_clock {}
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "clock_report: no clock port $clock in $database"
    exit 2
  }
  set front [list [list [$port getNet] 0]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net buffers

      # Skip a tree cell whose output drives nothing
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[is_sink $iterm]} {
          dict set sink_buffers [$iterm getName] $buffers
          dict set sink_clock [$iterm getName] $clock
        } elseif {[regexp {__(clk|dly|buf|inv)} $master_name]} {
          set output [$inst findITerm X]
          if {$output eq "NULL"} {
            set output [$inst findITerm Y]
          }
          lappend next [list [$output getNet] [expr {$buffers + 1}]]
        } elseif {[string match *clkp* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend next [list [[$inst findITerm GCLK] getNet] $buffers]
        }
      }
    }
    set front $next
  }
}

# Check that every flop and SRAM clock pin hangs on a clock
set unclocked 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [is_sink $iterm] && ![dict exists $sink_clock [$iterm getName]]} {
      incr unclocked
      if {$unclocked <= 5} {
        puts "clock_report: [$iterm getName] is reached by neither clock"
      }
    }
  }
}

# Measure each clock's latest rising arrivals, derates included
set failed 0
foreach clock $clocks {
  set arrivals {}
  set memory_arrivals {}
  set bare 0
  dict for {name owner} $sink_clock {
    if {$owner ne $clock} {
      continue
    }
    if {[dict get $sink_buffers $name] == 0} {
      incr bare
    }
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "clock_report: no arrival at $name"
      incr failed
      continue
    }
    lappend arrivals [list $arrival $name]
    if {[regexp {/clk[01]$} $name]} {
      lappend memory_arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    puts "clock_report: FAIL, clock $clock reaches no sink"
    incr failed
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "clock_report: %s at %s, %d flop and %d SRAM clock pins, insertion %.3f ns (aim %.2f, limit %.2f), skew %.3f ns (aim %.2f, limit %.2f)" \
    $clock $corner [expr {[llength $arrivals] - [llength $memory_arrivals]}] [llength $memory_arrivals] \
    $latest $insertion_aim $insertion_limit $skew $skew_aim $skew_limit]
  puts "clock_report: $clock earliest $earliest_pin, latest $latest_pin"
  if {[llength $memory_arrivals]} {
    puts [format "clock_report: %s SRAM clock pins from %.3f to %.3f ns" $clock \
      [tcl::mathfunc::min {*}$memory_arrivals] [tcl::mathfunc::max {*}$memory_arrivals]]
  }
  if {$bare} {
    puts "clock_report: FAIL, $clock has no tree, $bare sinks hang on it without a buffer"
    incr failed
  }

  # Insertion and skew are limited at ss and ff, where the specification signs them
  if {$corner ne "tt" && $latest > $insertion_limit} {
    puts [format "clock_report: FAIL, %s insertion %.3f ns over %.2f ns" $clock $latest $insertion_limit]
    incr failed
  }
  if {$corner ne "tt" && $skew > $skew_limit} {
    puts [format "clock_report: FAIL, %s skew %.3f ns over %.2f ns" $clock $skew $skew_limit]
    incr failed
  }

  # Read the slew at every flop and SRAM clock pin, which sign-off holds to 150 ps at tt
  set worst_slew 0.0
  set worst_slew_pin {}
  set over 0
  dict for {name owner} $sink_clock {
    if {$owner ne $clock} {
      continue
    }
    set pin [get_pins $name]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin $name
    }
    if {$slew > $tt_slew_limit} {
      incr over
    }
  }
  puts [format "clock_report: %s at %s, clock-pin slew %.1f ps worst at %s, %d pins over %.0f ps" \
    $clock $corner [expr {$worst_slew * 1000}] $worst_slew_pin $over [expr {$tt_slew_limit * 1000}]]
  if {$corner eq "tt" && $over} {
    puts [format "clock_report: FAIL, %s has %d clock pins over %.0f ps at tt" $clock $over [expr {$tt_slew_limit * 1000}]]
    incr failed
  }
}
if {$unclocked} {
  puts "clock_report: FAIL, $unclocked clock pins reached by neither clock"
  incr failed
}
if {$failed} {
  puts "clock_report: FAIL at $corner"
  exit 1
}
puts "clock_report: PASS at $corner"
