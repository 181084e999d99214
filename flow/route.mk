# Layout stages from the clock tree to GDS and the hand-off views

KLAYOUT ?= klayout
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
VIEWS_DIR ?= $(RESULTS_DIR)/views
TRIAL_DIR = $(RESULTS_DIR)/trial_tree

.PHONY: cts route_global congestion_picture route_detail final gds base_views route trial_tree

# Run one stage after placement on the previous stage's database
define route_stage
$(RESULTS_DIR)/$(1).odb: flow/$(2).tcl flow/corners.tcl tools/router_steps.tcl $(3)
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "layout: $(1)"
	@/usr/bin/time -f "layout: $(1) took %e s" $(ROUTER) -exit flow/$(2).tcl > $(LOG_DIR)/$(1).log 2>&1 || (tail -20 $(LOG_DIR)/$(1).log; exit 1)
	@tail -1 $(LOG_DIR)/$(1).log
endef

$(eval $(call route_stage,cts,cts,$(RESULTS_DIR)/place_repair.odb))
$(eval $(call route_stage,route_global,route_global,$(RESULTS_DIR)/cts.odb))
$(eval $(call route_stage,route_detail,route_detail,$(RESULTS_DIR)/route_global.odb))
$(eval $(call route_stage,clock_balance,clock_balance,$(RESULTS_DIR)/route_detail.odb))
$(eval $(call route_stage,route_repair,route_repair,$(RESULTS_DIR)/clock_balance.odb))
$(eval $(call route_stage,final,finish,$(RESULTS_DIR)/route_repair.odb))

cts: $(RESULTS_DIR)/cts.odb
route_global: $(RESULTS_DIR)/route_global.odb

# Draw the gcell edges over capacity of the first global route after the clock tree over the macros
$(RESULTS_DIR)/route_global_congestion.png: scripts/congestion_map.py $(RESULTS_DIR)/route_global.odb
	@echo "layout: congestion picture"
	@$(PYTHON) scripts/congestion_map.py $(REPORT_DIR)/congestion_first.rpt --def $(RESULTS_DIR)/route_global.def \
	  $(addprefix --lef ,$(filter %.lef,$(KIT_FILES))) --out $@

congestion_picture: $(RESULTS_DIR)/route_global_congestion.png
route_detail: $(RESULTS_DIR)/route_detail.odb
final: $(RESULTS_DIR)/final.odb

# Merge the kit's cell and SRAM layouts into the routed DEF
GDS_LEFS = $(abspath $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(KIT_FILES:.lib=.lef))
GDS_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds)

$(RESULTS_DIR)/final.gds: flow/merge_gds.py $(RESULTS_DIR)/final.odb
	@echo "layout: gds"
	@$(KLAYOUT) -zz -r flow/merge_gds.py -rd design=$(TOP) -rd def_file=$(RESULTS_DIR)/final.def -rd gds_file=$@ \
	  -rd technology=$(PLATFORM_DIR)/sky130hd.lyt -rd lef_files="$(filter %.lef %.tlef,$(GDS_LEFS))" \
	  -rd cell_gds_files="$(GDS_CELLS)" > $(LOG_DIR)/gds.log 2>&1 || (tail -20 $(LOG_DIR)/gds.log; exit 1)
	@tail -1 $(LOG_DIR)/gds.log

gds: $(RESULTS_DIR)/final.gds

# Write the timing view of each corner in a session of its own, then the abstract, netlist and constraints
$(VIEWS_DIR)/eia_top_%.lib: flow/views.tcl $(RESULTS_DIR)/final.odb $(SDC_FILE)
	@mkdir -p $(LOG_DIR) $(VIEWS_DIR)
	@echo "layout: views at $*"
	@VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) $(ROUTER) -exit flow/views.tcl > $(LOG_DIR)/views_$*.log 2>&1 || (tail -20 $(LOG_DIR)/views_$*.log; exit 1)
	@tail -1 $(LOG_DIR)/views_$*.log

base_views: $(VIEWS_DIR)/eia_top_ss.lib $(VIEWS_DIR)/eia_top_tt.lib $(VIEWS_DIR)/eia_top_ff.lib

route: final gds base_views

# Build the tree alone at ss with the kit's wire values and with those of the kit update
trial_tree: $(RESULTS_DIR)/place_repair.odb
	@for wires in stock update; do \
	  mkdir -p $(TRIAL_DIR)/$$wires && ln -sf $(abspath $(RESULTS_DIR)/place_repair.odb) $(TRIAL_DIR)/$$wires/place_repair.odb && \
	  echo "layout: trial tree with $$wires wires" && \
	  RESULTS_DIR=$(TRIAL_DIR)/$$wires REPORT_DIR=$(TRIAL_DIR)/$$wires WIRE_RC=$$wires TREE_ONLY=1 \
	    $(ROUTER) -exit flow/cts.tcl > $(LOG_DIR)/trial_tree_$$wires.log 2>&1 || { tail -20 $(LOG_DIR)/trial_tree_$$wires.log; exit 1; }; \
	  grep "corner ss" $(TRIAL_DIR)/$$wires/cts_tree.rpt; done
