# scan shift and four-state reset simulations in Poppy, included by the top Makefile

comma := ,

SIM_DIR ?= build/sim
SIM_TIMEOUT ?= 600
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_SIM_FILES = $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# zero delays, no timing checks, four states from X
POPPY_SIM = timeout $(SIM_TIMEOUT) poppy sim --threads 4 --build-threads 4 -nospecify +define+FUNCTIONAL $(KIT_SIM_FILES)

# the last netlist of the flow and the report of its chains
SCAN_NETLIST ?= build/place/mti.v
SCAN_REPORT ?= build/place/3_scan_chains.rpt
SCAN_SIM_DIR ?= $(SIM_DIR)/scan
SCAN_CUT_CHAIN ?= 3

RESET_RTL ?= $(SYNTH_RTL)
RESET_NETLIST ?= $(NETLIST)
RESET_SIM_DIR ?= $(SIM_DIR)/reset

.PHONY: scan-sim test-scan-sim reset-sim test-reset-sim test-reset-flops

# Prints the bench's last PASS or FAIL line of log $(1) for bench $(2). A run
# that ends on a time-out, a crash or an exit other than 0 fails whatever it
# printed.
define sim_verdict
	@status=$$(cat $(1).status); verdict=$$(grep -E '^$(2) (PASS|FAIL)' $(1) | tail -1); \
	case "$$status:$$verdict" in \
	  "0:$(2) PASS"*) echo "$$verdict"; exit 0 ;; \
	  124:*) echo "$(2) FAIL: time-out after $(SIM_TIMEOUT) s, see $(1)" ;; \
	  *":$(2) FAIL"*) echo "$$verdict, see $(1)" ;; \
	  *) echo "$(2) FAIL: Poppy ended with status $$status and no verdict, see $(1)" ;; \
	esac; exit 1
endef

# scan shift: netlist $(1), run folder $(2)
define scan_run
	@mkdir -p $(2)
	@$(PYTHON) scripts/scan_chains.py $(SCAN_REPORT) $(1) --output $(2)/chains.f > $(2)/chains.log 2>&1 \
	  || { tail -1 $(2)/chains.log; echo "SCAN FAIL: no chain lengths for $(1)"; exit 1; }
	@$(POPPY_SIM) $(1) tb/mti_scan_tb.sv --top mti_scan_tb -f $(2)/chains.f > $(2)/sim.log 2>&1; \
	  echo $$? > $(2)/sim.log.status
	$(call sim_verdict,$(2)/sim.log,SCAN)
endef

scan-sim: $(SCAN_NETLIST)
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_SIM_DIR))

