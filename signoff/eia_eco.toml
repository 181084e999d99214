# EIA sign-off configuration of the kit-update ECO
include = "signoff/eia.limits.toml"
name = "eia-eco"
design = "design.json"
patience = 4

# Build folder of the base layout, with the ECO below it
[vars]
build = "build/eia"

[files]
synth = "$build/synth/eia_top.v"
def = "$build/eco/final.def"
gds = "$build/eco/final.gds"

# Technology LEF of the kit update, from make kit_update, with the cell abstracts that the layout flow
# and the base's sign-off read. With the kit's own cell LEF, whose pin shapes come in another order, the
# extraction could not order the wires of net _005472_, which begin at a patch, and wrote it without pins.
[platform]
lef = ["$build/kit_update/sky130_fd_sc_hd__nom.tlef", "$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"]

# Extraction rules of the kit update at each corner
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rcx = "$build/kit_update/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rcx = "$build/kit_update/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rcx = "$build/kit_update/rules.openrcx.sky130A.min.calibre"

# The ECO starts from the routed base, written as DEF by its first stage. Its ports, pins and outline stay,
# and so does the grid on met5. The ECO replaces, resizes and moves standard cells, which placement would
# list one by one, so the SRAMs' places are held by the ECO's own count of changes instead.
[frozen]
start = "$build/eco/base.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["met5"]

# Size of the ECO, recorded with each run
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/eia_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eia_shift.sdc"]

# SRAM abstracts as the flow copies them, with an antenna gate area on every input, which the kit's LEF leaves out
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The ECO keeps the grid and the outline, so it takes the base's feed points.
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

# The count past 4,096 responses runs as an extra bench, as in the base configuration.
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
