# Project checks beside sign-off

CHECKS_DIR ?= $(RESULTS_DIR)/checks
export PDK_ROOT
FINAL_TARGET ?= layout route

# Layout that the checks measure, the routed one
CHECK_DATABASE ?= $(RESULTS_DIR)/final.odb
CHECK_NETLIST ?= $(RESULTS_DIR)/final.v
CHECK_CHAINS ?= $(REPORT_DIR)/scan_chains.txt
CHECK_SPEF ?=
PORT_SPEF_SS ?= $(RESULTS_DIR)/final_ss.spef
PORT_SPEF_FF ?= $(RESULTS_DIR)/final_ff.spef
PORT_LATENCY_FF ?=
FLOORPLAN_DATABASE ?= $(RESULTS_DIR)/macros.odb
CELLS_REPORT ?= $(SYNTH_DIR)/cells.rpt
HOLD_REPORTS ?= $(REPORT_DIR)/hold_cells_cts.txt $(REPORT_DIR)/hold_cells_route_global.txt $(REPORT_DIR)/hold_cells_clock_balance.txt
UTILIZATION_TOLERANCE ?=

SRAM_MODELS = tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
OWN_CHECKS = check_scan_shift check_xcheck check_hold_share check_start_utilization check_clock_ss check_clock_ff check_clock_tt \
  check_port_timing check_spare_report

.PHONY: signoff own_checks check_own_bad check_port_timing_bad check_clock_slew_bad check_spare_report_bad report_utilization \
  sram_pin_slew power_sources $(OWN_CHECKS)

# Run every check, on to the end, and fail if any failed
own_checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own_checks: FAIL:$$failed"; exit 1; fi; \
	echo "own_checks: PASS"

check_scan_shift:
	@mkdir -p $(CHECKS_DIR)/scan
	$(PYTHON) scripts/scan_shift.py --chains $(CHECK_CHAINS) --netlist $(CHECK_NETLIST) \
	  --list $(CHECKS_DIR)/scan/files.f --log $(CHECKS_DIR)/scan/scan_shift.log \
	  --run "$(call SCAN_SIMULATE,$(CHECKS_DIR)/scan/files.f)" \
	  $(KIT_VERILOG) $(SRAM_MODELS) tests/scan/scan_shift_tb.sv

check_xcheck:
	@mkdir -p $(CHECKS_DIR)/xcheck
	$(PYTHON) scripts/xcheck.py --list $(CHECKS_DIR)/xcheck/files.f --log $(CHECKS_DIR)/xcheck/xcheck.log \
	  --run "$(call XCHECK_SIMULATE,$(CHECKS_DIR)/xcheck/files.f)" \
	  $(KIT_VERILOG) $(SRAM_MODELS) tests/xcheck/xcheck_tb.sv

check_hold_share:
	HOLD_DATABASE=$(CHECK_DATABASE) HOLD_REPORTS="$(HOLD_REPORTS)" $(ROUTER) -exit scripts/hold_share.tcl

check_start_utilization:
	CELLS_REPORT=$(CELLS_REPORT) FLOORPLAN_DATABASE=$(FLOORPLAN_DATABASE) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
	  $(ROUTER) -exit scripts/start_utilization.tcl

check_clock_ss check_clock_ff check_clock_tt: check_clock_%:
	@mkdir -p $(CHECKS_DIR)
	CLOCK_CORNER=$* CLOCK_DATABASE=$(CHECK_DATABASE) CLOCK_SPEF=$(CHECK_SPEF) CHECKS_DIR=$(CHECKS_DIR) \
	  $(ROUTER) -exit scripts/clock_report.tcl

# Time the FFT and strobe ports against the neighbours' clock, at ss first, since ff scales its latency
# by the block's own insertion at ss
PORT_TIMING = CHECKS_DIR=$(CHECKS_DIR) PORT_DATABASE=$(CHECK_DATABASE) PORT_LATENCY_FF=$(PORT_LATENCY_FF) \
  $(ROUTER) -exit scripts/port_timing.tcl

check_port_timing:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for corner in ss ff; do \
	  spef=$(PORT_SPEF_SS); [ $$corner = ff ] && spef=$(PORT_SPEF_FF); \
	  PORT_CORNER=$$corner PORT_SPEF=$$spef $(PORT_TIMING) > $(CHECKS_DIR)/port_timing_$$corner.log 2>&1 || status=1; \
	  grep "^port_timing:" $(CHECKS_DIR)/port_timing_$$corner.log || tail -5 $(CHECKS_DIR)/port_timing_$$corner.log; \
	done; \
	exit $$status

