# EIA limits from the specification

kind = "block"
kit = "sky130hd"

# Twice the planned 92,000 cells, because synthesis settings alone move the count by half
cells = 184000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# SRAM power, since the macros have no characterized power
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# Core clock, 11 x 64/7 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.943
uncertainty_ns = [0.05, 0.3]

# APB clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

# Scan shift on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# FFT cells
[[timing.port]]
name = ["fft_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Timing unit symbol strobe
[[timing.port]]
name = ["tu_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

# Results
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Tester timing in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Neighbouring blocks drive and load every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Die plan cap
[[goal]]
figure = "die_area_um2"
max = 7000000

# Outline fixed at RTL freeze: 56% starting utilization of the frozen netlist, 3,109.56 x 1,834.40 um
[[goal]]
figure = "die_area_um2"
max = 5710000

# One response in two 8K symbols with a 1/4 guard, 2 x 10,240 samples x 11 clocks
[[goal]]
figure = "bench_response_cycles"
max = 225280

# One data cell per cycle with no input stall
[[goal]]
figure = "bench_input_stall_cycles"
max = 0
