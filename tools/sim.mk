SIM_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
VERILATOR     ?= verilator
POPPY         ?= poppy
SIM_THREADS   ?= 2
POPPY_FLAGS   := --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

SIM_FILES     := $(SIM_ROOT)/tb/files.f
SIM_SOURCES   := $(addprefix $(SIM_ROOT)/,$(shell cat $(SIM_FILES)))
SIM_RUNS      := workload reset_core reset_apb_short merge window_refusal retry_pressure reuse_disable oversize \
                 airtime reports limits order_spread
SIM_PERIOD    := +period_ns=1.25
SIM_SEED      ?= 1

VERILATOR_DIR := $(SIM_ROOT)/build/tb/verilator
POPPY_DIR     := $(SIM_ROOT)/build/tb/poppy
BENCH_BIN     := $(VERILATOR_DIR)/ampdu_tb

# A run passes when its last line, after the simulator's own closing lines, is BENCH PASS.
sim_passed = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS'

.PHONY: sim sim-verilator sim-poppy sim-run xcheck xcheck-negative

sim: sim-verilator sim-poppy xcheck

# VERILATOR
$(BENCH_BIN): $(SIM_FILES) $(SIM_SOURCES)
	@mkdir -p $(VERILATOR_DIR)
	cd $(SIM_ROOT) && $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(SIM_THREADS) \
	  -f tb/files.f --top-module ampdu_tb -Mdir $(VERILATOR_DIR)/obj -o $(BENCH_BIN) \
	  > $(VERILATOR_DIR)/build.log 2>&1 || { tail -n 30 $(VERILATOR_DIR)/build.log; exit 1; }

# Sign-off allows all runs together SIM_BUDGET_S seconds, so the total is printed with the cycles.
SIM_BUDGET_S  := 40

