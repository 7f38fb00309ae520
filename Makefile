# Multi-link A-MPDU transmit engine: build, test and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := all

include scripts/cells.mk
include model/model.mk
include scripts/checks.mk
include tools/tools.mk
include tests/resolve_sweep/sweep.mk

.PHONY: all test layout signoff signoff-link signoff-top

# HAND-OFF VIEWS
all: celllist synth layout handoff

layout: link-final link-views top-final

# GDS, LEF, Liberty, netlist, SPEF, SDC and routed database of each level, copied from the layout flow's results
HANDOFF_DIR := build/handoff
LINK_BASE := build/flow/ampdu_link/results/asap7/ampdu_link/base
TOP_BASE := build/flow/ampdu_top/results/asap7/ampdu_top/base

# The top's bump model for sign-off, as the floorplan wrote it
.PHONY: bump-model
bump-model: top-floorplan
	{ echo "# Generated: the bump model's source points, written by flow/scripts/top_bumps.tcl into the top's"; \
	  echo "# layout results and copied here by 'make bump-model'. Regenerate it whenever the top's outline changes."; \
	  cat $(TOP_BASE)/power_sources.toml; } > signoff/ampdu_top_bumps.toml
	git diff --stat -- signoff/ampdu_top_bumps.toml

.PHONY: handoff
handoff: layout top-views
	rm -rf $(HANDOFF_DIR)
	$(call copy_level_views,ampdu_link,$(LINK_BASE))
	$(call copy_level_views,ampdu_top,$(TOP_BASE))
	{ git rev-parse HEAD; git diff --quiet HEAD -- || echo "with uncommitted changes"; } > $(HANDOFF_DIR)/commit.txt
	ls -l $(HANDOFF_DIR)/*
	bash scripts/check_handoff.sh $(HANDOFF_DIR)

# One level's views under the names that the check lists. Each copy goes on
# past a missing source, so that the check names every missing view at once.
define copy_level_views
mkdir -p $(HANDOFF_DIR)/$(1)
-cp $(2)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
-cp $(2)/$(1).lef $(2)/$(1)_slow.lib $(2)/$(1)_typical.lib $(2)/$(1)_fast.lib $(HANDOFF_DIR)/$(1)/
-cp $(2)/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
-cp $(2)/6_final.spef $(HANDOFF_DIR)/$(1)/$(1).spef
-cp constraints/$(1).sdc constraints/$(1)_shift.sdc $(HANDOFF_DIR)/$(1)/
-cp $(2)/6_final.odb $(HANDOFF_DIR)/$(1)/$(1).odb
-cp $(2)/6_final.def $(HANDOFF_DIR)/$(1)/$(1).def
endef

# HAND-OFF CHECK ON A BROKEN COPY
# The check must pass the hand-off, then fail on a copy with one view deleted
# and one emptied, and name both. The copy is hard-linked, so the emptied view
# is replaced by a new file, since truncating it would empty the hand-off's
# own view too.
HANDOFF_TEST_DIR := build/handoff_test

.PHONY: test-check-handoff
test-check-handoff:
	test -s $(HANDOFF_DIR)/commit.txt || { echo "test-check-handoff: no hand-off in $(HANDOFF_DIR), run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_TEST_DIR)
	cp -al $(HANDOFF_DIR) $(HANDOFF_TEST_DIR)
	bash scripts/check_handoff.sh $(HANDOFF_TEST_DIR)

	rm $(HANDOFF_TEST_DIR)/ampdu_top/ampdu_top_fast.lib
	rm $(HANDOFF_TEST_DIR)/ampdu_link/ampdu_link.lef
	touch $(HANDOFF_TEST_DIR)/ampdu_link/ampdu_link.lef
	if bash scripts/check_handoff.sh $(HANDOFF_TEST_DIR) > $(HANDOFF_TEST_DIR).log 2>&1; then \
	  cat $(HANDOFF_TEST_DIR).log; echo "test-check-handoff: FAIL, the check passed the broken copy"; exit 1; fi
	cat $(HANDOFF_TEST_DIR).log
	grep -q 'missing ampdu_top/ampdu_top_fast.lib' $(HANDOFF_TEST_DIR).log || \
	  { echo "test-check-handoff: FAIL, the deleted view is not named"; exit 1; }
	grep -q 'empty ampdu_link/ampdu_link.lef' $(HANDOFF_TEST_DIR).log || \
	  { echo "test-check-handoff: FAIL, the emptied view is not named"; exit 1; }
	grep -q 'FAIL, 2 of' $(HANDOFF_TEST_DIR).log || \
	  { echo "test-check-handoff: FAIL, the check counts other faults too"; exit 1; }
	rm -rf $(HANDOFF_TEST_DIR) $(HANDOFF_TEST_DIR).log
	@echo "test-check-handoff: PASS, the check failed on the broken copy and named both views"

# RELEASE 1.1
# The functional ECO of release 1.2 starts from release 1.1's routed top, which is rebuilt here from the
# release commit's own sources, with a build folder of its own. The layout flow repeats exactly at the
# same core count, so the routed DEFs equal those that release 1.1 signed off.
RELEASE_1_1_COMMIT := 640ee0541664eb5b6c9f40d3543394a57a078d92
RELEASE_1_1_DIR    := $(CURDIR)/build/release_1_1
RELEASE_1_1_TOP    := $(RELEASE_1_1_DIR)/src/build/flow/ampdu_top/results/asap7/ampdu_top/base

.PHONY: release-1-1
release-1-1: $(RELEASE_1_1_TOP)/6_final.odb

$(RELEASE_1_1_DIR)/src/Makefile:
	rm -rf $(RELEASE_1_1_DIR)/src && mkdir -p $(RELEASE_1_1_DIR)/src/build
	git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_1_1_DIR)/src

$(RELEASE_1_1_TOP)/6_final.odb $(RELEASE_1_1_TOP)/6_final.v $(RELEASE_1_1_TOP)/6_final.def $(RELEASE_1_1_TOP)/5_route.odb &: $(RELEASE_1_1_DIR)/src/Makefile
	$(MAKE) --no-print-directory -C $(RELEASE_1_1_DIR)/src celllist synth layout PNR_CORES=8 \
	  > $(RELEASE_1_1_DIR)/build.log 2>&1 || { tail -30 $(RELEASE_1_1_DIR)/build.log; exit 1; }
	md5sum $(RELEASE_1_1_TOP)/6_final.def $(RELEASE_1_1_DIR)/src/build/flow/ampdu_link/results/asap7/ampdu_link/base/6_final.def

# SIGN-OFF
# The partition is judged whole first, since the top's levels check reads its verdict. The
# project's own checks follow on the same layout.
signoff: signoff-link signoff-top own-checks

.PHONY: own-checks
own-checks: layout
	bash scripts/own_checks.sh

signoff-link: link-final link-views
	signoff run signoff/ampdu_link.toml --out build/signoff/ampdu_link

# The top's [frozen] check compares it with release 1.1's routed top.
signoff-top: top-final $(RELEASE_1_1_TOP)/6_final.def
	signoff run signoff/ampdu_top.toml --out build/signoff/ampdu_top

# CI TEST
test:
	bash scripts/ci_test.sh
