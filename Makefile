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

.PHONY: all test

# HAND-OFF VIEWS
all: celllist synth

# CI TEST
test:
	bash scripts/ci_test.sh
