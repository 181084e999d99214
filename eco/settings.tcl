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
