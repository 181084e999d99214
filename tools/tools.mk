# Tool commands of the EIA build

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
ROUTER = laypnr
SYNTH_THREADS ?= 8
SYNTH_AIM ?= 0.9

SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
NETLIST ?= $(SYNTH_NETLIST)
SYNTH_LIBS = $(LIB_SLOW) $(SRAM_LIBS)
SYNTH_DONT_USE = sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*

UNITS_DIR = $(BUILD)/synth_units
UNITS = eia_apb_regs eia_input eia_pilot eia_pilot_hist eia_corr_seq eia_corr_lane eia_recon eia_avg eia_report

EQCHECK_DIR = $(BUILD)/eqcheck
EQCHECK_BUDGET_S ?= 7200
EQCHECK_THREADS ?= 12
EQCHECK_LIBS = [$(subst $(SPACE),$(COMMA)$(SPACE),$(foreach lib,$(SYNTH_LIBS),'$(realpath $(lib))'))]

.PHONY: synth synth_units eqcheck equivalence

# Synthesize into folder $(1) with the extra settings $(2), then count the cells and the banned families
define run_synthesis
	@rm -rf $(1)
	@mkdir -p $(1)
	$(GATESYN) tools/synth.tcl \
	  top $(TOP) \
	  rtl "$(RTL_FILES)" \
	  sdc constraints/eia_func.sdc \
	  resets "rst_n presetn" \
	  libs "$(SYNTH_LIBS)" \
	  lefs "$(TECH_LEF) $(CELL_LEF)" \
	  dont_use "$(SYNTH_DONT_USE)" \
	  threads $(SYNTH_THREADS) \
	  aim $(SYNTH_AIM) $(2) \
	  out $(1) 2>&1 | tee $(1)/synth.log
	$(PYTHON) scripts/count_cells.py $(1)/$(TOP).v --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --report $(1)/cells.rpt
endef

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) constraints/eia_func.sdc $(SRAM_LIBS) scripts/count_cells.py
	@echo "synthesis: $(TOP) with $(words $(RTL_FILES)) RTL files"
	$(call run_synthesis,$(SYNTH_DIR))

# Synthesize once more with each unit kept, only for the cell count by unit
synth_units: $(SRAM_LIBS)
	@echo "synthesis: $(TOP) with the units kept"
	$(call run_synthesis,$(UNITS_DIR),keep "$(UNITS)")

equivalence: eqcheck

# Prove a netlist equal to the RTL, with the SRAMs compared at their pins and the scan outputs left out.
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with the inputs below it.
eqcheck: $(SRAM_LIBS) | $(SYNTH_NETLIST)
	@test -f "$(NETLIST)" || { echo "eqcheck: no netlist $(NETLIST)"; exit 1; }
	@echo "eqcheck: $(NETLIST) against the RTL of $(TOP)"
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	job=$$(cd $(EQCHECK_DIR) && pwd -P) && \
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $$job/in/ref.findings -o $$job/in/ref.v $(RTL_FILES) && \
	{ grep -E '^(x|z|undriven|latch|full_case|parallel_case) ' $$job/in/ref.findings | sed 's/^/eqcheck: finding /' || true; } && \
	$(PYTHON) tools/eqcheck/prepare_netlist.py --remove-port scan_out $(NETLIST) $$job/in/net.v && \
	cp -r $(SYNTH_DIR)/stages $$job/in/stages && \
	sed -e "s|@LIBERTY@|$(EQCHECK_LIBS)|" -e "s|@TOP@|$(TOP)|g" -e "s|@BUDGET@|$(EQCHECK_BUDGET_S)|" \
	  -e "s|@THREADS@|$(EQCHECK_THREADS)|" tools/eqcheck/eia.yaml.in > $$job/job.yaml && \
	cd $$job && $(EQCHECK) --config job.yaml

# Prove the routed netlist equal to the RTL in two steps: the placed netlist against the RTL, then the
# routed netlist against the placed one, register by register. The layout after placement keeps every
# register's name and rebuilds no logic, and the clock tree's copies of a clock gate are taken as copies,
# which the first step alone could not decide in time.
EQCHECK_ROUTED_DIR = $(BUILD)/eqcheck_routed
PLACED_NETLIST ?= $(RESULTS_DIR)/place_repair.v

.PHONY: equivalence_routed

equivalence_routed:
	$(MAKE) eqcheck NETLIST=$(PLACED_NETLIST)
	@test -f "$(LAST_NETLIST)" || { echo "eqcheck: no netlist $(LAST_NETLIST)"; exit 1; }
	@echo "eqcheck: $(LAST_NETLIST) against $(PLACED_NETLIST)"
	rm -rf $(EQCHECK_ROUTED_DIR)
	mkdir -p $(EQCHECK_ROUTED_DIR)/in
	job=$$(cd $(EQCHECK_ROUTED_DIR) && pwd -P) && \
	$(PYTHON) tools/eqcheck/prepare_netlist.py --remove-port scan_out $(PLACED_NETLIST) $$job/in/placed.v && \
	$(PYTHON) tools/eqcheck/prepare_netlist.py --remove-port scan_out $(LAST_NETLIST) $$job/in/routed.v && \
	cp $(EQCHECK_DIR)/in/ref.v.boxes $$job/in/ref.v.boxes && \
	sed -e "s|@LIBERTY@|$(EQCHECK_LIBS)|" -e "s|@TOP@|$(TOP)|g" -e "s|@BUDGET@|$(EQCHECK_BUDGET_S)|" \
	  -e "s|@THREADS@|$(EQCHECK_THREADS)|" tools/eqcheck/netlists.yaml.in > $$job/job.yaml && \
	cd $$job && $(EQCHECK) --config job.yaml

# Scan shift through a netlist with the kit's cell models, and the RTL in four states. Each takes the file
# list that its script writes.
SIMULATOR ?= poppy
KIT_VERILOG = $(KIT_HD)/verilog/primitives.v $(KIT_HD)/verilog/sky130_fd_sc_hd.v
XCHECK_SEED ?= 1
SCAN_SIMULATE = $(SIMULATOR) sim -f $(1) -nospecify -DFUNCTIONAL -DUNIT_DELAY= --threads 4 --top scan_shift_tb --seed 1
XCHECK_SIMULATE = $(SIMULATOR) sim -f $(1) -DFUNCTIONAL -DUNIT_DELAY= --threads 4 --top xcheck_tb --seed $(XCHECK_SEED)

# Directed runs of the testbench, one test a call, with build threads held to the same four
REVIEW_SIMULATE = $(SIMULATOR) sim -f $(1) -DFUNCTIONAL -DUNIT_DELAY= --threads 4 --build-threads 4 --top eia_tb --seed 1
