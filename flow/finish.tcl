# Antennas, fill and final checks

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_stage route_repair

set report_dir $::env(REPORT_DIR)
set report_file $report_dir/final.rpt
file delete $report_file
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# Check the antenna rules on the detailed routes, and mend what is left with diodes and a second route
set antennas [check_antennas -report_file $report_dir/antenna_route.rpt]
puts "finish: $antennas antenna violations after detailed routing"
if {$antennas > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
  detailed_placement
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $report_dir/route_drc_antenna.rpt -verbose 1
  set antennas [check_antennas -report_file $report_dir/antenna.rpt]
}

# Fill the gaps in the rows with plain fill cells, which hold no metal beyond the rails
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# Check the wiring and the rules once more
set wiring [count_wiring_faults]

# Count signal nets with two or more pins and no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
drt::check_drc -output_file $report_dir/final_drc.rpt
set markers 0
set file [open $report_dir/final_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match violation* [string trim $line]]} {
    incr markers
  }
}
close $file
set file [open $report_file w]
puts $file "finish: $antennas antenna violations"
puts $file "finish: $wiring wiring faults"
puts $file "finish: $unrouted unrouted nets"
puts $file "finish: $markers design rule markers"
close $file
puts "finish: $antennas antenna violations, $wiring wiring faults, $unrouted unrouted nets, $markers design rule markers"

# Save the layout before extraction, which drops the router's patches
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_*} $results_dir/final.v

# Time on extracted wires, max rules at ss and min rules at ff
foreach {corner model} {ss max ff min} {
  extract_parasitics -ext_model_file $rules.$model.calibre
  write_spef $results_dir/final_$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $results_dir/final_$corner.spef
}
report_slacks final $report_file
report_clock_tree $report_dir/final_clock.rpt

# Time the FFT and timing-unit inputs once more against a clock outside the block whose edge arrives
# 4.0 ns after the clock pin's, as the neighbouring blocks see it if the tree is not balanced to theirs.
# This is a report only, and the constraints above stay as they are.
create_clock -name outside_clock -period 9.943
set_clock_latency -source 4.0 [get_clocks outside_clock]
set_clock_uncertainty -setup 0.3 [get_clocks outside_clock]
set fft_inputs [get_ports {fft_valid fft_i[*] fft_q[*] fft_carrier[*] fft_symbol_start}]
unset_input_delay -max -clock clk $fft_inputs
unset_input_delay -max -clock clk [get_ports tu_symbol_strobe]
set_input_delay -clock outside_clock -max 4.0 $fft_inputs
set_input_delay -clock outside_clock -max 5.0 [get_ports tu_symbol_strobe]
set report [open $report_file a]
foreach {ports name} {{fft_valid fft_i[*] fft_q[*] fft_carrier[*] fft_symbol_start} fft_* tu_symbol_strobe tu_symbol_strobe} {
  set paths [find_timing_paths -from [get_ports $ports] -path_delay max -scene ss -group_path_count 1]
  set line [format "final: inputs %s against a clock with 4.0 ns latency, worst setup slack %.3f ns at ss" $name [get_property [lindex $paths 0] slack]]
  puts $report $line
  puts $line
}
close $report
