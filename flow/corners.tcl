# Corners of the stages after placement

# Take the thread count from LAYOUT_THREADS where runs share the machine
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 8}]
source [file join [file dirname [info script]] .. tools router_steps.tcl]

set cell_libraries $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set results_dir $::env(RESULTS_DIR)
set kit_dir $::env(KIT_DIR)

# Read the slow and fast corners, with the typical SRAM views in both
define_corners ss ff
read_liberty -corner ss $cell_libraries/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ff $cell_libraries/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach view [lsort [glob $kit_dir/*.lib]] {
  read_liberty -corner ss $view
  read_liberty -corner ff $view
}

# Wire resistance (kohm/um) and capacitance (pF/um) of each layer, as the router reads them from the kit's
# max rules (ss), its min rules (ff) and the max rules of the kit update (ss_update)
set layer_rc {
  ss {
    li1 {9.10e-02 1.65e-04} met1 {1.66e-03 2.38e-04} met2 {1.66e-03 2.12e-04}
    met3 {2.32e-04 2.74e-04} met4 {2.32e-04 2.36e-04} met5 {2.42e-05 3.26e-04}
  }
  ff {
    li1 {5.11e-02 1.27e-04} met1 {9.37e-04 1.76e-04} met2 {9.37e-04 1.54e-04}
    met3 {1.27e-04 2.04e-04} met4 {1.27e-04 1.72e-04} met5 {1.44e-05 2.21e-04}
  }
  ss_update {
    li1 {9.10e-02 1.65e-04} met1 {1.66e-03 2.73e-04} met2 {1.66e-03 2.44e-04}
    met3 {2.32e-04 3.01e-04} met4 {2.32e-04 2.59e-04} met5 {2.42e-05 3.26e-04}
  }
}

# Read a stage's database with the constraints of mode func and the wire values of both corners.
# WIRE_RC=update gives the slow corner the wire capacitance of the kit update.
proc read_stage {stage} {
  read_db $::results_dir/$stage.odb
  read_sdc $::env(SDC_FILE)

  # Leave the scan controls free, so that repair sees their nets. Sign-off checks their slews in every mode,
  # while its modes hold them by case analysis.
  unset_case_analysis [get_ports {scan_en scan_mode}]

  set slow ss
  if {[info exists ::env(WIRE_RC)] && $::env(WIRE_RC) eq "update"} {
    set slow ss_update
  }
  foreach {corner values} [list ss [dict get $::layer_rc $slow] ff [dict get $::layer_rc ff]] {
    dict for {layer rc} $values {
      set_layer_rc -corner $corner -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
    }
    set_layer_rc -corner $corner -via mcon -resistance 9.30e-3
    set_layer_rc -corner $corner -via via -resistance 4.50e-3
    set_layer_rc -corner $corner -via via2 -resistance 3.41e-3
    set_layer_rc -corner $corner -via via3 -resistance 3.41e-3
    set_layer_rc -corner $corner -via via4 -resistance 0.38e-3
  }

  # Keep out the strongest clock buffer and the cells that the kit update removes
  set_dont_use {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__mux4_* sky130_fd_sc_hd__xor3_* sky130_fd_sc_hd__xnor3_*
    sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}

  # Keep tie cells and and2_0 cells a site clear of their neighbours in every legalization, for the
  # kit's npc.2 rule, which both broke where they abutted some cells
  set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

  # Keep the buffer of every switching port, which repair would take out where one flop alone loads it
  keep_port_buffers
}

# Latest arrival of the rising clock edge at every register and SRAM clock pin of a clock, by corner.
# Insertion is the latest late arrival and skew the spread of late arrivals, with the derates of the constraints.
proc clock_arrivals {clock corner} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
      dict set arrivals [get_full_name $pin] $late
    }
  }
  return $arrivals
}

proc report_clock_tree {report_file} {
  set report [open $report_file w]
  foreach clock {clk pclk} {
    foreach corner {ss ff} {
      set arrivals [clock_arrivals $clock $corner]
      set sorted [lsort -real -stride 2 -index 1 $arrivals]
      lassign [lrange $sorted 0 1] first_pin first
      lassign [lrange $sorted end-1 end] last_pin last
      set memories [dict filter $arrivals key *u_macro/clk*]
      set line [format "clock %-4s corner %s: %d pins, insertion %.3f ns, skew %.3f ns (earliest %s, latest %s)" \
        $clock $corner [dict size $arrivals] $last [expr {$last - $first}] $first_pin $last_pin]
      if {[dict size $memories]} {
        set memory_times [dict values $memories]
        append line [format ", SRAM clock pins %.3f to %.3f ns" [tcl::mathfunc::min {*}$memory_times] [tcl::mathfunc::max {*}$memory_times]]
      }
      puts $report $line
      puts $line
    }
  }
  close $report
}

# Write the worst slacks of a stage, setup at ss and hold at both corners, to its report and the log
proc report_slacks {stage report_file} {
  set report [open $report_file a]
  foreach line [list \
    [format "%s: setup worst slack %.3f ns, tns %.3f ns at ss" $stage [worst_slack -max -scene ss] [total_negative_slack -max -scene ss]] \
    [format "%s: hold worst slack %.3f ns, tns %.3f ns at ff" $stage [worst_slack -min -scene ff] [total_negative_slack -min -scene ff]] \
    [format "%s: hold worst slack %.3f ns at ss" $stage [worst_slack -min -scene ss]] \
    [format "%s: slew violations %d, capacitance violations %d" $stage [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]] {
    puts $report $line
    puts $line
  }
  close $report
}

# Keep cells out of the gaps between the macros of the middle row, whose vertical tracks carry the
# routes between the bands and overflow first once repair puts cells there. A placement blockage fills
# each gap, legalization moves the cells in it out to the bands, and repair buffers land outside. The
# blockages go again before the placement check, which would count the tap cells under them.
proc block_gaps {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set row {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] < $middle && [$box yMax] > $middle} {
      lappend row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set row [lsort -integer -index 0 $row]
  set blockages {}
  for {set i 1} {$i < [llength $row]} {incr i} {
    set bottom [expr {min([lindex $row $i-1 1], [lindex $row $i 1])}]
    set top [expr {max([lindex $row $i-1 3], [lindex $row $i 3])}]
    lappend blockages [odb::dbBlockage_create $block [lindex $row $i-1 2] $bottom [lindex $row $i 0] $top]
  }
  puts "block_gaps: [llength $blockages] placement blockages over the middle row's gaps"
  return $blockages
}

proc open_gaps {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}

# Names of the cells in the design, to find the cells that a repair adds
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# List every cell that hold repair added since the snapshot, with its master and area, for the hold share
# check. The list is the repair's own count, whatever the cells are named or whichever cell it chose.
proc write_hold_cells {stage before report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $report_file w]
  puts $report "# cells that hold repair inserted at $stage: name, master, area (um2)"
  set count 0
  set total 0.0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $report [format "%s %s %.3f" [$inst getName] [$master getName] $area]
    incr count
    set total [expr {$total + $area}]
  }
  close $report
  puts [format "%s: hold repair inserted %d cells of %.1f um2, listed in %s" $stage $count $total $report_file]
  return $total
}
