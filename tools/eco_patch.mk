# FUNCTIONAL ECO OF THE TOP: THE PATCH
# The changed RTL's netlist is built into release 1.1's routed top. flow/scripts/eco_patch.py finds the
# register and port pins whose function changed, matches the new cones against the routed netlist from
# the pins down, keeps cells of the same function in place and copies the rest. eqcheck then compares the
# routed netlist with the patch in against the new netlist, register by register. Pins that it still
# finds different are patched as changed in the next round, and copied whole in the round after.

ECO_ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_DIR         ?= $(ECO_ROOT)/build/eco
ECO_ROUNDS      ?= 12
ECO_BASE        ?= $(ECO_ROOT)/build/release_1_1
ECO_BASE_TOP    := $(ECO_BASE)/src/build/flow/ampdu_top/results/asap7/ampdu_top/base
ECO_BASE_LINK   := $(ECO_BASE)/src/build/flow/ampdu_link/results/asap7/ampdu_link/base
ECO_NEW_NETLIST ?= $(ECO_ROOT)/build/synth/ampdu_top/synth.v
ECO_LIB_DIR     := $(realpath $(FLOW_HOME))/platforms/asap7/lib/NLDM
ECO_LIBS         = $(wildcard $(ECO_LIB_DIR)/*_SS_*.lib*) $(wildcard $(ECO_LIB_DIR)/fakeram*.lib) \
                   $(ECO_BASE_LINK)/ampdu_link_slow.lib
ECO_EQ_LIBS      = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
                     $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
                   $(foreach vt,RVT LVT,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) \
                   $(ECO_LIB_DIR)/fakeram_256x128.lib $(ECO_LIB_DIR)/fakeram_256x64.lib $(ECO_LIB_DIR)/fakeram7_128x64.lib
ECO_PATCH_ARGS   = --liberty $(ECO_LIBS) --hold scan_en=0 test_mode=0 --ignore 'port:scan_out*'

.PHONY: eco-patch eco-compare test-eco-compare

eco-patch: $(ECO_DIR)/patch.tcl

ECO_COMPARE = ECO_EQ_LIBS="$(ECO_EQ_LIBS)" ECO_RTL="$(EQ_RTL)" EQ_THREADS=$(EQ_THREADS) EQ_WALL_S=$(EQ_WALL_S) \
  bash $(ECO_ROOT)/tools/eco_compare.sh $(ECO_NEW_NETLIST)

$(ECO_DIR)/patch.tcl: $(ECO_NEW_NETLIST) $(ECO_BASE_TOP)/6_final.v $(ECO_ROOT)/flow/scripts/eco_patch.py \
    $(ECO_ROOT)/tools/eco_points.py $(ECO_ROOT)/tools/eco_patch.mk
	mkdir -p $(ECO_DIR)
	rm -f $(ECO_DIR)/changed.json $(ECO_DIR)/witness.json $(ECO_DIR)/rounds.txt $@
	@round=1; while [ $$round -le $(ECO_ROUNDS) ]; do \
	  echo "eco-patch: round $$round"; \
	  python3 $(ECO_ROOT)/flow/scripts/eco_patch.py --start $(ECO_BASE_TOP)/6_final.v --new $(ECO_NEW_NETLIST) \
	    $(ECO_PATCH_ARGS) $$(test -f $(ECO_DIR)/changed.json && echo --changed $(ECO_DIR)/changed.json --witness $(ECO_DIR)/witness.json) \
	    --patch $(ECO_DIR)/round.tcl --summary $(ECO_DIR)/summary.json --netlist $(ECO_DIR)/patched.v \
	    > $(ECO_DIR)/patch_$$round.log 2>&1 || { tail -5 $(ECO_DIR)/patch_$$round.log; exit 1; }; \
	  head -1 $(ECO_DIR)/patch_$$round.log; \
	  work=$(ECO_DIR)/compare_$$round; \
	  $(ECO_COMPARE) $(ECO_DIR)/patched.v $$work; status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "round $$round: equivalent" >> $(ECO_DIR)/rounds.txt; mv $(ECO_DIR)/round.tcl $@; exit 0; fi; \
	  [ $$status -eq 1 ] || { echo "eco-patch: FAIL, no answer from the comparison"; exit 1; }; \
	  python3 $(ECO_ROOT)/tools/eco_points.py $$work/report.json $(ECO_DIR)/changed.json $(ECO_DIR)/witness.json; \
	  echo "round $$round: not equivalent" >> $(ECO_DIR)/rounds.txt; \
	  round=$$((round + 1)); \
	done; \
	echo "eco-patch: FAIL, the patched netlist still differs from the new one after $(ECO_ROUNDS) rounds"; exit 1

# THE PATCHED DATABASE AGAINST THE NEW NETLIST
# ECO_CHECK_NETLIST is the netlist written from the database after the patch, placement and routing.
ECO_CHECK_NETLIST ?= $(ECO_DIR)/apply/5_route.v

eco-compare:
	@$(ECO_COMPARE) $(ECO_CHECK_NETLIST) $(ECO_DIR)/compare_database; status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "eco-compare: FAIL, a register cone of the patched database differs from the new netlist"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "eco-compare: FAIL, the comparison gave no answer"; exit 1; fi; \
	echo "eco-compare: PASS, every register cone of the patched database equals the new netlist"

# A copy of the patched netlist with the inputs of one added cell swapped must fail the comparison.
test-eco-compare:
	python3 $(ECO_ROOT)/flow/scripts/eco_patch.py --break-cell eco_ $(ECO_CHECK_NETLIST) $(ECO_DIR)/broken.v
	@if $(MAKE) --no-print-directory -f $(ECO_ROOT)/Makefile eco-compare ECO_CHECK_NETLIST=$(ECO_DIR)/broken.v \
	    ECO_DIR=$(ECO_DIR)/broken > $(ECO_DIR)/broken.log 2>&1; then \
	  cat $(ECO_DIR)/broken.log; echo "test-eco-compare: FAIL, the broken netlist passed"; exit 1; fi
	@grep -q 'eco-compare: FAIL, a register cone' $(ECO_DIR)/broken.log || \
	  { cat $(ECO_DIR)/broken.log; echo "test-eco-compare: FAIL, it failed for another reason"; exit 1; }
	@grep -h 'differ, with' $(ECO_DIR)/broken/compare_database/run.log | cut -c1-200
	@echo "test-eco-compare: PASS, the comparison failed on the broken netlist"
