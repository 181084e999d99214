# Route the changed nets and write the ECO layout

source [file join [file dirname [info script]] settings.tcl]
read_eco $eco_dir/eco_edit.odb
set block [ord::get_db_block]
set report_file $report_dir/eco_final.rpt
file delete $report_file

# Nets named at the markers of a rule report
proc marker_nets {report} {
  set nets {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      dict set nets $name 1
    }
  }
  close $file
  return [dict keys $nets]
}

# Route what the edits left open, on met1 to met4. The sound wires of the base stay loaded. Where markers
# are left, the wires of their nets are taken off and routed again, up to twice.
proc route_open {name} {
  set block [ord::get_db_block]
  set report $::report_dir/eco_${name}_drc.rpt
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $report -verbose 1
  set violations [detailed_route_num_drvs]
  for {set retry 1} {$retry <= 2 && $violations > 0} {incr retry} {
    set nets [marker_nets $report]
    foreach net_name $nets {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: $violations router violations, routing [llength $nets] of their nets again"
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $report -verbose 1
    set violations [detailed_route_num_drvs]
  }
  puts "eco: $violations router violations after $name"
  return $violations
}
set violations [route_open route]

# Check the antenna rules, and mend what is left with diodes and a second route
set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]
puts "eco: $antennas antenna violations after detailed routing"
if {$antennas > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
  detailed_placement
  set violations [route_open route_antenna]
  set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]
}

set routed_slew_limit 0.475

# Mend on the extracted derived wires what the estimates of the edit hid: the slews behind the
# replacements' drive-1 output stages read up to 0.54 ns at ss after the first route in a trial, against
# the 0.5 ns limit. Each round routes only its changes, and cells keep their places. Slews are held 5% under
# the limit, as in the base, for the margin between these wires and sign-off's extraction, and setup aims
# at 0.05 ns.
set_max_transition $::routed_slew_limit [current_design]
repair_on_routed_wires $::update_rules.max.calibre [concat $::eco_repair_args -setup_margin 0.05]
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]
puts "eco: $violations router violations and $antennas antenna violations after the repair on routed wires"

# On the extracted wires, strengthen the leaves that are still slow and delay the clock of the registers
# and clock gates that still miss setup, then route the nets of the cells that changed. These changes come
# after the repair, which rerouted nets all round a leaf that grew in the edit and came out 0.09 ns worse.
extract_update $eco_dir/repaired
find_clock_tree clk

# Behind a weak leaf a clock pin at 0.243 ns at ss on these wires read 153 ps at tt, so this round holds the
# clock pins to 0.225 ns. A stronger leaf must keep setup and hold as they were. Inside the tree a slew up
# to 0.45 ns is taken, within the 0.5 ns of the constraints, since no register or clock gate sees it.
set routed_pin_limit 0.225
set leaves [strengthen_slow_leaves route $report_file 1 $routed_pin_limit]
lappend leaves {*}[delay_failing_leaves route $report_file 3 $routed_pin_limit 0.45]

# Drive harder the nets whose slew the repair left over the limit, where the row has room beside the driver
proc next_size {master_name} {
  if {![regexp {^(.*_)(\d+)$} $master_name -> stem size]} {
    return {}
  }
  foreach larger {2 3 4 6 8 12 16} {
    set master [[ord::get_db] findMaster $stem$larger]
    if {$larger > $size && $master ne "NULL" && ![is_banned $stem$larger]} {
      return $master
    }
  }
  return {}
}
set slew_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq ""} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  if {$driver ne {} && $worst > $::routed_slew_limit} {
    set inst [$driver getInst]
    set next [next_size [[$inst getMaster] getName]]
    if {$next eq {} || [$inst isDoNotTouch]} {
      continue
    }
    set shift [room_beside $inst [$next getWidth]]
    if {$shift eq "none"} {
      continue
    }
    lassign [$inst getLocation] x y
    $inst swapMaster $next
    $inst setLocation [expr {$x + $shift}] $y
    lappend slew_drivers [$inst getName]
  }
}
puts "eco: [llength $slew_drivers] drivers of nets over the slew limit made larger where their rows had room"
set leaves [concat $leaves $slew_drivers]
if {[llength $leaves]} {
  global_route -start_incremental -allow_congestion
  foreach name $leaves {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  set violations [route_open route_skew]
  set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]
}
foreach corner {ss ff} {
  file delete $eco_dir/repaired_$corner.spef
}

# Fill the rows again
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# Count signal nets with two or more pins and no wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

# Check the rules on the whole layout
drt::check_drc -output_file $report_dir/eco_final_drc.rpt
set markers 0
set file [open $report_dir/eco_final_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match violation* [string trim $line]]} {
    incr markers
  }
}
close $file
set report [open $report_file a]
foreach line [list \
  "eco: $violations router violations" \
  "eco: $antennas antenna violations" \
  "eco: $unrouted unrouted nets" \
  "eco: $markers design rule markers"] {
  puts $report $line
  puts $line
}
close $report

# Save the layout before extraction, which drops the router's patches
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_*} $eco_dir/final.v

# Time on the derived wires, extracted with the derived rules, against the constraints' slew limit
set_max_transition 0.5 [current_design]
extract_update $eco_dir/final
report_eco final $report_file
report_clock_tree $report_dir/eco_final_clock.rpt