# Measure the spare islands and revision ties of the DEF beside the checked database. With SPARE_BASE every
# spare and revision tie of that base must also stand unchanged, which the ECO's checks get from the
# ECO's database in CHECK_DATABASE.
SPARE_DEF ?= $(CHECK_DATABASE:.odb=.def)
SPARE_BASE ?= $(if $(filter $(ECO_DIR)/final.odb,$(CHECK_DATABASE)),$(ECO_DIR)/base.def)
SPARE_USED ?= $(if $(SPARE_BASE),eco/spares_used.txt)
SPARE_REPORT = $(PYTHON) scripts/spare_report.py --lef $(CELL_LEF) $(foreach lef,$(filter %.lef,$(KIT_FILES)),--lef $(lef)) \
  --mix flow/spare_mix.tsv --min-islands 153 --min-register-file-islands 5 --min-share 1.0 --max-share 2.0 \
  --max-distance 250 --max-revision-distance 50

check_spare_report:
	@mkdir -p $(CHECKS_DIR)
	$(SPARE_REPORT) --def $(SPARE_DEF) $(if $(SPARE_BASE),--base $(SPARE_BASE)) $(if $(SPARE_USED),--used $(SPARE_USED)) \
	  --report $(CHECKS_DIR)/spare_report.txt

# Print the best slew that a kit cell gives the SRAM address and mask pins at each corner
sram_pin_slew:
	$(PYTHON) scripts/sram_pin_slew.py --pdk-root $(PDK_ROOT)

# Print the supply feed points of the sign-off configuration from the routed DEF
power_sources:
	$(PYTHON) scripts/power_sources.py $(RESULTS_DIR)/final.def

# Hold each check to a bad input, which it must fail
BAD_DIR = $(CHECKS_DIR)/bad

