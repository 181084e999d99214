# gatesyn synthesis of the EIA block

# Read the settings from the command line as name and value pairs
set settings $argv
foreach name {top rtl sdc libs lefs dont_use out threads} {
  if {![dict exists $settings $name]} {
    error "synth.tcl: missing setting '$name'"
  }
}
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out
puts "synthesis: $top into $out"

# Libraries, slow corner first so that it sets the units, SRAM views last
foreach library [dict get $settings libs] {
  puts "synthesis: reading $library"
  read_liberty $library
}
read_lef [dict get $settings lefs]
set_dont_use [dict get $settings dont_use]
set_thread_count [dict get $settings threads]

# Buffer nets that feed four or more register pins, and keep those buffers, since the layout flow repairs them in place.
# Aim at a share of the period, so that layout finds that much of it to spare.
set aim 1.0
if {[dict exists $settings aim]} {
  set aim [dict get $settings aim]
}
puts "synthesis: aiming at $aim of the period"
set_layout_estimate -figures [list pin_trees 4 hand_over 0 aim $aim]

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL, keeping the modules named, if any, for a report by unit
if {[dict exists $settings resets]} {
  set_reset_inputs [dict get $settings resets]
}
if {[dict exists $settings keep]} {
  set_keep_hierarchy [dict get $settings keep]
}
read_rtl -top $top [dict get $settings rtl]
link_design $top

# Keep the instantiated clock gates, including any that the RTL holds open, and the revision's tie cells.
# A metal change steps the revision by moving a tie's load between its HI and LO pins, so each tie must stay
# a cell of its own with its net into the read logic.
set clock_gates {}
set revision_ties {}
foreach cell [get_cells -hierarchical *.u_cell] {
  switch [get_property $cell ref_name] {
    sky130_fd_sc_hd__sdlclkp_1 {
      lappend clock_gates $cell
    }
    sky130_fd_sc_hd__conb_1 {
      lappend revision_ties $cell
    }
  }
}
puts "synthesis: [llength $clock_gates] clock gates kept"
set_dont_touch $clock_gates
puts "synthesis: [llength $revision_ties] revision tie cells kept"
set_dont_touch $revision_ties

# Leave scan_en unbuffered, because layout builds its tree after stitching the chains and expects the port
# to reach the clock gates' test enables directly
set_dont_touch [get_nets scan_en]

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# Count port budgets from the registers' clock, as the SDC's reference pin does once the tree is built
set_clock_latency 0 [all_clocks]

# Leave room for what layout loses, with a late derate 5% beyond the sign-off one
set_timing_derate -late 1.10

# Build, with the inner stages for the equivalence checker
synthesize -effort high -stages $out/stages
write_netlist $out/$top.v
puts "synthesis: wrote $out/$top.v"

# Reports
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -digits 3 > $out/timing.rpt
report_checks -path_count 2000 -format end -digits 3 > $out/endpoints.rpt
report_check_types -violators > $out/design_rules.rpt
write_register_record $out/registers.tsv
report_self_check > $out/self_check.rpt
puts "synthesis: reports in $out"
