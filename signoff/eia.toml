# EIA sign-off configuration
include = "signoff/eia.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/eia/synth/eia_top.v"
def = "build/eia/final.def"
gds = "build/eia/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eia_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eia_shift.sdc"]

# SRAM abstracts as the flow copies them, with an antenna gate area on every input, which the kit's LEF leaves out
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/eia/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/eia/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Feed the grid where the chip's straps land, at both ends of each met5 strap that crosses the die.
# scripts/power_sources.py writes these points from the routed DEF, and they must be written again
# whenever the outline or the grid moves.
[power]
sources.VPWR = [
  ["met5", 2.50, 200.80], ["met5", 3197.50, 200.80],
  ["met5", 2.50, 400.80], ["met5", 3197.50, 400.80],
  ["met5", 2.50, 600.80], ["met5", 3197.50, 600.80],
  ["met5", 2.50, 800.80], ["met5", 3197.50, 800.80],
  ["met5", 2.50, 1000.80], ["met5", 3197.50, 1000.80],
  ["met5", 2.50, 1200.80], ["met5", 3197.50, 1200.80],
  ["met5", 2.50, 1400.80], ["met5", 3197.50, 1400.80],
  ["met5", 2.50, 1600.80], ["met5", 3197.50, 1600.80],
  ["met5", 2.50, 1800.80], ["met5", 3197.50, 1800.80],
]
sources.VGND = [
  ["met5", 2.50, 100.80], ["met5", 3197.50, 100.80],
  ["met5", 2.50, 300.80], ["met5", 3197.50, 300.80],
  ["met5", 2.50, 500.80], ["met5", 3197.50, 500.80],
  ["met5", 2.50, 700.80], ["met5", 3197.50, 700.80],
  ["met5", 2.50, 900.80], ["met5", 3197.50, 900.80],
  ["met5", 2.50, 1100.80], ["met5", 3197.50, 1100.80],
  ["met5", 2.50, 1300.80], ["met5", 3197.50, 1300.80],
  ["met5", 2.50, 1500.80], ["met5", 3197.50, 1500.80],
  ["met5", 2.50, 1700.80], ["met5", 3197.50, 1700.80],
  ["met5", 2.50, 1900.80], ["met5", 3197.50, 1900.80],
]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Scan ports in mode func, where scan_en holds them idle. The specification budgets them only in mode shift,
# so they take the core interface's budget here.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The count past 4,096 responses takes 4,098 responses of 1K PP6, about 13.4 million cycles and three minutes
# of RTL simulation. It runs here and not among the design's runs, because the gate-level check repeats those
# eight times on netlists that simulate about 50 times slower.
[[extra_bench]]
top = "eia_tb"
files = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
         "model/eia_model.sv", "tb/eia_tb_pkg.sv", "tb/eia_tb.sv"]
plusargs = ["+test=count_wrap"]

# Crossings between clk and pclk, all inside the register file
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_ack", "u_regs.config_request", "u_regs.status_ack", "u_regs.status_request"]
reason = "request and acknowledge of the two four-phase handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_*"]
reason = "bundle registers, loaded only while their handshake is idle and read only after the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "core reset port, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.second_stage"]
modes = ["func"]
reason = "APB reset port, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset_sync.second_stage", "u_regs_reset_sync.second_stage"]
modes = ["func"]
reason = "each side's synchronized reset tells the other side that it is in reset, through a two-flop synchronizer"

# Unread inputs

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB accesses are word aligned, so the byte address bits are ignored, and no register field uses write data bits 28 to 31"