check_own_bad:
	@test -f $(RESULTS_DIR)/place_repair.odb || { echo "check: no placement $(RESULTS_DIR)/place_repair.odb, run make layout"; exit 1; }
	@mkdir -p $(BAD_DIR)
	@echo "check: scan shift through a netlist with one flop cut off from scan_en"
	@$(PYTHON) tests/cases/scan_break.py $(RESULTS_DIR)/place_repair.v $(REPORT_DIR)/scan_chains.txt $(BAD_DIR)/scan_break.v
	@$(PYTHON) scripts/scan_shift.py --chains $(REPORT_DIR)/scan_chains.txt --netlist $(BAD_DIR)/scan_break.v \
	  --list $(BAD_DIR)/scan/files.f --log $(BAD_DIR)/scan/scan_shift.log \
	  --run "$(call SCAN_SIMULATE,$(BAD_DIR)/scan/files.f)" \
	  $(KIT_VERILOG) $(SRAM_MODELS) tests/scan/scan_shift_tb.sv > $(BAD_DIR)/scan_shift.out; test $$? -eq 1
	@grep -q "scan_shift: chain 5 FAIL" $(BAD_DIR)/scan_shift.out || { echo "check: no miss on chain 5"; exit 1; }
	@echo "check: four-state simulation of a top whose APB error flag has no reset"
	@$(PYTHON) scripts/xcheck.py --rtl tests/cases/xcheck_unreset_top.sv --list $(BAD_DIR)/xcheck/files.f \
	  --log $(BAD_DIR)/xcheck/xcheck.log --run "$(call XCHECK_SIMULATE,$(BAD_DIR)/xcheck/files.f)" \
	  $(KIT_VERILOG) tests/xcheck/xcheck_tb.sv > $(BAD_DIR)/xcheck.out; test $$? -eq 1
	@grep -q "apb_pslverr is" $(BAD_DIR)/xcheck.out || { echo "check: no unknown apb_pslverr"; exit 1; }
	@echo "check: hold share of a shift register padded by hold repair"
	@HOLD_DATABASE=$(BAD_DIR)/hold_share_bad.odb HOLD_REPORTS=$(BAD_DIR)/hold_cells_bad.txt $(ROUTER) -exit tests/cases/hold_share_bad.tcl \
	  > $(BAD_DIR)/hold_share_bad.log 2>&1 || { tail -20 $(BAD_DIR)/hold_share_bad.log; exit 1; }
	@HOLD_DATABASE=$(BAD_DIR)/hold_share_bad.odb HOLD_REPORTS=$(BAD_DIR)/hold_cells_bad.txt $(ROUTER) -exit scripts/hold_share.tcl \
	  > $(BAD_DIR)/hold_share.out 2>&1; test $$? -eq 1
	@grep -q "hold_share: FAIL" $(BAD_DIR)/hold_share.out || { echo "check: no hold share miss"; exit 1; }
	@echo "check: hold share without the hold repair's list"
	@HOLD_DATABASE=$(BAD_DIR)/hold_share_bad.odb HOLD_REPORTS=$(BAD_DIR)/no_such_list.txt $(ROUTER) -exit scripts/hold_share.tcl \
	  > $(BAD_DIR)/hold_share_nolist.out 2>&1; test $$? -eq 2
	@echo "check: starting utilization of a small cell report with a tolerance, and of a report cut short"
	@CELLS_REPORT=tests/cases/cells_small.rpt FLOORPLAN_DATABASE=$(FLOORPLAN_DATABASE) UTILIZATION_TOLERANCE=5 \
	  $(ROUTER) -exit scripts/start_utilization.tcl > $(BAD_DIR)/utilization.out 2>&1; test $$? -eq 1
	@grep -q "start_utilization: .* FAIL outside" $(BAD_DIR)/utilization.out || { echo "check: no utilization miss"; exit 1; }
	@CELLS_REPORT=tests/cases/cells_cut.rpt FLOORPLAN_DATABASE=$(FLOORPLAN_DATABASE) \
	  $(ROUTER) -exit scripts/start_utilization.tcl > $(BAD_DIR)/utilization_cut.out 2>&1; test $$? -eq 2
	@echo "check: clock report on the placement, which has no tree"
	@CLOCK_CORNER=ss CLOCK_DATABASE=$(RESULTS_DIR)/place_repair.odb CHECKS_DIR=$(BAD_DIR) \
	  $(ROUTER) -exit scripts/clock_report.tcl > $(BAD_DIR)/clock.out 2>&1; test $$? -eq 1
	@grep -q "clock_report: FAIL, clk has no tree" $(BAD_DIR)/clock.out || { echo "check: no miss for the missing tree"; exit 1; }
	@echo "check: port timing of the placement, which has no extracted wires"
	@CHECKS_DIR=$(BAD_DIR) PORT_CORNER=ss PORT_DATABASE=$(RESULTS_DIR)/place_repair.odb PORT_SPEF=$(BAD_DIR)/place_repair_ss.spef \
	  $(ROUTER) -exit scripts/port_timing.tcl > $(BAD_DIR)/port_timing_unrouted.out 2>&1; test $$? -eq 2
	@grep -q "port_timing: no file $(BAD_DIR)/place_repair_ss.spef" $(BAD_DIR)/port_timing_unrouted.out || { echo "check: no miss for the missing SPEF"; exit 1; }
	@echo "check: every own check failed its bad input"

# Hold the port timing to a routed layout whose fft_valid wire is three thousand times slower, which must miss
# setup at ss. The port buffer stands a few microns from the pin, so a smaller factor leaves the slack positive.
check_port_timing_bad:
	@test -f $(PORT_SPEF_SS) || { echo "check: no extracted layout $(PORT_SPEF_SS), run make route"; exit 1; }
	@mkdir -p $(BAD_DIR)
	@echo "check: port timing with a slow fft_valid wire"
	@$(PYTHON) tests/cases/spef_slow_net.py $(PORT_SPEF_SS) $(BAD_DIR)/slow_fft_valid_ss.spef --net fft_valid --factor 3000
	@CHECKS_DIR=$(BAD_DIR) PORT_CORNER=ss PORT_DATABASE=$(CHECK_DATABASE) PORT_SPEF=$(BAD_DIR)/slow_fft_valid_ss.spef \
	  $(ROUTER) -exit scripts/port_timing.tcl > $(BAD_DIR)/port_timing_slow.out 2>&1; test $$? -eq 1
	@grep -q "port_timing: ss fft inputs setup .* from fft_valid .* FAIL" $(BAD_DIR)/port_timing_slow.out || { echo "check: no setup miss from fft_valid"; exit 1; }
	@echo "check: the port timing failed the slow wire"

