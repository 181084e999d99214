# Kit-update ECO on the routed layout

ECO_DIR ?= $(BUILD)/eco
ECO_BASE ?= $(RESULTS_DIR)/final.odb
ECO_LOG_DIR = $(ECO_DIR)/logs
ECO_REPORT_DIR = $(ECO_DIR)/reports
ECO_ENV = ECO_DIR=$(ECO_DIR) ECO_BASE=$(ECO_BASE) UPDATE_DIR=$(UPDATE_DIR) TECH_LEF=$(TECH_LEF)

.PHONY: eco eco_layout eco_check_banned eco_check_bad eco_checks eco_equivalence

eco: eco_check_bad eco_layout $(ECO_DIR)/final.gds $(ECO_DIR)/eco.rpt eco_check_banned

eco_layout: $(ECO_DIR)/final.odb

# Run one stage of the ECO
define eco_stage
$(1): eco/$(2).tcl eco/settings.tcl flow/corners.tcl $(3)
	@mkdir -p $(ECO_LOG_DIR)
	@echo "eco: $(2)"
	@$(ECO_ENV) /usr/bin/time -f "eco: $(2) took %e s" $(ROUTER) -exit eco/$(2).tcl > $(ECO_LOG_DIR)/$(2).log 2>&1 || (tail -20 $(ECO_LOG_DIR)/$(2).log; exit 1)
	@grep -E "^(eco|base|final): " $(ECO_LOG_DIR)/$(2).log | grep -v "wire capacitance"
endef

$(eval $(call eco_stage,$(ECO_DIR)/base_ss.spef,extract,$(ECO_BASE) $(UPDATE_DIR)/sky130_fd_sc_hd__nom.tlef $(KIT_FILES)))
$(eval $(call eco_stage,$(ECO_DIR)/eco_edit.odb,edit,$(ECO_DIR)/base_ss.spef))
$(eval $(call eco_stage,$(ECO_DIR)/final.odb,route,$(ECO_DIR)/eco_edit.odb))

# Merge the kit's cell and SRAM layouts into the ECO's DEF
$(ECO_DIR)/final.gds: flow/merge_gds.py $(ECO_DIR)/final.odb
	@echo "eco: gds"
	@$(KLAYOUT) -zz -r flow/merge_gds.py -rd design=$(TOP) -rd def_file=$(ECO_DIR)/final.def -rd gds_file=$@ \
	  -rd technology=$(PLATFORM_DIR)/sky130hd.lyt -rd lef_files="$(filter %.lef %.tlef,$(GDS_LEFS))" \
	  -rd cell_gds_files="$(GDS_CELLS)" > $(ECO_LOG_DIR)/gds.log 2>&1 || (tail -20 $(ECO_LOG_DIR)/gds.log; exit 1)
	@tail -1 $(ECO_LOG_DIR)/gds.log

# Count the changed cells and rerouted nets against the base, after the stages' own figures. A macro
# that moved, turned or went fails it.
$(ECO_DIR)/eco.rpt: eco/changes.py $(ECO_DIR)/final.odb
	$(PYTHON) eco/changes.py --base $(ECO_DIR)/base.def --eco $(ECO_DIR)/final.def --report $@ \
	  --include $(ECO_REPORT_DIR)/eco_base.rpt $(ECO_REPORT_DIR)/eco_edit.rpt $(ECO_REPORT_DIR)/eco_final.rpt

# Fail on any banned cell left in the ECO's netlist. The netlist holds the tap cells, which have no
# timing view, so the count takes no Liberty.
eco_check_banned: $(ECO_DIR)/final.odb
	@echo "check: banned cells in $(ECO_DIR)/final.v"
	$(PYTHON) scripts/count_cells.py $(ECO_DIR)/final.v --top $(TOP) --report $(ECO_DIR)/cells.rpt --max-banned 0 > /dev/null

# Prove the ECO's netlist equal to the RTL, in the equivalence check's own folder, and measure the hold
# share and the clock on the derived wires
eco_checks: eco_equivalence
	HOLD_DATABASE=$(ECO_DIR)/final.odb $(ROUTER) -exit scripts/hold_share.tcl
	@for corner in ss ff; do \
	  CLOCK_CORNER=$$corner CLOCK_DATABASE=$(ECO_DIR)/final.odb CLOCK_SPEF=$(ECO_DIR)/final_$$corner.spef CHECKS_DIR=$(ECO_DIR)/checks \
	    $(ROUTER) -exit scripts/clock_report.tcl | grep "^clock_report" || status=1; \
	done; exit $${status:-0}

eco_equivalence: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory equivalence NETLIST=$(ECO_DIR)/final.v

# Hold the ECO's own checks to bad inputs, which they must fail
eco_check_bad:
	@echo "check: ECO count of changes on a layout with a moved SRAM"
	@$(PYTHON) eco/changes.py --base tests/cases/eco_base.def --eco tests/cases/eco_macro_moved.def > /dev/null 2> $(BUILD)/eco_check_bad.out; \
	  test $$? -eq 1 && grep -q "changes: FAIL, 1 macros moved" $(BUILD)/eco_check_bad.out
	@echo "check: banned-cell count of a netlist with banned cells"
	@$(PYTHON) scripts/count_cells.py tests/cases/netlist_banned.v --max-banned 0 > /dev/null 2>&1; test $$? -eq 1
	@echo "check: every bad input of the ECO failed"
