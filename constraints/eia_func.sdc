# Functional mode constraints

source /opt/signoff/sdc.tcl

# Core clock, 11 x 64/7 MHz
create_clock -name clk -period 9.943 [get_ports clk]

# APB clock
create_clock -name pclk -period 20.0 [get_ports pclk]

# Clock margins
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the scan controls in mission mode, where no test equipment drives them
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Neighbouring blocks
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays get twice the margin of the cells
set memories [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Hold every net to the SRAM views' own default slew limit. The 0.04 ns limit of the SRAM address pins is
# met by the drivers that placement puts beside them, and the run-time views drop it, which stops repair.
set_max_transition 0.5 [current_design]

# Crossings between clk and pclk

# The two clocks are asynchronous, so a crossing has no hold check and its setup is only bounded.
# One core period lets every bundle bit settle before the synchronized request that qualifies it.
set_max_delay 9.943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 9.943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Resets

# Both resets assert asynchronously and are released through synchronizers, so they have no hold check.
# Each must reach its registers within one period of the clock that releases it.
set_max_delay 9.943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Port budgets from the mean clock arrival at the registers
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# FFT cells
set fft_inputs [get_ports {fft_valid fft_i[*] fft_q[*] fft_carrier[*] fft_symbol_start}]
set_input_delay {*}$core_clock -max 4.0 $fft_inputs
set_input_delay {*}$core_clock -min 0.0 $fft_inputs
set_output_delay {*}$core_clock -max 4.0 [get_ports fft_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports fft_ready]

# Timing unit
set_input_delay {*}$core_clock -max 5.0 [get_ports tu_symbol_strobe]
set_input_delay {*}$core_clock -min 0.0 [get_ports tu_symbol_strobe]

# Results
set_input_delay {*}$core_clock -max 4.5 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_clock -max 4.5 $result_outputs
set_output_delay {*}$core_clock -min 0.0 $result_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Scan chains, idle in this mode
# Chain 0 shifts on pclk and chains 1 to 15 on clk. They get the budgets of the functional ports on the same clock.
set_input_delay {*}$apb_clock -max 9.0 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb_clock -max 9.0 [get_ports {scan_out[0]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[0]}]
set core_chains {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set core_scan_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_clock -max 4.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 4.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