# Hold the clock report to the routed layout with the first leaf net of the tree thirty times heavier in
# the tt extraction, whose clock pins must go over 150 ps at tt
check_clock_slew_bad:
	@test -f $(CHECKS_DIR)/clock_tt.spef || { echo "check: no tt extraction $(CHECKS_DIR)/clock_tt.spef, run make check_clock_tt"; exit 1; }
	@mkdir -p $(BAD_DIR)
	@echo "check: clock-pin slew at tt with a heavy leaf net"
	@$(PYTHON) tests/cases/spef_slow_net.py $(CHECKS_DIR)/clock_tt.spef $(BAD_DIR)/clock_tt_heavy.spef --net clock_net_1 --factor 30
	@CLOCK_CORNER=tt CLOCK_DATABASE=$(CHECK_DATABASE) CLOCK_SPEF=$(BAD_DIR)/clock_tt_heavy.spef CHECKS_DIR=$(BAD_DIR) \
	  $(ROUTER) -exit scripts/clock_report.tcl > $(BAD_DIR)/clock_slew_bad.out 2>&1; test $$? -eq 1
	@grep -q "clock_report: FAIL, clk has .* clock pins over 150 ps at tt" $(BAD_DIR)/clock_slew_bad.out || { echo "check: no slew miss"; exit 1; }
	@echo "check: the clock report failed the heavy leaf net"

# Hold the spare report to copies of the routed DEF with one island taken out, one cell of that island taken
# out, one spare output wired to a signal net and one spare moved 20 um against the DEF itself as base. The
# copies take as much disk as the DEF, so each goes once it has been checked.
SPARE_BAD_DIR = $(BAD_DIR)/spares

check_spare_report_bad:
	@test -f $(RESULTS_DIR)/final.def || { echo "check: no routed DEF $(RESULTS_DIR)/final.def, run make route"; exit 1; }
	@mkdir -p $(SPARE_BAD_DIR)
	@$(PYTHON) tests/cases/spare_bad.py $(RESULTS_DIR)/final.def $(SPARE_BAD_DIR)
	@echo "check: spare report with one island taken out"
	@$(SPARE_REPORT) --def $(SPARE_BAD_DIR)/spare_island_removed.def > $(SPARE_BAD_DIR)/island_removed.out 2>&1; \
	  test $$? -eq 1 || { tail -3 $(SPARE_BAD_DIR)/island_removed.out; exit 1; }
	@grep "^spare_report: FAIL, .*island numbers missing: 1 (" $(SPARE_BAD_DIR)/island_removed.out || { echo "check: no miss for the island"; exit 1; }
	@rm $(SPARE_BAD_DIR)/spare_island_removed.def
	@echo "check: spare report with one cell of an island taken out"
	@$(SPARE_REPORT) --def $(SPARE_BAD_DIR)/spare_cell_removed.def > $(SPARE_BAD_DIR)/cell_removed.out 2>&1; \
	  test $$? -eq 1 || { tail -3 $(SPARE_BAD_DIR)/cell_removed.out; exit 1; }
	@grep "^spare_report: FAIL, .*incomplete islands: 1 (" $(SPARE_BAD_DIR)/cell_removed.out || { echo "check: no miss for the incomplete island"; exit 1; }
	@rm $(SPARE_BAD_DIR)/spare_cell_removed.def
	@echo "check: spare report with one spare output wired"
	@$(SPARE_REPORT) --def $(SPARE_BAD_DIR)/spare_output_wired.def > $(SPARE_BAD_DIR)/output_wired.out 2>&1; \
	  test $$? -eq 1 || { tail -3 $(SPARE_BAD_DIR)/output_wired.out; exit 1; }
	@grep "^spare_report: FAIL, .*spare outputs connected: 1" $(SPARE_BAD_DIR)/output_wired.out || { echo "check: no miss for the wired output"; exit 1; }
	@echo "check: spare report with the wired spare listed as used, which must pass"
	@$(SPARE_REPORT) --def $(SPARE_BAD_DIR)/spare_output_wired.def --used $(SPARE_BAD_DIR)/spare_used.txt > $(SPARE_BAD_DIR)/output_used.out 2>&1 \
	  || { tail -3 $(SPARE_BAD_DIR)/output_used.out; echo "check: the listed spare still failed"; exit 1; }
	@rm $(SPARE_BAD_DIR)/spare_output_wired.def
	@echo "check: spare report with one spare moved against the routed DEF as base"
	@$(SPARE_REPORT) --def $(SPARE_BAD_DIR)/spare_moved.def --base $(RESULTS_DIR)/final.def > $(SPARE_BAD_DIR)/moved.out 2>&1; \
	  test $$? -eq 1 || { tail -3 $(SPARE_BAD_DIR)/moved.out; exit 1; }
	@grep "^spare_report: FAIL, .*spares moved against the base: 1" $(SPARE_BAD_DIR)/moved.out || { echo "check: no miss for the moved spare"; exit 1; }
	@rm $(SPARE_BAD_DIR)/spare_moved.def
	@echo "check: the spare report failed every bad copy"

