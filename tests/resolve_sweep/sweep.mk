SWEEP_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
SWEEP_DIR      := $(SWEEP_ROOT)/build/resolve_sweep
VERILATOR      ?= verilator
SWEEP_JOBS     ?= 4
SWEEP_SAMPLES  ?= 8192
SWEEP_REFINE   ?= 32
SWEEP_SEED     ?= 1
SWEEP_PLUSARGS ?=

# Crossbar of another commit, by default release 1.1's, which arbitrates the links, the allocator and the
# SET port in one round robin
SWEEP_XBAR_COMMIT ?= 640ee0541664eb5b6c9f40d3543394a57a078d92
SWEEP_XBAR_DIR    := $(SWEEP_DIR)/xbar_$(SWEEP_XBAR_COMMIT)

SWEEP_FILES   := $(SWEEP_ROOT)/tests/resolve_sweep/files.f
SWEEP_SOURCES := $(addprefix $(SWEEP_ROOT)/,$(shell cat $(SWEEP_FILES)))
SWEEP_FLAGS   := --binary --timing --timescale 1ns/1ps -Wno-fatal -O3 --top-module resolve_sweep_tb \
                 -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1"

.PHONY: resolve-sweep resolve-sweep-xbar resolve-sweep-released sweep-xbar-source

# BUILD
# $(1): build folder, $(2): crossbar source
define sweep_build
@mkdir -p $(1)
cd $(SWEEP_ROOT) && $(VERILATOR) $(SWEEP_FLAGS) -j $(SWEEP_JOBS) -f $(SWEEP_FILES) $(2) \
  -Mdir $(1)/obj -o $(1)/resolve_sweep > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
endef

$(SWEEP_DIR)/working/resolve_sweep: $(SWEEP_FILES) $(SWEEP_SOURCES) $(SWEEP_ROOT)/rtl/sb_xbar.sv
	$(call sweep_build,$(SWEEP_DIR)/working,$(SWEEP_ROOT)/rtl/sb_xbar.sv)

# The copy is replaced only when the commit's file differs, so that a branch name rebuilds when it moves
$(SWEEP_XBAR_DIR)/sb_xbar.sv: sweep-xbar-source
	@mkdir -p $(@D)
	git -C $(SWEEP_ROOT) show $(SWEEP_XBAR_COMMIT):rtl/sb_xbar.sv > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

sweep-xbar-source:

$(SWEEP_XBAR_DIR)/resolve_sweep: $(SWEEP_FILES) $(SWEEP_SOURCES) $(SWEEP_XBAR_DIR)/sb_xbar.sv
	$(call sweep_build,$(SWEEP_XBAR_DIR),$(SWEEP_XBAR_DIR)/sb_xbar.sv)

# RUN
# The cases are dealt round robin to SWEEP_JOBS processes. The sweep passes only when every process ends
# with SWEEP PASS, so a crash or a missing verdict fails it as well.
define sweep_run
@cd $(SWEEP_ROOT) && start=$$(date +%s); \
for shard in $$(seq 0 $$(($(SWEEP_JOBS) - 1))); do \
  $(1)/resolve_sweep +shard=$$shard +shards=$(SWEEP_JOBS) +samples=$(SWEEP_SAMPLES) +refine=$(SWEEP_REFINE) \
    +seed=$(SWEEP_SEED) $(SWEEP_PLUSARGS) > $(1)/shard$$shard.log 2>&1 & \
done; \
wait; \
{ echo "crossbar: $(2)"; \
  cat $(1)/shard*.log | awk -f tests/resolve_sweep/combine.awk; \
  echo "$(SWEEP_JOBS) processes, $$(($$(date +%s) - start)) s"; } | tee $(1)/summary.txt; \
passed=$$(grep -lx 'SWEEP PASS' $(1)/shard*.log | wc -l); \
test $$passed -eq $(SWEEP_JOBS)
endef

SWEEP_WORKING = working tree at $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl || echo ", rtl changed")

resolve-sweep: $(SWEEP_DIR)/working/resolve_sweep
	$(call sweep_run,$(SWEEP_DIR)/working,$(SWEEP_WORKING))

resolve-sweep-xbar: $(SWEEP_XBAR_DIR)/resolve_sweep
	$(call sweep_run,$(SWEEP_XBAR_DIR),rtl/sb_xbar.sv of $(SWEEP_XBAR_COMMIT))

resolve-sweep-released: resolve-sweep-xbar
