# Libraries and settings of every stage

set_thread_count 8
source [file join [file dirname [info script]] .. tools router_steps.tcl]

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_libraries $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set results_dir $::env(RESULTS_DIR)
set kit_dir $::env(KIT_DIR)

# Read the slow corner and the SRAM views
read_liberty $cell_libraries/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view [lsort [glob $kit_dir/*.lib]] {
  read_liberty $view
}

# Keep the strongest clock buffer out, because the kit update removes it, and the probe and low-power
# cells. Repair once took a probec_p_8 as a buffer, whose met1 shorted the VGND rail.
set_dont_use [list sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*]

# Keep cells this far from each macro, in the rows and in the grid
set halo_x 4.6
set halo_y 2.0

# Space the outer rows' macros 60 um apart. The middle row's gaps carry every route between the bands that
# does not go round the row's ends, so they are twice as wide.
set macro_gap 60.0
set middle_macro_gap 120.0

# Find the SRAMs by their place in the hierarchy, under the names of the plan (bank0 to bank7, chan0, chan1, err0, err1)
proc plan_memories {} {
  set memories {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp {u_hist\.bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
      dict set memories bank$bank $inst
    } elseif {[regexp {u_avg\.(chan|err)\\?\[(\d+)\\?\]} [$inst getName] -> kind index]} {
      dict set memories $kind$index $inst
    } else {
      puts "settings: [$inst getName] is not in the plan"
      exit 1
    }
  }
  if {[dict size $memories] != 12} {
    puts "settings: found [dict size $memories] of the 12 SRAMs"
    exit 1
  }
  return $memories
}

# Read a layout with the constraints of mode func
proc read_layout {database} {
  read_db $database
  read_sdc $::env(SDC_FILE)

  # Leave the scan controls free, so that repair sees their nets. Sign-off checks their slews in every mode,
  # while its modes hold them by case analysis.
  unset_case_analysis [get_ports {scan_en scan_mode}]

  # Take wire estimates from the kit's slow extraction rules
  set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

  # Give the vias the resistance of the kit's technology LEF, which the flow's LEF leaves out
  set_layer_rc -via mcon -resistance 9.30e-3
  set_layer_rc -via via -resistance 4.50e-3
  set_layer_rc -via via2 -resistance 3.41e-3
  set_layer_rc -via via3 -resistance 3.41e-3
  set_layer_rc -via via4 -resistance 0.38e-3

  # Keep tie cells and and2_0 cells a site clear of their neighbours in every legalization, for the
  # kit's npc.2 rule, which both broke where they abutted some cells
  set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

  # Keep the buffer of every switching port, which repair would take out where one flop alone loads it
  keep_port_buffers
}

# Read the database of an earlier stage
proc read_stage {stage} {
  read_layout $::results_dir/$stage.odb
}