# Report the standard-cell utilization of the placed and the routed layout
report_utilization:
	@for stage in place_repair final; do \
	  UTILIZATION_DATABASE=$(RESULTS_DIR)/$$stage.odb $(ROUTER) -exit scripts/utilization.tcl > $(LOG_DIR)/utilization_$$stage.log 2>&1 \
	    || { tail -5 $(LOG_DIR)/utilization_$$stage.log; exit 1; }; \
	  grep "^utilization:" $(LOG_DIR)/utilization_$$stage.log | tee -a $(REPORT_DIR)/utilization.rpt; \
	done

# Rebuild the level from its sources to the final layout, then run sign-off, the own checks and the
# equivalence proofs of the placed and routed netlists against the RTL, then take the kit-update ECO to
# that layout and run its sign-off, the own checks on its layout and the proof of its netlist against the
# base. A miss does not stop the later steps, so that one run lists every miss. SIGNOFF_ARGS passes
# options to both sign-off runs, such as --release for the release bars.
SIGNOFF_ARGS ?=

signoff:
	@echo "signoff: removing $(RESULTS_DIR) to rebuild the level"
	rm -rf $(RESULTS_DIR)
	$(MAKE) synth
	$(MAKE) $(FINAL_TARGET)
	@status=0; \
	signoff run signoff/eia.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own_checks || status=1; \
	$(MAKE) check_port_timing_bad || status=1; \
	$(MAKE) check_clock_slew_bad || status=1; \
	$(MAKE) check_spare_report_bad || status=1; \
	$(MAKE) report_utilization || status=1; \
	$(MAKE) equivalence_routed || status=1; \
	$(MAKE) eco eco_views || status=1; \
	signoff run signoff/eia_eco.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco_checks || status=1; \
	$(MAKE) eco_equivalence || status=1; \
	exit $$status

# Directed runs of the testbench on symbols that end early and on a slow result stream, one test a call
# through the simulator, each checked at the block's ports against the reference model
REVIEW_DIR = $(CHECKS_DIR)/review
REVIEW_LOG = $(REVIEW_DIR)/review_cases.log
REVIEW_CASES = bank_hold restart_end short_symbols cut_symbol cut_few skips in_place_cut cutoff reset_set \
  cut_wrong_start early_end_error held_bank_timing slow_stream
REVIEW_SOURCES = $(KIT_VERILOG) $(SRAM_MODELS) $(RTL_FILES) model/eia_model.sv tb/eia_tb_pkg.sv tb/eia_tb.sv
REVIEW_TIMEOUT_S ?= 300

.PHONY: review_cases review_cases_bad review_list

review_list:
	@mkdir -p $(REVIEW_DIR)
	@for path in $(REVIEW_SOURCES); do \
	  test -f $$path || { echo "review: no file $$path"; exit 1; }; \
	done
	@printf '%s\n' $(REVIEW_SOURCES) > $(REVIEW_DIR)/files.f

# Run every case on to the end, one at a time, and fail if any missed. The verdict is the bench's own last
# line, so a run that ends without one, crashes or passes the time-out fails.
review_cases: review_list
	@rm -f $(REVIEW_LOG)
	@failed=""; \
	for name in $(REVIEW_CASES); do \
	  echo "review: case $$name" | tee -a $(REVIEW_LOG); \
	  start=$$(date +%s); \
	  timeout $(REVIEW_TIMEOUT_S) $(call REVIEW_SIMULATE,$(REVIEW_DIR)/files.f) +test=$$name > $(REVIEW_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(REVIEW_DIR)/$$name.log | head -1); \
	  if [ $$status -eq 124 ]; then verdict="FAIL, the run passed $(REVIEW_TIMEOUT_S) s"; \
	  elif [ -z "$$verdict" ]; then verdict="FAIL, no verdict in $(REVIEW_DIR)/$$name.log, exit code $$status"; \
	  elif [ "$$verdict" = "BENCH PASS" ] && [ $$status -eq 0 ]; then verdict="PASS"; \
	  else verdict="FAIL, $${verdict#BENCH FAIL $$name: }"; fi; \
	  echo "review: $$name $$verdict" | tee -a $(REVIEW_LOG); \
	  case "$$verdict" in PASS) ;; *) failed="$$failed $$name";; esac; \
	  echo "review: $$name took $$(( $$(date +%s) - start )) s, exit code $$status, log $(REVIEW_DIR)/$$name.log" | tee -a $(REVIEW_LOG); \
	done; \
	if [ -n "$$failed" ]; then echo "review_cases: FAIL:$$failed" | tee -a $(REVIEW_LOG); exit 1; fi; \
	echo "review_cases: PASS" | tee -a $(REVIEW_LOG)

