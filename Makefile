# EIA block build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build/eia
TOP = eia_top
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk

COMMA := ,
SPACE := $(subst ,, )

.PHONY: all ci kit_update check_scripts outline

all: synth

# RTL in the order of the design description
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Kit views
KIT_HD = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
LIB_SLOW = $(KIT_HD)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF = $(KIT_HD)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF = $(KIT_HD)/lef/sky130_fd_sc_hd.lef
RCX_RULES = $(foreach corner,min nom max,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(corner).calibre)

# Run-time views, which the layout flow makes
RESULTS_DIR = $(BUILD)
KIT_DIR = $(BUILD)/kit
SRAM_LIBS = $(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lib $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lib

include tools/tools.mk
include flow/flow.mk
include flow/route.mk
include scripts/checks.mk

# Netlist that the equivalence check of CI proves, the last that the flow writes
LAST_NETLIST ?= $(RESULTS_DIR)/final.v

# Derive the technology LEF and extraction rules of the kit update
UPDATE_DIR = $(BUILD)/kit_update

kit_update: $(UPDATE_DIR)/sky130_fd_sc_hd__nom.tlef

$(UPDATE_DIR)/sky130_fd_sc_hd__nom.tlef: scripts/kit_update.py $(TECH_LEF) $(RCX_RULES)
	$(PYTHON) scripts/kit_update.py --lef $(TECH_LEF) --rules $(RCX_RULES) --out $(UPDATE_DIR)

# Outline at RTL freeze, from the synthesized cell area
outline: $(KIT_FILES) $(SYNTH_NETLIST)
	$(PYTHON) scripts/outline.py --cells $(SYNTH_DIR)/cells.rpt --lef-dir $(KIT_DIR)

# Run the project's scripts on bad inputs, each of which must fail
check_scripts: $(KIT_FILES)
	@echo "check: routed-flow gate on a report with unlisted violations"
	$(PYTHON) scripts/route_gate.py --report tests/cases/final_negative.rpt --pending /dev/null; test $$? -eq 1
	@echo "check: outline of a netlist too large for the die cap"
	$(PYTHON) scripts/outline.py --cells tests/cases/cells_oversize.rpt --lef-dir $(KIT_DIR); test $$? -eq 1
	@echo "check: cell count of a netlist with banned cells"
	$(PYTHON) scripts/count_cells.py tests/cases/netlist_banned.v --max-banned 0; test $$? -eq 1
	@echo "check: cell count of a netlist cut off before its end"
	$(PYTHON) scripts/count_cells.py tests/cases/netlist_truncated.v; test $$? -eq 2
	@echo "check: kit update of a technology LEF without met2"
	$(PYTHON) scripts/kit_update.py --lef tests/cases/techlef_without_met2.lef --rules $(RCX_RULES) --out $(BUILD)/check_scripts; test $$? -eq 2
	tools/hooks/check_hooks.sh
	@echo "check: every bad input failed"

# Continuous integration
ci: check_scripts
	$(MAKE) review_cases_bad
	$(MAKE) review_listed_bad
	$(MAKE) bench_guard_bad
	$(MAKE) bench_restart_hold_bad
	$(MAKE) review_listed
	signoff run signoff/eia.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/function
	$(MAKE) synth
	$(MAKE) layout
	$(MAKE) check_own_bad
	signoff run signoff/eia.toml --early $(RESULTS_DIR)/place_repair.def --out $(BUILD)/ci/early
	$(MAKE) route
	$(PYTHON) scripts/route_gate.py --report $(REPORT_DIR)/final.rpt
	$(MAKE) check_spare_report
	$(MAKE) equivalence_routed

include eco/eco.mk
