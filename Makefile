# Multi-link A-MPDU transmit engine: build, test and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := all

include scripts/cells.mk
include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include model/model.mk
include scripts/checks.mk
include tools/eqcheck.mk
include tools/installed.mk

.PHONY: all test layout signoff signoff-link signoff-top

# HAND-OFF VIEWS
all: celllist synth layout

layout: link-final link-views top-final

# SIGN-OFF
# The partition is judged whole first, since the top's levels check reads its verdict.
signoff: signoff-link signoff-top

signoff-link: link-final link-views
	signoff run signoff/ampdu_link.toml --out build/signoff/ampdu_link

signoff-top: top-final
	signoff run signoff/ampdu_top.toml --out build/signoff/ampdu_top

# CI TEST
test:
	bash scripts/ci_test.sh