# Hold the report check to one inverted expected error word, which the held-report case must fail
review_cases_bad: review_list
	@echo "check: held-report case with one expected error word inverted"
	@timeout $(REVIEW_TIMEOUT_S) $(call REVIEW_SIMULATE,$(REVIEW_DIR)/files.f) +test=bank_hold +bad_expect \
	  > $(REVIEW_DIR)/bank_hold_bad.log 2>&1; test $$? -eq 1
	@grep -q "^BENCH FAIL bank_hold: report [0-9]* (started cycle [0-9]*) word 5 at cycle [0-9]*: expected" \
	  $(REVIEW_DIR)/bank_hold_bad.log || { echo "check: no miss on the inverted error word"; exit 1; }
	@grep "^BENCH FAIL bank_hold" $(REVIEW_DIR)/bank_hold_bad.log
	@echo "check: the held-report case failed its wrong expected value"

# Run the review cases and hold their misses to the listed ones, so that this target passes only while
# exactly the cases of REVIEW_MISSES fail and every other case passes
# The RTL fails these cases as it stands: a cut symbol ended by a start on a wrong carrier, cells after an
# early end that set no carrier error, and a report that starts while its set's last groups are written.
REVIEW_MISSES ?=

.PHONY: review_listed
review_listed:
	-@$(MAKE) --no-print-directory review_cases
	@test -f $(REVIEW_LOG) || { echo "review_listed: FAIL, no log $(REVIEW_LOG)"; exit 1; }
	@grep -qE "^review_cases: (PASS|FAIL)" $(REVIEW_LOG) || { echo "review_listed: FAIL, no verdict in $(REVIEW_LOG)"; exit 1; }
	@failed=$$(sed -n 's/^review_cases: FAIL://p' $(REVIEW_LOG) | tr ' ' '\n' | sed '/^$$/d' | sort | tr '\n' ' '); \
	listed=$$(printf '%s\n' $(REVIEW_MISSES) | sed '/^$$/d' | sort | tr '\n' ' '); \
	if [ "$$failed" != "$$listed" ]; then \
	  echo "review_listed: FAIL, cases failing: $${failed:-none}; listed misses: $${listed:-none}"; exit 1; \
	fi; \
	echo "review_listed: PASS, only the listed misses fail: $${failed:-none}"

# Hold the misses to a list that names a case which must pass, which must fail
.PHONY: review_listed_bad
review_listed_bad:
	@echo "check: review misses held to a list that names cut_symbol alone"
	@! $(MAKE) --no-print-directory review_listed REVIEW_MISSES=cut_symbol > $(REVIEW_DIR)/review_listed_bad.log 2>&1 || \
	  { echo "check: a list with cut_symbol alone passed"; exit 1; }
	@grep "^review_listed: FAIL" $(REVIEW_DIR)/review_listed_bad.log

# Hold the bench's guard on skips past a choice point to a copy of the bench whose in_place_cut test skips
# a symbol while a report sends its error words across the choice point, which must end as a bench error
GUARD_DIR = $(REVIEW_DIR)/guard
GUARD_PATCH = tests/cases/bench_unplanned_skip.patch

