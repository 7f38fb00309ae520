# FUNCTIONAL ECO OF THE ROUTED TOP
ECO_DIR        ?= $(PNR_ROOT)/build/eco
ECO_PATCH      ?= $(ECO_DIR)/patch.tcl
ECO_RELEASE    ?= $(PNR_ROOT)/build/release_1_1/src/build/flow
ECO_START      ?= $(ECO_RELEASE)/ampdu_top/results/asap7/ampdu_top/base/5_route.odb
ECO_LINK_VIEWS ?= $(ECO_RELEASE)/ampdu_link/results/asap7/ampdu_link/base
ECO_REPAIR     ?= 0
ECO_APPLY_DIR  ?= $(ECO_DIR)/apply
ECO_WORK       ?= $(ECO_DIR)/finish
ECO_RESULTS     = $(ECO_WORK)/results/asap7/ampdu_top/base
ECO_LOGS        = $(ECO_WORK)/logs/asap7/ampdu_top/base

# An ECO runs beside other jobs, so its router sessions keep to 4 threads
# whatever the layout flow uses.
eco-apply eco-finish: PNR_CORES = 4

# The stock flow for the top, with the partition views that the start
# database was routed with in place of the project's own build
eco_flow = $(call ORFS_LEVEL,ampdu_top,$(ECO_WORK)) LINK_VIEWS=$(ECO_LINK_VIEWS)

.PHONY: eco-apply eco-finish top-eco

# THE WHOLE ECO: patch, apply with timing repair, comparison of the result with the new netlist, finish
top-eco:
	$(MAKE) --no-print-directory eco-patch
	$(MAKE) --no-print-directory eco-apply ECO_REPAIR=1
	$(MAKE) --no-print-directory eco-compare
	$(MAKE) --no-print-directory eco-finish

# PATCH INTO THE ROUTED DATABASE
# flow/scripts/eco_apply.tcl runs through the flow's run target, which
# hands it the top's libraries, layers and fill cells. A result that is
# not clean is kept as 5_route_failed.* and the target fails.
eco-apply: $(ECO_START)
	@test -f "$(ECO_PATCH)" || { echo "eco-apply: no patch $(ECO_PATCH)"; exit 1; }
	@test -f "$(ECO_START)" || { echo "eco-apply: no routed database $(ECO_START)"; exit 1; }
	rm -f $(ECO_APPLY_DIR)/5_route* $(ECO_APPLY_DIR)/eco_summary.txt
	mkdir -p $(ECO_APPLY_DIR)
	@echo "eco-apply: $(ECO_PATCH) into $(ECO_START), log in $(ECO_APPLY_DIR)/eco_apply.log"
	@/usr/bin/time -o $(ECO_APPLY_DIR)/time.txt -f 'runtime_s %e\npeak_rss_kb %M' \
	  $(eco_flow) run RUN_SCRIPT=$(PNR_ROOT)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=eco_apply \
	  ECO_START=$(abspath $(ECO_START)) ECO_PATCH=$(abspath $(ECO_PATCH)) \
	  ECO_OUT=$(abspath $(ECO_APPLY_DIR)) ECO_REPAIR=$(ECO_REPAIR) \
	  > $(ECO_APPLY_DIR)/eco_apply.log 2>&1 || { grep '^eco_apply:\|ERROR' $(ECO_APPLY_DIR)/eco_apply.log | tail -20; exit 1; }
	@grep '^eco_apply:' $(ECO_APPLY_DIR)/eco_apply.log | grep -v ' moved \| resized \| added \| removed '
	@cat $(ECO_APPLY_DIR)/time.txt

# FINISH OF THE PATCHED TOP
# The stage's database and constraints stand in for the route stage's, and
# make takes them as they are (-o), so that only the finish runs: density
# fill, final report with final_corners.tcl, and the GDS merge.
eco-finish:
	@test -f $(ECO_APPLY_DIR)/5_route.odb || { echo "eco-finish: no clean result in $(ECO_APPLY_DIR)"; exit 1; }
	rm -rf $(ECO_RESULTS)/6_* $(ECO_LOGS)/6_* $(ECO_WORK)/reports/asap7/ampdu_top/base/6_*
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_APPLY_DIR)/5_route.odb $(ECO_APPLY_DIR)/5_route.sdc $(ECO_RESULTS)/
	@echo "eco-finish: flow log in $(ECO_WORK)/finish.log"
	@$(eco_flow) -o $(ECO_RESULTS)/5_route.odb -o $(ECO_RESULTS)/5_route.sdc finish \
	  > $(ECO_WORK)/finish.log 2>&1 || { tail -20 $(ECO_WORK)/finish.log; exit 1; }
	@grep -A 7 '^final_corners: [a-z]*$$' $(ECO_LOGS)/6_report.log
	@ls -l $(ECO_RESULTS)/6_final.*