# must refuse the netlist with one chain cut in its middle
test-scan-sim: $(SCAN_NETLIST)
	@mkdir -p $(SIM_DIR)/scan_cut
	@$(PYTHON) tests/cases/cut_chain.py $(SCAN_NETLIST) $(SCAN_REPORT) $(SIM_DIR)/scan_cut/cut.v --chain $(SCAN_CUT_CHAIN)
	@if $(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(SIM_DIR)/scan_cut/cut.v \
	  SCAN_SIM_DIR=$(SIM_DIR)/scan_cut; then \
	  echo "TEST FAIL: the netlist with chain $(SCAN_CUT_CHAIN) cut passed"; exit 1; fi
	@grep -q "^SCAN FAIL chain $(SCAN_CUT_CHAIN): .* bits wrong" $(SIM_DIR)/scan_cut/sim.log \
	  || { echo "TEST FAIL: the run failed, but not on chain $(SCAN_CUT_CHAIN)"; exit 1; }
	@echo "TEST PASS: the cut in chain $(SCAN_CUT_CHAIN) was found"

# four-state reset: label $(1), design files $(2), run folder $(3), netlist whose flops are checked $(4)
define reset_run
	@mkdir -p $(3)
	@$(PYTHON) scripts/flop_list.py $(RESET_RTL) $(if $(4),--netlist $(4)) --output $(3)/$(1)_flops.sv \
	  > $(3)/$(1)_flops.log 2>&1 || { tail -1 $(3)/$(1)_flops.log; echo "RESET FAIL: no flop list for $(1)"; exit 1; }
	@$(POPPY_SIM) $(addprefix -I,$(SYNTH_INCLUDE)) $(2) tb/mti_reset_tb.sv $(3)/$(1)_flops.sv --top mti_reset_tb \
	  +design=$(1) > $(3)/$(1).log 2>&1; echo $$? > $(3)/$(1).log.status
	$(call sim_verdict,$(3)/$(1).log,RESET)
endef

# RESET_NETLIST= runs the RTL alone
reset-sim: $(RESET_NETLIST)
	$(call reset_run,rtl,$(RESET_RTL),$(RESET_SIM_DIR))
	$(if $(RESET_NETLIST),$(call reset_run,netlist,$(RESET_NETLIST),$(RESET_SIM_DIR),$(RESET_NETLIST)))

# Must refuse the RTL with the reset of one register removed: label $(1), file $(2), register $(3),
# and the failing line $(4) that the run must print.
define reset_drop_test
	@mkdir -p $(SIM_DIR)/reset_drop_$(1)
	@$(PYTHON) tests/cases/drop_reset.py $(2) $(3) $(SIM_DIR)/reset_drop_$(1)/$(notdir $(2))
	@if $(MAKE) --no-print-directory reset-sim RESET_NETLIST= RESET_SIM_DIR=$(SIM_DIR)/reset_drop_$(1) \
	  RESET_RTL="$(filter-out $(2),$(SYNTH_RTL)) $(SIM_DIR)/reset_drop_$(1)/$(notdir $(2))"; then \
	  echo "TEST FAIL: the RTL without the reset of $(3) passed"; exit 1; fi
	@grep -q "$(4)" $(SIM_DIR)/reset_drop_$(1)/rtl.log \
	  || { echo "TEST FAIL: the run failed, but not with a line like: $(4)"; exit 1; }
	@echo "TEST PASS: the missing reset of $(3) was found"
endef

# the sticky STATUS bits show at the APB port, est_valid only in the flop check
test-reset-sim: test-reset-flops
	$(call reset_drop_test,sticky,rtl/mti_regs.sv,sticky,^RESET FAIL at .*: apb_prdata)

test-reset-flops:
	$(call reset_drop_test,est_valid,rtl/mti_sweep_store.sv,est_valid,^RESET FAIL at .*: end of core reset 1: u_sweep_store.est_valid reads 1'hX)

# testbench runs in Poppy, named in tb/runs.txt, with the monitors that look inside the RTL
BENCH_RUNS ?= tb/runs.txt
BENCH_SIM_DIR ?= $(SIM_DIR)/bench
BENCH_RTL ?= $(SYNTH_RTL)
BENCH_MONITORS ?= tb/mti_gate_monitor.sv tb/mti_race_monitor.sv tb/mti_reset_monitor.sv tb/mti_cell_order_monitor.sv
BENCH_ONLY ?=
BENCH_JOBS ?= 4
BENCH_SIM = $(PYTHON) tools/bench_sim.py --runs $(BENCH_RUNS) --jobs $(BENCH_JOBS) --timeout $(SIM_TIMEOUT)

.PHONY: bench-sim stage-sim stage-sim-short test-race-monitor

bench-sim:
	@$(BENCH_SIM) --out $(BENCH_SIM_DIR) $(if $(BENCH_ONLY),--only $(BENCH_ONLY)) -- \
	  $(KIT_SIM_FILES) $(BENCH_RTL) tb/mti_tb.sv $(BENCH_MONITORS)

# must refuse the register file whose PSLVERR falls after the access phase, in the apb run
PSLVERR_FILE ?= rtl/mti_regs.sv

.PHONY: test-pslverr-held

test-pslverr-held:
	@mkdir -p $(SIM_DIR)/pslverr_released
	@$(PYTHON) tests/cases/release_pslverr.py $(PSLVERR_FILE) $(SIM_DIR)/pslverr_released/$(notdir $(PSLVERR_FILE))
	@if $(MAKE) --no-print-directory bench-sim BENCH_ONLY=apb BENCH_SIM_DIR=$(SIM_DIR)/pslverr_released \
	  BENCH_RTL="$(filter-out $(PSLVERR_FILE),$(SYNTH_RTL)) $(SIM_DIR)/pslverr_released/$(notdir $(PSLVERR_FILE))"; then \
	  echo "TEST FAIL: the register file that drops PSLVERR passed"; exit 1; fi
	@grep -q "^BENCH FAIL apb: cycle .*: PSLVERR 0 before the next transfer, the last transfer gave 1" \
	  $(SIM_DIR)/pslverr_released/apb.log || { echo "TEST FAIL: the run failed, but not on the held PSLVERR"; exit 1; }
	@echo "TEST PASS: the dropped PSLVERR was found"

# Must refuse a copy of RTL file $(2) with line $(3) replaced by $(4), on the cancellation check of
# run $(1): once with the whole bench, and once with the video comparison skipped, so that only the
# cancellation check judges. Folder $(5), and the fault's description $(6).
define cancellation_refusal
	@rm -rf $(5); mkdir -p $(5)/skip/tb $(5)/skip/tests/cases
	@$(PYTHON) tests/cases/replace_once.py $(2) "$(3)" "$(4)" $(5)/$(notdir $(2))
	@if $(MAKE) --no-print-directory bench-sim BENCH_ONLY=$(1) BENCH_SIM_DIR=$(5)/bench \
	  BENCH_RTL="$(filter-out $(2),$(BENCH_RTL)) $(5)/$(notdir $(2))"; then \
	  echo "TEST FAIL: $(6) passed"; exit 1; fi
	@grep -q "$(CANCELLATION_FAIL)" $(5)/bench/$(1).log \
	  || { echo "TEST FAIL: the run failed, but not on the near-band cancellation"; exit 1; }
	@cp tb/mti_tb.sv $(5)/skip/tb/
	@cp tests/cases/$(1)_*.hex $(5)/skip/tests/cases/
	@sed -i 's/^[0-9a-f]\([0-9a-f]\{9\}\)$$/1\1/' $(5)/skip/tests/cases/$(1)_video.hex
	@if $(PYTHON) tools/bench_sim.py --runs $(BENCH_RUNS) --jobs 1 --timeout $(SIM_TIMEOUT) --out $(5)/skip/runs \
	  --only $(1) -- $(KIT_SIM_FILES) $(filter-out $(2),$(BENCH_RTL)) $(5)/$(notdir $(2)) $(5)/skip/tb/mti_tb.sv; then \
	  echo "TEST FAIL: $(6) passed with the video comparison skipped"; exit 1; fi
	@log=$(5)/skip/runs/$(1).log; \
	  grep -q "$(CANCELLATION_FAIL)" $$log || { echo "TEST FAIL: no near-band cancellation failure in $$log"; exit 1; }; \
	  other=$$(grep "FAIL" $$log | grep -v "$(CANCELLATION_FAIL)" | grep -v "^BENCH FAIL $(1): 1 errors$$"); \
	  if [ -n "$$other" ]; then echo "TEST FAIL: with the video comparison skipped the run also failed on: $$other"; exit 1; fi
	@grep -h "^cancellation over" $(5)/bench/$(1).log
	@echo "TEST PASS: $(6) was found by the cancellation check, with and without the video comparison"
endef

CANCELLATION_FAIL = ^BENCH FAIL [a-z_]*: near-band cancellation .* dB, far band .* dB, more than .* dB below it

.PHONY: test-burst-recursion test-range-step

# the range recursion started again at cell 0 only
test-burst-recursion:
	$(call cancellation_refusal,dr_burst_clutter,rtl/mti_sweep_store.sv,estimate_active & estimate_step <= {5'd0$(comma) restart_last},estimate_active & estimate_step == 11'd0,$(SIM_DIR)/burst_recursion,the recursion from cell 0 only)

# the average taken at every cell
test-range-step:
	$(call cancellation_refusal,dr_range_step,rtl/mti_estimate.sv,      unaveraged <= {unaveraged[2:1]$(comma) est_unaveraged};,      unaveraged <= {unaveraged[2:1]$(comma) 1'b0};,$(SIM_DIR)/range_step,the average at every cell)

# Must refuse each copy of the estimator with one bound of the exponent choice moved by one, in
# dr_recursion, on the video.
BOUND_FILE = rtl/mti_estimate.sv
BOUND_DIR = $(SIM_DIR)/bounds
BOUND_FAIL = ^BENCH FAIL dr_recursion: cycle [0-9]* sweep [0-9]* cell [0-9]*: expected valid .*, seen valid

.PHONY: test-exponent-bounds

test-exponent-bounds:
	@rm -rf $(BOUND_DIR); mkdir -p $(BOUND_DIR)
	@$(PYTHON) tests/cases/bound_mutants.py $(BOUND_FILE) $(BOUND_DIR) > $(BOUND_DIR)/mutants.txt \
	  || { echo "TEST FAIL: no copies of $(BOUND_FILE)"; exit 1; }
	@failed=""; count=0; \
	for name in $$(cat $(BOUND_DIR)/mutants.txt); do \
	  count=$$((count + 1)); \
	  if $(MAKE) --no-print-directory bench-sim BENCH_ONLY=dr_recursion BENCH_SIM_DIR=$(BOUND_DIR)/$$name/bench \
	    BENCH_RTL="$(filter-out $(BOUND_FILE),$(BENCH_RTL)) $(BOUND_DIR)/$$name/$(notdir $(BOUND_FILE))" \
	    > $(BOUND_DIR)/$$name/make.log 2>&1; then \
	    echo "$$name: passed"; failed="$$failed $$name"; \
	  elif ! grep -q "$(BOUND_FAIL)" $(BOUND_DIR)/$$name/bench/dr_recursion.log; then \
	    echo "$$name: failed, but not on the video"; failed="$$failed $$name"; \
	  else \
	    echo "$$name: $$(sed -n 's/^BENCH FAIL dr_recursion: \([0-9]*\) errors$$/\1/p' $(BOUND_DIR)/$$name/bench/dr_recursion.log) errors, first at $$(grep -m1 "$(BOUND_FAIL)" $(BOUND_DIR)/$$name/bench/dr_recursion.log | sed 's/^BENCH FAIL dr_recursion: \(cycle [0-9]* sweep [0-9]* cell [0-9]*\):.*/\1/')"; \
	  fi; \
	done; \
	if [ "$$count" -ne 12 ]; then echo "TEST FAIL: $$count copies, 12 expected"; exit 1; fi; \
	if [ -n "$$failed" ]; then echo "TEST FAIL: not refused on the video:$$failed"; exit 1; fi; \
	echo "TEST PASS: each of the 12 bounds of the exponent choice moved by one was found on the video"

# Every CORDIC stage count that the specification allows besides the default.
# Each count gets its own cases from the generator and a copy of the bench
# whose instance takes the count, since the sign-off bench may not set a
# parameter of the design.
STAGES ?= 11 12 13 14
STAGE_RUNS ?= $(shell sed -e 's/#.*//' -e '/^ *$$/d' -e 's/ .*//' $(BENCH_RUNS))
STAGE_SIM_DIR ?= $(SIM_DIR)/stages
# several runs may share one case at other clock phases
STAGE_CASES = $(sort $(foreach run,$(STAGE_RUNS),$(shell sed -n 's/^$(run) .*+case=\([^ ]*\).*/\1/p' $(BENCH_RUNS))))

stage-sim:
	@failed=""; \
	for count in $(STAGES); do \
	  dir=$(STAGE_SIM_DIR)/$$count; mkdir -p $$dir/tb $$dir/tests/cases; \
	  sed 's/^  mti dut (/  mti #(.CORDIC_STAGES('$$count')) dut (/' tb/mti_tb.sv > $$dir/tb/mti_tb.sv; \
	  if [ "$$(grep -c "^  mti #(.CORDIC_STAGES($$count)) dut ($$" $$dir/tb/mti_tb.sv)" != 1 ]; then \
	    echo "STAGES FAIL: no single instance of mti in tb/mti_tb.sv"; exit 1; fi; \
	  $(PYTHON) model/gen_cases.py --stages $$count --output $$dir/tests/cases $(STAGE_CASES) > $$dir/cases.log 2>&1 \
	    || { tail -3 $$dir/cases.log; echo "STAGES FAIL: no cases at CORDIC_STAGES $$count"; exit 1; }; \
	  echo "CORDIC_STAGES $$count"; \
	  sed -e 's/#.*//' -e '/^ *$$/d' -e 's/$$/ +stages='$$count'/' $(BENCH_RUNS) > $$dir/runs.txt; \
	  $(PYTHON) tools/bench_sim.py --runs $$dir/runs.txt --jobs $(BENCH_JOBS) --timeout $(SIM_TIMEOUT) \
	    --out $$dir/runs --only $(STAGE_RUNS) -- $(KIT_SIM_FILES) $(BENCH_RTL) $$dir/tb/mti_tb.sv $(BENCH_MONITORS) \
	    || failed="$$failed $$count"; \
	done; \
	if [ -n "$$failed" ]; then echo "STAGES FAIL at CORDIC_STAGES$$failed"; exit 1; fi; \
	echo "STAGES PASS: $(STAGES)"

# the short set in CI
stage-sim-short:
	@$(MAKE) --no-print-directory stage-sim STAGE_RUNS="workload dr_worst"

# Must refuse the RTL with the front-end clock gate's enable stuck at 1 in
# every run, a fault that no port shows.
GATE_MONITOR = tb/mti_gate_monitor.sv
GATE_STUCK_FILE ?= rtl/mti_sweep_ctrl.sv
GATE_STUCK_SIGNAL ?= fe_clk_en
GATE_STUCK_EXPRESSION ?= sweep_start | front_open
GATE_STUCK_DIR = $(SIM_DIR)/gate_stuck

.PHONY: test-gate-monitor

test-gate-monitor:
	@mkdir -p $(GATE_STUCK_DIR)
	@$(PYTHON) tests/cases/stick_enable.py $(GATE_STUCK_FILE) $(GATE_STUCK_SIGNAL) "$(GATE_STUCK_EXPRESSION)" \
	  $(GATE_STUCK_DIR)/$(notdir $(GATE_STUCK_FILE))
	@rm -rf $(GATE_STUCK_DIR)/bench
	@if $(MAKE) --no-print-directory bench-sim BENCH_MONITORS=$(GATE_MONITOR) BENCH_SIM_DIR=$(GATE_STUCK_DIR)/bench \
	  BENCH_RTL="$(filter-out $(GATE_STUCK_FILE),$(BENCH_RTL)) $(GATE_STUCK_DIR)/$(notdir $(GATE_STUCK_FILE))"; then \
	  echo "TEST FAIL: the RTL with $(GATE_STUCK_SIGNAL) stuck at 1 passed"; exit 1; fi
	@missed=""; \
	for run in $(STAGE_RUNS); do \
	  grep -q "^GATE FAIL [a-z_0-9]*: front-end gate, cycles\? " $(GATE_STUCK_DIR)/bench/$$run.log || missed="$$missed $$run"; \
	done; \
	if [ -n "$$missed" ]; then echo "TEST FAIL: no front-end gate failure in$$missed"; exit 1; fi
	@echo "TEST PASS: $(GATE_STUCK_SIGNAL) stuck at 1 was found in every run"

.PHONY: test-race-monitor

# must fail a run whose header asks for both races and the full phase range, which it never reaches
RACE_TEST_RUN ?= apb
RACE_TEST_DIR ?= $(SIM_DIR)/race_asked

test-race-monitor:
	@rm -rf $(RACE_TEST_DIR); mkdir -p $(RACE_TEST_DIR)/tb
	@cp tb/mti_tb.sv $(RACE_TEST_DIR)/tb/
	@$(PYTHON) tests/cases/ask_races.py tests/cases $(RACE_TEST_RUN) $(RACE_TEST_DIR)/tests/cases
	@if $(PYTHON) tools/bench_sim.py --runs $(BENCH_RUNS) --jobs 1 --timeout $(SIM_TIMEOUT) --out $(RACE_TEST_DIR)/runs \
	  --only $(RACE_TEST_RUN) -- $(KIT_SIM_FILES) $(BENCH_RTL) $(RACE_TEST_DIR)/tb/mti_tb.sv tb/mti_race_monitor.sv; then \
	  echo "TEST FAIL: the run that never reaches a race passed"; exit 1; fi
	@for text in "no commit was decoded" "no write of 1 to MISSED" "no write of 1 to UNREADY" \
	  "bins of the clk_core period saw no pclk edge"; do \
	  grep -q "^RACE FAIL $(RACE_TEST_RUN): .*$$text" $(RACE_TEST_DIR)/runs/$(RACE_TEST_RUN).log \
	    || { echo "TEST FAIL: the monitor did not report '$$text'"; exit 1; }; \
	done
	@echo "TEST PASS: the monitor failed the run that reaches no race"

# the reset monitor must refuse a case that asks for cycles that its resets leave unhit, and reads
# flagged for the first cycle of CORE_RESET when the design's CORE_RESET comes one cycle later
RESET_MONITOR_DIR ?= $(SIM_DIR)/reset_monitor
RESET_MONITOR_RUN = $(PYTHON) tools/bench_sim.py --runs $(RESET_MONITOR_DIR)/runs.txt --timeout $(SIM_TIMEOUT)

.PHONY: test-reset-monitor test-core-reset-bound

test-reset-monitor:
	@rm -rf $(RESET_MONITOR_DIR); mkdir -p $(RESET_MONITOR_DIR)/tb $(RESET_MONITOR_DIR)/tests/cases
	@cp tb/mti_tb.sv $(RESET_MONITOR_DIR)/tb/
	@cp tests/cases/dr_reset_apb_*.hex tests/cases/dr_reset_status_*.hex $(RESET_MONITOR_DIR)/tests/cases/
	@$(PYTHON) tests/cases/set_case_flag.py $(RESET_MONITOR_DIR)/tests/cases/dr_reset_apb_script.hex 64
	@$(PYTHON) tests/cases/delay_core_reset.py rtl/mti_settings_cdc.sv 1 $(RESET_MONITOR_DIR)/mti_settings_cdc.sv
	@grep -E '^dr_reset_(apb|status) ' $(BENCH_RUNS) > $(RESET_MONITOR_DIR)/runs.txt
	@if $(RESET_MONITOR_RUN) --out $(RESET_MONITOR_DIR)/cover --only dr_reset_apb -- $(KIT_SIM_FILES) $(BENCH_RTL) \
	  $(RESET_MONITOR_DIR)/tb/mti_tb.sv tb/mti_reset_monitor.sv; then \
	  echo "TEST FAIL: the pclk reset case asking for every cycle hit by a core reset alone passed"; exit 1; fi
	@grep -q "^RESET MONITOR FAIL dr_reset_apb: .* not hit by a core reset alone" $(RESET_MONITOR_DIR)/cover/dr_reset_apb.log \
	  || { echo "TEST FAIL: the pclk reset case failed, but not on a cycle left unhit"; exit 1; }
	@if $(RESET_MONITOR_RUN) --out $(RESET_MONITOR_DIR)/late --only dr_reset_status -- $(KIT_SIM_FILES) \
	  $(filter-out rtl/mti_settings_cdc.sv,$(BENCH_RTL)) $(RESET_MONITOR_DIR)/mti_settings_cdc.sv \
	  $(RESET_MONITOR_DIR)/tb/mti_tb.sv tb/mti_reset_monitor.sv; then \
	  echo "TEST FAIL: the design with CORE_RESET one cycle late passed"; exit 1; fi
	@grep -q "^RESET MONITOR FAIL dr_reset_status: .* flagged for the first cycle of CORE_RESET was decoded with CORE_RESET 0" \
	  $(RESET_MONITOR_DIR)/late/dr_reset_status.log \
	  || { echo "TEST FAIL: the late CORE_RESET failed, but not on a flagged read"; exit 1; }
	@echo "TEST PASS: the unhit cycles and the flagged reads off their cycle were found"

# the bench must refuse a CORE_RESET that rises later than the interface description allows
test-core-reset-bound:
	@rm -rf $(RESET_MONITOR_DIR)/bound; mkdir -p $(RESET_MONITOR_DIR)/bound
	@$(PYTHON) tests/cases/delay_core_reset.py rtl/mti_settings_cdc.sv 3 $(RESET_MONITOR_DIR)/bound/mti_settings_cdc.sv
	@grep -E '^dr_reset_status ' $(BENCH_RUNS) > $(RESET_MONITOR_DIR)/bound/runs.txt
	@if $(PYTHON) tools/bench_sim.py --runs $(RESET_MONITOR_DIR)/bound/runs.txt --timeout $(SIM_TIMEOUT) \
	  --out $(RESET_MONITOR_DIR)/bound -- $(KIT_SIM_FILES) $(filter-out rtl/mti_settings_cdc.sv,$(BENCH_RTL)) \
	  $(RESET_MONITOR_DIR)/bound/mti_settings_cdc.sv tb/mti_tb.sv; then \
	  echo "TEST FAIL: the design with CORE_RESET three cycles late passed"; exit 1; fi
	@grep -qE "^BENCH FAIL dr_reset_status: .*(reads CORE_RESET 0, the core reset pin allows 1|while CORE_RESET reads 1)" \
	  $(RESET_MONITOR_DIR)/bound/dr_reset_status.log \
	  || { echo "TEST FAIL: the late CORE_RESET failed, but not on its bound"; exit 1; }
	@echo "TEST PASS: CORE_RESET beyond its bound was found"

# Wrap of the five status counters, each driven past 65,536 events by its own testbench, about 8.8
# million core cycles. It runs outside CI.
WRAP_RTL ?= $(SYNTH_RTL)
WRAP_SIM_DIR ?= $(SIM_DIR)/wrap
WRAP_SATURATE_FILE ?= rtl/mti_sweep_ctrl.sv
WRAP_SATURATE_COUNTER ?= status_early

.PHONY: wrap-sim test-wrap-sim

wrap-sim:
	@mkdir -p $(WRAP_SIM_DIR)
	@$(POPPY_SIM) $(WRAP_RTL) tb/mti_wrap_tb.sv --top mti_wrap_tb > $(WRAP_SIM_DIR)/sim.log 2>&1; \
	  echo $$? > $(WRAP_SIM_DIR)/sim.log.status
	$(call sim_verdict,$(WRAP_SIM_DIR)/sim.log,WRAP)

# must refuse the RTL with EARLY_COUNT stopping at 0xFFFF
test-wrap-sim:
	@mkdir -p $(SIM_DIR)/wrap_saturate
	@$(PYTHON) tests/cases/saturate_counter.py $(WRAP_SATURATE_FILE) $(WRAP_SATURATE_COUNTER) \
	  $(SIM_DIR)/wrap_saturate/$(notdir $(WRAP_SATURATE_FILE))
	@if $(MAKE) --no-print-directory wrap-sim WRAP_SIM_DIR=$(SIM_DIR)/wrap_saturate \
	  WRAP_RTL="$(filter-out $(WRAP_SATURATE_FILE),$(SYNTH_RTL)) $(SIM_DIR)/wrap_saturate/$(notdir $(WRAP_SATURATE_FILE))"; then \
	  echo "TEST FAIL: the RTL with $(WRAP_SATURATE_COUNTER) stopping at 0xFFFF passed"; exit 1; fi
	@grep -q "^WRAP FAIL at .*: early wrapped to 0: read 024 gave 65535" $(SIM_DIR)/wrap_saturate/sim.log \
	  || { echo "TEST FAIL: the run failed, but not on EARLY_COUNT at its wrap"; exit 1; }
	@echo "TEST PASS: the counter that stops at 0xFFFF was found"

# the cell order monitor must refuse a sweep store that sends two even cells in a row
ORDER_FAULT_DIR ?= $(SIM_DIR)/order_fault

.PHONY: test-cell-order-monitor

test-cell-order-monitor:
	@rm -rf $(ORDER_FAULT_DIR); mkdir -p $(ORDER_FAULT_DIR)
	@$(PYTHON) tests/cases/replace_once.py rtl/mti_sweep_store.sv "{estimate_odd_pipe[1:0], estimate_step[0]}" \
	  "{estimate_odd_pipe[1:0], estimate_step[1]}" $(ORDER_FAULT_DIR)/mti_sweep_store.sv
	@if $(MAKE) --no-print-directory bench-sim BENCH_ONLY=workload BENCH_MONITORS=tb/mti_cell_order_monitor.sv \
	  BENCH_SIM_DIR=$(ORDER_FAULT_DIR)/bench \
	  BENCH_RTL="$(filter-out rtl/mti_sweep_store.sv,$(BENCH_RTL)) $(ORDER_FAULT_DIR)/mti_sweep_store.sv"; then \
	  echo "TEST FAIL: the sweep store with cells out of order passed"; exit 1; fi
	@grep -q "^ORDER FAIL workload: cycle [0-9]*: estimator cell odd 0 after an even cell" $(ORDER_FAULT_DIR)/bench/workload.log \
	  || { echo "TEST FAIL: the run failed, but not on the order of the cells"; exit 1; }
	@echo "TEST PASS: the cells out of order were found"