.PHONY: bench_guard_bad
bench_guard_bad: review_list
	@echo "check: in_place_cut on a copy of the bench with skips unplanned and the held report released early"
	@rm -rf $(GUARD_DIR)
	@mkdir -p $(GUARD_DIR)/tb
	@cp tb/eia_tb.sv $(GUARD_DIR)/tb/eia_tb.sv
	@patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(GUARD_DIR) < $(GUARD_PATCH) || \
	  { echo "check: $(GUARD_PATCH) does not apply to tb/eia_tb.sv"; exit 1; }
	@sed 's|^tb/eia_tb.sv$$|$(GUARD_DIR)/tb/eia_tb.sv|' $(REVIEW_DIR)/files.f > $(GUARD_DIR)/files.f
	@grep -qx "$(GUARD_DIR)/tb/eia_tb.sv" $(GUARD_DIR)/files.f || { echo "check: the file list names no copy of the bench"; exit 1; }
	@start=$$(date +%s); \
	timeout $(REVIEW_TIMEOUT_S) $(call REVIEW_SIMULATE,$(GUARD_DIR)/files.f) +test=in_place_cut \
	  > $(GUARD_DIR)/in_place_cut.log 2>&1; \
	status=$$?; \
	echo "check: the run took $$(( $$(date +%s) - start )) s, exit code $$status, log $(GUARD_DIR)/in_place_cut.log"; \
	if [ $$status -eq 124 ]; then echo "check: the run passed $(REVIEW_TIMEOUT_S) s"; exit 1; fi; \
	[ $$status -eq 1 ] || { echo "check: exit code $$status, expected 1"; exit 1; }
	@grep -q "^BENCH FAIL in_place_cut: bench error: a symbol was skipped past its choice point while the bench could not tell the report's bank (symbol [0-9]*, choice point at cycle [0-9]*, report [0-9]* offered at cycle [0-9]* with the set of symbol [0-9]* and [0-9]* words taken, latest set [0-9]*)$$" \
	  $(GUARD_DIR)/in_place_cut.log || { echo "check: no bench error on the skip past an unknown bank"; exit 1; }
	@grep "^BENCH FAIL in_place_cut" $(GUARD_DIR)/in_place_cut.log
	@echo "check: the bench's guard failed the skip past an unknown bank"

# Hold the held-restart test to a copy of the averaging unit that keeps its pending lock after the response is
# done, so that the restart lifts the hold on the bins that the held report has not read yet
HOLD_DIR = $(REVIEW_DIR)/restart_hold
HOLD_PATCH = tests/cases/avg_restart_lifts_hold.patch

.PHONY: bench_restart_hold_bad
bench_restart_hold_bad: review_list
	@echo "check: restart_held_bins on a copy of the RTL whose restart lifts the hold on unread bins"
	@rm -rf $(HOLD_DIR)
	@mkdir -p $(HOLD_DIR)/rtl
	@cp rtl/eia_avg.sv $(HOLD_DIR)/rtl/eia_avg.sv
	@patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(HOLD_DIR) < $(HOLD_PATCH) || \
	  { echo "check: $(HOLD_PATCH) does not apply to rtl/eia_avg.sv"; exit 1; }
	@sed 's|^rtl/eia_avg.sv$$|$(HOLD_DIR)/rtl/eia_avg.sv|' $(REVIEW_DIR)/files.f > $(HOLD_DIR)/files.f
	@grep -qx "$(HOLD_DIR)/rtl/eia_avg.sv" $(HOLD_DIR)/files.f || { echo "check: the file list names no copy of the RTL"; exit 1; }
	@start=$$(date +%s); \
	timeout $(REVIEW_TIMEOUT_S) $(call REVIEW_SIMULATE,$(HOLD_DIR)/files.f) +test=restart_held_bins \
	  > $(HOLD_DIR)/restart_held_bins.log 2>&1; \
	status=$$?; \
	echo "check: the run took $$(( $$(date +%s) - start )) s, exit code $$status, log $(HOLD_DIR)/restart_held_bins.log"; \
	if [ $$status -eq 124 ]; then echo "check: the run passed $(REVIEW_TIMEOUT_S) s"; exit 1; fi; \
	[ $$status -eq 1 ] || { echo "check: exit code $$status, expected 1"; exit 1; }
	@grep -q "^BENCH FAIL restart_held_bins: report [0-9]* (started cycle [0-9]*) word [0-9]* at cycle [0-9]*: expected [0-9a-f]*, got [0-9a-f]*$$" \
	  $(HOLD_DIR)/restart_held_bins.log || { echo "check: no report miss on the lifted hold"; exit 1; }
	@grep "^BENCH FAIL restart_held_bins" $(HOLD_DIR)/restart_held_bins.log
	@echo "check: the held-restart test failed the lifted hold"
