# Kit-update ECO on the routed layout

ECO_DIR ?= $(BUILD)/eco
ECO_BASE ?= $(RESULTS_DIR)/final.odb
ECO_LOG_DIR = $(ECO_DIR)/logs
ECO_REPORT_DIR = $(ECO_DIR)/reports
ECO_ENV = ECO_DIR=$(ECO_DIR) ECO_BASE=$(ECO_BASE) UPDATE_DIR=$(UPDATE_DIR) TECH_LEF=$(TECH_LEF)

.PHONY: eco eco_layout eco_check_banned eco_check_bad eco_checks eco_equivalence eco_views views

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

# Prove the ECO's netlist equal to the RTL in the two steps of the base: the placed netlist against the
# RTL, then the ECO's netlist against the placed one, register by register
eco_equivalence: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory equivalence_routed LAST_NETLIST=$(ECO_DIR)/final.v EQCHECK_ROUTED_DIR=$(ECO_DIR)/eqcheck_routed

# Run the own checks of the base on the ECO's layout: its netlist for the scan shift, its database for the
# hold share with the base's and its own hold repair lists, and the derived extraction rules for the clock report and the port timing
ECO_CHECK_VARS = CHECK_DATABASE=$(ECO_DIR)/final.odb CHECK_NETLIST=$(ECO_DIR)/final.v CHECKS_DIR=$(ECO_DIR)/checks \
  PORT_SPEF_SS=$(ECO_DIR)/final_ss.spef PORT_SPEF_FF=$(ECO_DIR)/final_ff.spef CLOCK_RULES_DIR=$(abspath $(UPDATE_DIR)) \
  HOLD_REPORTS="$(REPORT_DIR)/hold_cells_cts.txt $(REPORT_DIR)/hold_cells_route_global.txt $(REPORT_DIR)/hold_cells_clock_balance.txt $(ECO_REPORT_DIR)/hold_cells_eco.txt"

eco_checks: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory own_checks $(ECO_CHECK_VARS)

# Hand-off views of the ECO's layout, one corner a session, extracted with the derived rules
ECO_VIEWS_DIR = $(ECO_DIR)/views

# The hand-off views of both layouts
views: base_views eco_views

eco_views: $(ECO_VIEWS_DIR)/eia_top_ss.lib $(ECO_VIEWS_DIR)/eia_top_tt.lib $(ECO_VIEWS_DIR)/eia_top_ff.lib $(ECO_DIR)/final.gds

$(ECO_VIEWS_DIR)/eia_top_%.lib: flow/views.tcl $(ECO_DIR)/final.odb $(SDC_FILE)
	@mkdir -p $(ECO_LOG_DIR) $(ECO_VIEWS_DIR)
	@echo "eco: views at $*"
	@VIEW_CORNER=$* VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_DATABASE=$(ECO_DIR)/final.odb VIEWS_RULES_DIR=$(abspath $(UPDATE_DIR)) \
	  $(ROUTER) -exit flow/views.tcl > $(ECO_LOG_DIR)/views_$*.log 2>&1 || (tail -20 $(ECO_LOG_DIR)/views_$*.log; exit 1)
	@tail -1 $(ECO_LOG_DIR)/views_$*.log

# Hold the ECO's own checks to bad inputs, which they must fail
eco_check_bad:
	@echo "check: ECO count of changes on a layout with a moved SRAM"
	@$(PYTHON) eco/changes.py --base tests/cases/eco_base.def --eco tests/cases/eco_macro_moved.def > /dev/null 2> $(BUILD)/eco_check_bad.out; \
	  test $$? -eq 1 && grep -q "changes: FAIL, 1 macros moved" $(BUILD)/eco_check_bad.out
	@echo "check: banned-cell count of a netlist with banned cells"
	@$(PYTHON) scripts/count_cells.py tests/cases/netlist_banned.v --max-banned 0 > /dev/null 2>&1; test $$? -eq 1
	@echo "check: every bad input of the ECO failed"
