# Port timing against the neighbours' clock

set_thread_count 4
set corner $::env(PORT_CORNER)
set database $::env(PORT_DATABASE)
set spef $::env(PORT_SPEF)
set checks_dir $::env(CHECKS_DIR)
set period 9.943
set latency_ss 4.0
set insertion_file $checks_dir/port_timing_insertion_ss.txt
if {$corner eq "ss"} {
  file delete $insertion_file
}

# Pick the corner's cell view
set kit $::env(PDK_ROOT)/sky130A
switch $corner {
  ss {
    set cell_view $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  }
  ff {
    set cell_view $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
  }
  default {
    puts "port_timing: no corner $corner, give ss or ff"
    exit 2
  }
}
set memory_views [lsort [glob -nocomplain $::env(KIT_DIR)/sky130_sram_*.lib]]
if {[llength $memory_views] != 2} {
  puts "port_timing: expected two SRAM views in $::env(KIT_DIR), found [llength $memory_views]"
  exit 2
}
if {$spef eq ""} {
  puts "port_timing: no SPEF given for $corner"
  exit 2
}
foreach path [list $database $spef $cell_view $::env(SDC_FILE) {*}$memory_views] {
  if {![file isfile $path]} {
    puts "port_timing: no file $path"
    exit 2
  }
}

# Read the corner, the layout, the constraints and the extracted wires
puts "port_timing: corner $corner, reading $database and $spef"
if {[catch {
  read_liberty $cell_view
  foreach view $memory_views {
    read_liberty $view
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef $spef
} message]} {
  puts "port_timing: FAIL, reading the inputs stopped: $message"
  exit 2
}

# Require parasitics on every net that a driver loads, since a net left out times as an ideal wire.
# Outputs that drive nothing (unused adder outputs, spare tie outputs) have no wire and are passed.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "port_timing: FAIL, no annotation count in the report:\n$annotation"
  exit 2
}
set bare 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found} $line]} {
    set section [expr {[string match "*partially*" $line] ? "partial" : "none"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts "port_timing: FAIL, unannotated driver $name is not in the layout"
    exit 2
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
  if {$section eq "partial" || $loads > 0} {
    incr bare
    if {$bare <= 5} {
      puts "port_timing: $name drives $loads pins without full parasitics"
    }
  }
}
puts "port_timing: $unannotated drivers without parasitics, $partial with part of them, $bare of them loaded"
if {$bare} {
  puts "port_timing: FAIL, $bare loaded nets lack parasitics from $spef"
  exit 2
}

# Measure the block's own insertion, the latest rising clock arrival at a register or SRAM clock pin
set insertion 0.0
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    set insertion [expr {max($insertion, $arrival)}]
  }
}
if {$insertion <= 0.0} {
  puts "port_timing: FAIL, clk reaches no register with a timed arrival"
  exit 2
}
puts [format "port_timing: own insertion of clk at %s %.3f ns" $corner $insertion]

# Give the neighbours' tree 4.0 ns at ss, their insertion cap. At ff it takes the ratio of this block's
# own ff and ss insertion, since both trees are built of the same cells under one cap, unless the chip
# gives its own figure in PORT_LATENCY_FF.
if {$corner eq "ss"} {
  set latency $latency_ss
  set file [open $insertion_file w]
  puts $file $insertion
  close $file
} elseif {[info exists ::env(PORT_LATENCY_FF)] && $::env(PORT_LATENCY_FF) ne ""} {
  set latency $::env(PORT_LATENCY_FF)
  puts "port_timing: ff latency $latency ns as given"
} else {
  if {![file isfile $insertion_file]} {
    puts "port_timing: no ss insertion in $insertion_file, run the ss corner first"
    exit 2
  }
  set file [open $insertion_file]
  set insertion_ss [string trim [read $file]]
  close $file
  if {![string is double -strict $insertion_ss] || $insertion_ss <= 0.0} {
    puts "port_timing: unreadable ss insertion '$insertion_ss' in $insertion_file"
    exit 2
  }
  set latency [expr {$latency_ss * $insertion / $insertion_ss}]
  puts [format "port_timing: ff latency %.3f ns = %.1f ns x %.3f / %.3f ns of own insertion at ff and ss" \
    $latency $latency_ss $insertion $insertion_ss]
}

# Clock of the neighbouring blocks, with the margins of clk
create_clock -name outside_clock -period $period
set_clock_latency -source $latency [get_clocks outside_clock]
set_clock_uncertainty -setup 0.3 [get_clocks outside_clock]
set_clock_uncertainty -hold 0.05 [get_clocks outside_clock]

# Move the FFT and strobe budgets from the mean arrival of clk to the outside clock
set fft_inputs [get_ports {fft_valid fft_i[*] fft_q[*] fft_carrier[*] fft_symbol_start}]
set strobe [get_ports tu_symbol_strobe]
set ready [get_ports fft_ready]
unset_input_delay -clock clk $fft_inputs
unset_input_delay -clock clk $strobe
unset_output_delay -clock clk $ready
set_input_delay -clock outside_clock -max 4.0 $fft_inputs
set_input_delay -clock outside_clock -min 0.0 $fft_inputs
set_input_delay -clock outside_clock -max 5.0 $strobe
set_input_delay -clock outside_clock -min 0.0 $strobe
set_output_delay -clock outside_clock -max 4.0 $ready
set_output_delay -clock outside_clock -min 0.0 $ready

# Judge setup and hold of each group, every endpoint by its worst path
set failed 0
foreach {name ports direction} [list "fft inputs" $fft_inputs from "tu_symbol_strobe" $strobe from "fft_ready" $ready to] {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
      puts "port_timing: FAIL, $corner $name $check: no timed path"
      incr failed
      continue
    }
    set worst {}
    set other_clock 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} {
        puts "port_timing: FAIL, $corner $name $check: unconstrained path to [get_full_name [get_property $path endpoint]]"
        incr failed
        continue
      }
      set clock [expr {$direction eq "from" ? [get_property $path startpoint_clock] : [get_property $path endpoint_clock]}]
      if {$clock eq "" || [get_name $clock] ne "outside_clock"} {
        incr other_clock
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
    if {$other_clock} {
      puts "port_timing: FAIL, $corner $name $check: $other_clock paths still timed against another clock"
      incr failed
    }
    if {$worst eq ""} {
      continue
    }
    lassign $worst slack from to
    set verdict [expr {$slack < 0.0 ? "FAIL" : "pass"}]
    puts [format "port_timing: %s %s %s against %.3f ns of latency, %d paths, worst slack %.3f ns from %s to %s, %s" \
      $corner $name $check $latency [llength $paths] $slack $from $to $verdict]
    if {$slack < 0.0} {
      incr failed
    }
  }
}

if {$failed} {
  puts "port_timing: FAIL at $corner, $failed misses"
  exit 1
}
puts "port_timing: PASS at $corner"
