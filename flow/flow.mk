# Layout stages from floorplan to placement

ROUTER ?= openroad
OPENROAD ?= openroad

RESULTS_DIR ?= build/eia
NETLIST ?= $(RESULTS_DIR)/synth/eia_top.v
SDC_FILE ?= constraints/eia_func.sdc
KIT_DIR ?= $(RESULTS_DIR)/kit
LOG_DIR = $(RESULTS_DIR)/logs
REPORT_DIR = $(RESULTS_DIR)/reports
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

export RESULTS_DIR NETLIST SDC_FILE KIT_DIR REPORT_DIR

.PHONY: kit layout place report picture blocked_area check_floorplan check_floorplan_bad
.DELETE_ON_ERROR:

KIT_FILES = $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram).lef $(KIT_DIR)/$(sram).lib)

kit: $(KIT_FILES)

# Add an antenna gate area to each SRAM input, which the kit's LEF leaves out
$(KIT_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# Drop the 0.04 ns transition limit on the SRAM address and mask pins, which stops repair at ss. The drivers
# that flow/sram_inputs.tcl places beside the address pins meet it, and the masks are tied.
$(KIT_DIR)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# Run one stage on the previous stage's database
define layout_stage
$(RESULTS_DIR)/$(1).odb: flow/$(1).tcl flow/settings.tcl tools/router_steps.tcl $(2)
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "layout: $(1)"
	@/usr/bin/time -f "layout: $(1) took %e s" $(ROUTER) -exit flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 || (tail -20 $(LOG_DIR)/$(1).log; exit 1)
	@tail -1 $(LOG_DIR)/$(1).log
endef

$(eval $(call layout_stage,floorplan,$(NETLIST) $(SDC_FILE) $(KIT_FILES)))
$(eval $(call layout_stage,scan_replace,$(RESULTS_DIR)/floorplan.odb))
$(eval $(call layout_stage,macros,$(RESULTS_DIR)/scan_replace.odb))
$(eval $(call layout_stage,pins,$(RESULTS_DIR)/macros.odb))
$(eval $(call layout_stage,taps,$(RESULTS_DIR)/pins.odb))
$(eval $(call layout_stage,pdn,$(RESULTS_DIR)/taps.odb))
$(eval $(call layout_stage,spares,$(RESULTS_DIR)/pdn.odb flow/spare_mix.tsv))
$(eval $(call layout_stage,place_global,$(RESULTS_DIR)/spares.odb flow/sram_inputs.tcl))
$(eval $(call layout_stage,scan_stitch,$(RESULTS_DIR)/place_global.odb))
$(eval $(call layout_stage,place_repair,$(RESULTS_DIR)/scan_stitch.odb))

place: $(RESULTS_DIR)/place_repair.odb

$(REPORT_DIR)/place_repair.rpt: flow/report.tcl $(RESULTS_DIR)/place_repair.odb
	@echo "layout: report"
	@$(ROUTER) -exit flow/report.tcl > $(LOG_DIR)/report.log 2>&1 || (tail -20 $(LOG_DIR)/report.log; exit 1)
	@grep -E "^(worst slack|tns|utilization|dout|congestion)" $@

report: $(REPORT_DIR)/place_repair.rpt $(REPORT_DIR)/grid_drop.rpt

$(REPORT_DIR)/grid_drop.rpt: flow/grid_drop.tcl $(RESULTS_DIR)/place_repair.odb
	@echo "layout: grid drop"
	@$(ROUTER) -exit flow/grid_drop.tcl > $(LOG_DIR)/grid_drop.log 2>&1 || (tail -20 $(LOG_DIR)/grid_drop.log; exit 1)
	@cat $@

# Report the area that the blockages of the macro stage hold during spreading, and the density that the
# synthesized and the placed cells reach in the area left open
blocked_area: scripts/blocked_area.tcl $(RESULTS_DIR)/macros.odb $(REPORT_DIR)/place_repair.rpt
	@echo "layout: blocked area"
	@BLOCKAGE_DATABASE=$(RESULTS_DIR)/macros.odb CELLS_REPORT=$(SYNTH_DIR)/cells.rpt PLACED_REPORT=$(REPORT_DIR)/place_repair.rpt \
	  $(ROUTER) -exit scripts/blocked_area.tcl > $(LOG_DIR)/blocked_area.log 2>&1 || (tail -20 $(LOG_DIR)/blocked_area.log; exit 1)
	@grep "^blocked_area:" $(LOG_DIR)/blocked_area.log | tee $(REPORT_DIR)/blocked_area.rpt

$(RESULTS_DIR)/place_repair.png: flow/picture.tcl $(RESULTS_DIR)/place_repair.odb
	@echo "layout: picture"
	@QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 || (tail -20 $(LOG_DIR)/picture.log; exit 1)

picture: $(RESULTS_DIR)/place_repair.png

check_floorplan: $(RESULTS_DIR)/place_repair.odb
	@$(ROUTER) -exit scripts/check_floorplan.tcl

layout: place report check_floorplan check_floorplan_bad

# Hold the check to a layout with known faults, which it must fail
check_floorplan_bad: $(RESULTS_DIR)/place_repair.odb
	@echo "check: floorplan check on a layout with a mirrored bank, a narrow middle gap, a far register, a pin on the wrong edge and a broken chain"
	@$(ROUTER) -exit tests/cases/floorplan_bad.tcl > $(LOG_DIR)/floorplan_bad.log 2>&1 || (tail -20 $(LOG_DIR)/floorplan_bad.log; exit 1)
	@CHECK_LAYOUT=$(RESULTS_DIR)/floorplan_bad.odb $(ROUTER) -exit scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_bad.log 2>&1; test $$? -eq 1
	@grep -q "check_floorplan: FAIL" $(LOG_DIR)/check_floorplan_bad.log || { echo "check: the floorplan check did not finish"; exit 1; }
	@for miss in "is MX, the plan has R0" "middle row has a gap of 60" "um from its register" "port res_valid is on the west edge" "chain 7 does not reach"; do \
	  grep -q "MISS.*$$miss" $(LOG_DIR)/check_floorplan_bad.log || { echo "check: no miss for '$$miss'"; exit 1; }; done
	@echo "check: the floorplan check failed the bad layout as it should"
