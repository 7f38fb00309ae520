# Multi-link A-MPDU transmit engine: build, test and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := all

include scripts/cells.mk
include model/model.mk
include scripts/checks.mk
include tools/tools.mk

.PHONY: all test layout signoff signoff-link signoff-top

# HAND-OFF VIEWS
all: celllist synth layout handoff

layout: link-final link-views top-final

# GDS, LEF, Liberty, netlist, SPEF and SDC of each level, copied from the layout flow's results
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
handoff: layout
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/ampdu_link $(HANDOFF_DIR)/ampdu_top
	cp $(LINK_BASE)/6_final.gds $(HANDOFF_DIR)/ampdu_link/ampdu_link.gds
	cp $(LINK_BASE)/ampdu_link.lef $(LINK_BASE)/ampdu_link_slow.lib $(LINK_BASE)/ampdu_link_typical.lib \
	  $(LINK_BASE)/ampdu_link_fast.lib $(HANDOFF_DIR)/ampdu_link/
	cp $(LINK_BASE)/6_final.v $(HANDOFF_DIR)/ampdu_link/ampdu_link.v
	cp $(LINK_BASE)/6_final.spef $(HANDOFF_DIR)/ampdu_link/ampdu_link.spef
	cp constraints/ampdu_link.sdc constraints/ampdu_link_shift.sdc $(HANDOFF_DIR)/ampdu_link/
	cp $(TOP_BASE)/6_final.gds $(HANDOFF_DIR)/ampdu_top/ampdu_top.gds
	cp $(TOP_BASE)/6_final.v $(HANDOFF_DIR)/ampdu_top/ampdu_top.v
	cp $(TOP_BASE)/6_final.spef $(HANDOFF_DIR)/ampdu_top/ampdu_top.spef
	cp constraints/ampdu_top.sdc constraints/ampdu_top_shift.sdc $(HANDOFF_DIR)/ampdu_top/
	git rev-parse --short HEAD > $(HANDOFF_DIR)/commit.txt
	ls -l $(HANDOFF_DIR)/*

# SIGN-OFF
# The partition is judged whole first, since the top's levels check reads its verdict. The
# project's own checks follow on the same layout.
signoff: signoff-link signoff-top own-checks

.PHONY: own-checks
own-checks: layout
	bash scripts/own_checks.sh

signoff-link: link-final link-views
	signoff run signoff/ampdu_link.toml --out build/signoff/ampdu_link

signoff-top: top-final
	signoff run signoff/ampdu_top.toml --out build/signoff/ampdu_top

# CI TEST
test:
	bash scripts/ci_test.sh