sim-verilator: $(BENCH_BIN)
	@cd $(SIM_ROOT) && failed=""; total=0; cycles=0; \
	for run in $(SIM_RUNS); do \
	  log=$(VERILATOR_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  timeout 60 $(BENCH_BIN) +test=$$run $(SIM_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  run_cycles=$$(sed -n 's/^FIGURE cycles //p' $$log); cycles=$$((cycles + $${run_cycles:-0})); \
	  if $(call sim_passed,$$log); then echo "PASS $$run ($$seconds s, $$run_cycles cycles)"; \
	  else echo "FAIL $$run ($$seconds s, $$run_cycles cycles)"; grep -m 5 '^ERROR' $$log; failed="$$failed $$run"; fi; \
	done; \
	echo "all runs: $$total s for $$cycles cycles, budget $(SIM_BUDGET_S) s"; \
	test -z "$$failed" || { echo "failing runs:$$failed"; exit 1; }

# POPPY, FOUR-STATE
sim-poppy:
	@mkdir -p $(POPPY_DIR)
	@cd $(SIM_ROOT) && failed=""; \
	for run in $(SIM_RUNS); do \
	  log=$(POPPY_DIR)/$$run.log; \
	  timeout 600 $(POPPY) sim -f tb/files.f --top ampdu_tb $(POPPY_FLAGS) --seed $(SIM_SEED) \
	    +test=$$run $(SIM_PERIOD) > $$log 2>&1; \
	  if $(call sim_passed,$$log); then echo "PASS $$run"; \
	  else echo "FAIL $$run"; grep -m 5 'ERROR\|rror' $$log; failed="$$failed $$run"; fi; \
	done; \
	test -z "$$failed" || { echo "failing runs:$$failed"; exit 1; }

# ONE RUN: make -f tools/sim.mk sim-run RUN=merge [SIMULATOR=poppy] [PLUSARGS=+seed=3]
RUN       ?= workload
SIMULATOR ?= verilator
PLUSARGS  ?=

ifeq ($(SIMULATOR),poppy)
sim-run:
	@mkdir -p $(POPPY_DIR)
	cd $(SIM_ROOT) && $(POPPY) sim -f tb/files.f --top ampdu_tb $(POPPY_FLAGS) --seed $(SIM_SEED) \
	  +test=$(RUN) $(PLUSARGS) $(SIM_PERIOD) 2>&1 | tee $(POPPY_DIR)/$(RUN).log
	@$(call sim_passed,$(POPPY_DIR)/$(RUN).log)
else
sim-run: $(BENCH_BIN)
	cd $(SIM_ROOT) && $(BENCH_BIN) +test=$(RUN) $(PLUSARGS) $(SIM_PERIOD) 2>&1 | tee $(VERILATOR_DIR)/$(RUN).log
	@$(call sim_passed,$(VERILATOR_DIR)/$(RUN).log)
endif

# CONTROL OUTPUTS NEVER UNKNOWN AFTER RESET
xcheck:
	@mkdir -p $(POPPY_DIR)
	cd $(SIM_ROOT) && $(POPPY) sim -f tb/files.f tb/xcheck_tb.sv --top ampdu_xcheck_tb $(POPPY_FLAGS) \
	  --seed $(SIM_SEED) > $(POPPY_DIR)/xcheck.log 2>&1; \
	  status=$$?; tail -n 3 $(POPPY_DIR)/xcheck.log; \
	  test $$status -eq 0 && $(call sim_passed,$(POPPY_DIR)/xcheck.log)

# The same run with rst_n left unknown must end in the bench's own failure
xcheck-negative:
	@mkdir -p $(POPPY_DIR)
	cd $(SIM_ROOT) && $(POPPY) sim -f tb/files.f tb/xcheck_tb.sv --top ampdu_xcheck_tb $(POPPY_FLAGS) \
	  --seed $(SIM_SEED) +reset_unknown > $(POPPY_DIR)/xcheck_negative.log 2>&1; \
	  grep -m 3 '^ERROR' $(POPPY_DIR)/xcheck_negative.log; \
	  grep -qx 'BENCH FAIL' $(POPPY_DIR)/xcheck_negative.log

# SCAN SHIFT ON THE ROUTED NETLISTS
# Gate level in four states from X, with the kit's cell models and no
# specify blocks. Each run writes its time and peak memory beside its log.
SCAN_DIR      := $(SIM_ROOT)/build/scan_shift
SCAN_THREADS  := 4
SCAN_INPUTS   := python3 $(SIM_ROOT)/scripts/scan_shift_inputs.py
SCAN_CELLS    := $(SCAN_DIR)/cells/asap7_cells.v
SCAN_LINK_V   := $(SIM_ROOT)/build/flow/ampdu_link/results/asap7/ampdu_link/base/6_final.v
SCAN_TOP_V    := $(SIM_ROOT)/build/flow/ampdu_top/results/asap7/ampdu_top/base/6_final.v
SCAN_SOURCES  := $(SCAN_CELLS) $(wildcard $(SIM_ROOT)/tb/macros/*.sv)
SCAN_POPPY    := $(POPPY) sim --timescale 1ns/1ps --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
                 -nospecify --seed $(SIM_SEED) --top scan_shift_tb

# $(1): run name, $(2): level for the expected chains, $(3): netlists and defines
scan_run = mkdir -p $(SCAN_DIR)/$(1) && \
  $(SCAN_INPUTS) chains $(2) $(SCAN_DIR)/$(1)/chains.svh && \
  cd $(SIM_ROOT) && /usr/bin/time -f '%e s, %M kB' -o $(SCAN_DIR)/$(1)/usage.txt \
  $(SCAN_POPPY) +incdir+$(SCAN_DIR)/$(1) $(SCAN_SOURCES) $(3) tb/scan_shift_tb.sv > $(SCAN_DIR)/$(1)/sim.log 2>&1; \
  status=$$?; grep '^chain\|^ERROR' $(SCAN_DIR)/$(1)/sim.log; echo "$(1): $$(cat $(SCAN_DIR)/$(1)/usage.txt)"; \
  test $$status -eq 0

.PHONY: scan-shift scan-shift-link scan-shift-top scan-cells test-scan-shift

scan-shift: scan-shift-link scan-shift-top

scan-cells:
	@$(SCAN_INPUTS) cells $(SCAN_CELLS)

scan-shift-link: scan-cells
	@test -f $(SCAN_LINK_V) || { echo "no routed partition netlist: $(SCAN_LINK_V)"; exit 1; }
	@$(call scan_run,link,ampdu_link,+define+SCAN_PARTITION $(SCAN_LINK_V))
	@$(call sim_passed,$(SCAN_DIR)/link/sim.log)

scan-shift-top: scan-cells
	@test -f $(SCAN_LINK_V) -a -f $(SCAN_TOP_V) || { echo "no routed netlists: $(SCAN_LINK_V) $(SCAN_TOP_V)"; exit 1; }
	@$(call scan_run,top,ampdu_top,$(SCAN_LINK_V) $(SCAN_TOP_V))
	@$(call sim_passed,$(SCAN_DIR)/top/sim.log)

# Copies of the partition with one chain broken and one a flop short must
# each end in the bench's own failure, with the error that names the fault.
test-scan-shift: scan-cells
	@test -f $(SCAN_LINK_V) || { echo "no routed partition netlist: $(SCAN_LINK_V)"; exit 1; }
	@$(SCAN_INPUTS) broken $(SCAN_LINK_V) $(SCAN_DIR)/broken/ampdu_link.v
	@$(SCAN_INPUTS) shortened $(SCAN_LINK_V) $(SCAN_DIR)/shortened/ampdu_link.v
	@$(call scan_run,broken,ampdu_link,+define+SCAN_PARTITION $(SCAN_DIR)/broken/ampdu_link.v)
	@grep -q '^ERROR chain .*never reached' $(SCAN_DIR)/broken/sim.log && grep -qx 'BENCH FAIL: .*' $(SCAN_DIR)/broken/sim.log
	@$(call scan_run,shortened,ampdu_link,+define+SCAN_PARTITION $(SCAN_DIR)/shortened/ampdu_link.v)
	@grep -q '^ERROR chain .* measured, .* stitched' $(SCAN_DIR)/shortened/sim.log && grep -qx 'BENCH FAIL: .*' $(SCAN_DIR)/shortened/sim.log
	@echo "test-scan-shift: both damaged netlists failed as they must"
