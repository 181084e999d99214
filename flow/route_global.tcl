# Global route

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_stage cts

set report_dir $::env(REPORT_DIR)
set report_file $report_dir/route_global.rpt
file delete $report_file
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# Route signals on met1 to met4 and leave met5 to the grid, at full capacity. Capacity cuts of
# 0.45, 0.35, 0.15 and 0.1 on met1 to met4 left 7,559 gcell edges over capacity at the mouths of
# the middle row's gaps, against 11 without them.
set_routing_layers -signal met1-met4 -clock met3-met4

# Count the gcell edges over capacity in a congestion report, which is only written where there are some
proc route_overflow {congestion_report} {
  file delete $congestion_report
  global_route -allow_congestion -congestion_report_file $congestion_report
  set overflow 0
  if {[file exists $congestion_report]} {
    set file [open $congestion_report]
    foreach line [split [read $file] "\n"] {
      if {[string match *violation* $line]} {
        incr overflow
      }
    }
    close $file
  }
  return $overflow
}

# Route, and repair timing on the global routes
set overflow [route_overflow $report_dir/congestion_first.rpt]
puts "route_global: $overflow gcell edges over capacity in the first route"
estimate_parasitics -global_routing

# Repair on the global routes
repair_design -slew_margin 20
repair_timing -setup -setup_margin 0.03 -skip_pin_swap
# fft_ready is caught by the neighbours' tree, which the chip gives 4.0 ns at ss and, scaled like this
# block's own tree, about 1.49 ns at ff, where this block's own insertion is 1.24 ns. Its path must then
# hold 0.25 ns more than the constraint against clk asks, and the own port timing check read -0.004 ns
# at ff without it. Ask hold repair here for 0.3 ns more on that port alone, against the same mean clock
# arrival as the constraints; later stages read the constraints afresh.
set_output_delay {*}[at_mean_arrival clk] -min -0.3 [get_ports fft_ready]
repair_timing -hold -hold_margin 0.08
detailed_placement
check_placement

# Route again after the repairs and protect the gates from long wires. The SRAM inputs carry the gate
# area that the run-time copies of their LEF give them, so their nets are repaired too.
set overflow [route_overflow $report_dir/congestion.rpt]
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_placement
set overflow [route_overflow $report_dir/congestion.rpt]
set file [open $report_file w]
puts $file "route_global: $overflow gcell edges over capacity"
close $file
puts "route_global: $overflow gcell edges over capacity"

estimate_parasitics -global_routing
report_slacks route_global $report_file
report_clock_tree $report_dir/route_global_clock.rpt

write_db $results_dir/route_global.odb
write_def $results_dir/route_global.def
write_guides $results_dir/route_global.guide
# Overflow is judged at detailed routing, which must end with every net routed and no violation
if {$overflow > 0} {
  puts "route_global: the route overflows, see $report_dir/congestion.rpt"
}
