# Shift register padded by hold repair

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_liberty $kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
read_verilog [file join [file dirname [info script]] hold_pair.v]
link_design hold_pair

# Ask for 0.8 ns of hold margin, far more than flop-to-flop paths have, so that repair pads every path
create_clock -name clk -period 10 [get_ports clk]
set_clock_uncertainty -hold 0.8 [get_clocks clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]

# Place and repair hold
initialize_floorplan -die_area {0 0 60 60} -core_area {5 5 55 55} -site unithd
make_tracks
place_pins -hor_layers met3 -ver_layers met2
global_placement -density 0.3
detailed_placement
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
estimate_parasitics -placement
set before [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]

repair_timing -hold

# List the cells that the repair added, as the flow's stages do
set report [open $::env(HOLD_REPORTS) w]
puts $report "# cells that hold repair inserted: name, master, area (um2)"
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getName] ni $before} {
    set master [$inst getMaster]
    puts $report [format "%s %s %.3f" [$inst getName] [$master getName] [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]]
  }
}
close $report

write_db $::env(HOLD_DATABASE)
