# Include from the top Makefile, or run alone after the flow: make -f scripts/checks.mk check-place-link

# Read once, also where the top Makefile includes this file as well.
ifndef checks_mk_read
checks_mk_read := 1
CHECK_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME      ?= /opt/orfs/flow
OPENROAD       ?= openroad

CHECK_DIR      := $(CHECK_ROOT)/build/ci/checks
CHECK_FLOW     := $(CHECK_ROOT)/build/flow
CHECK_LINK_DEF ?= $(CHECK_FLOW)/ampdu_link/3_place.def
CHECK_TOP_DEF  ?= $(CHECK_FLOW)/ampdu_top/3_place.def
CHECK_VIEWS    := $(CHECK_FLOW)/ampdu_link/results/asap7/ampdu_link/base

# VIEWS
CHECK_LEF_DIR  := $(FLOW_HOME)/platforms/asap7/lef
CHECK_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LINK_LEFS := $(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHECK_LEF_DIR)/fakeram_256x64.lef $(CHECK_LEF_DIR)/fakeram7_128x64.lef
CHECK_TOP_LEFS := $(CHECK_LINK_LEFS) $(CHECK_LEF_DIR)/fakeram_256x128.lef $(CHECK_VIEWS)/ampdu_link.lef
CHECK_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
                     $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
                   $(foreach vt,RVT LVT,$(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))
CHECK_LINK_LIBS := $(CHECK_CELL_LIBS) $(CHECK_LIB_DIR)/fakeram_256x64.lib $(CHECK_LIB_DIR)/fakeram7_128x64.lib
CHECK_TOP_LIBS := $(CHECK_LINK_LIBS) $(CHECK_LIB_DIR)/fakeram_256x128.lib $(CHECK_VIEWS)/ampdu_link_slow.lib

# check_place(def, sdc, lefs, libs, log)
check_place = LEF_FILES="$(3)" LIB_FILES="$(4)" DEF_FILE=$(1) SDC_FILE=$(2) \
  $(OPENROAD) -no_init -exit $(CHECK_ROOT)/scripts/check_place.tcl > $(5) 2>&1

# check_floorplan(def, config, lefs, log)
check_floorplan = LEF_FILES="$(3)" DEF_FILE=$(1) FLOW_CONFIG=$(2) PIN_ORDER=$(CHECK_FLOW)/pin_order.txt \
  $(OPENROAD) -no_init -exit $(CHECK_ROOT)/scripts/check_floorplan.tcl > $(4) 2>&1

.PHONY: check-place-link check-place-top check-floorplan-link check-floorplan-top \
        test-check-place test-check-floorplan test-check-floorplan-top test-bump-model

# PLACED LEVELS
# The functional constraints only. Under the shift mode's scan_en = 1, OpenROAD's timer drops the
# paths behind the kit's clock gates, whose Liberty arcs carry a when condition on SE, and reports
# thousands of endpoints as unconstrained. The early sign-off run judges the shift mode instead.
check-place-link: $(CHECK_LINK_DEF)
	@mkdir -p $(CHECK_DIR)
	@$(call check_place,$<,$(CHECK_ROOT)/constraints/ampdu_link.sdc,$(CHECK_LINK_LEFS),$(CHECK_LINK_LIBS),$(CHECK_DIR)/place_link.log); \
	  status=$$?; grep '^check_place\|^  ' $(CHECK_DIR)/place_link.log; exit $$status

check-place-top: $(CHECK_TOP_DEF)
	@mkdir -p $(CHECK_DIR)
	@$(call check_place,$<,$(CHECK_ROOT)/constraints/ampdu_top.sdc,$(CHECK_TOP_LEFS),$(CHECK_TOP_LIBS),$(CHECK_DIR)/place_top.log); \
	  status=$$?; grep '^check_place\|^  ' $(CHECK_DIR)/place_top.log; exit $$status

check-floorplan-link: $(CHECK_LINK_DEF)
	@mkdir -p $(CHECK_DIR)
	@$(call check_floorplan,$<,$(CHECK_ROOT)/flow/ampdu_link/config.mk,$(CHECK_LINK_LEFS),$(CHECK_DIR)/floorplan_link.log); \
	  status=$$?; grep '^check_floorplan\|^  ' $(CHECK_DIR)/floorplan_link.log; exit $$status

check-floorplan-top: $(CHECK_TOP_DEF)
	@mkdir -p $(CHECK_DIR)
	@$(call check_floorplan,$<,$(CHECK_ROOT)/flow/ampdu_top/config.mk,$(CHECK_TOP_LEFS),$(CHECK_DIR)/floorplan_top.log); \
	  status=$$?; grep '^check_floorplan\|^  ' $(CHECK_DIR)/floorplan_top.log; exit $$status

# BAD INPUTS
# Each check must fail on a broken copy of a good input, and name the fault.
test-check-place: $(CHECK_LINK_DEF)
	@mkdir -p $(CHECK_DIR)/bad
	cp $(CHECK_ROOT)/constraints/ampdu_link.sdc $(CHECK_DIR)/bad/ampdu_link.sdc
	echo 'set_false_path -from [get_ports no_such_port]' >> $(CHECK_DIR)/bad/ampdu_link.sdc
	@echo "check_place on $(CHECK_DIR)/bad/ampdu_link.sdc, which must fail"
	@! $(call check_place,$<,$(CHECK_DIR)/bad/ampdu_link.sdc,$(CHECK_LINK_LEFS),$(CHECK_LINK_LIBS),$(CHECK_DIR)/bad/place.log)
	grep -A2 '^check_place: FAIL sdc' $(CHECK_DIR)/bad/place.log
	grep -q "port 'no_such_port' not found" $(CHECK_DIR)/bad/place.log

# floorplan_expect_fail(case, def, config, lefs, section, message): the check must fail on the
# broken input, in the named section and with the named fault.
floorplan_expect_fail = \
  echo "check_floorplan on $(2), which must fail in $(5)"; \
  if $(call check_floorplan,$(2),$(3),$(4),$(CHECK_DIR)/bad/$(1).log); then \
    echo "test-check-floorplan: $(1) passed, but must fail"; exit 1; \
  fi; \
  grep -A1 '^check_floorplan: FAIL $(5):' $(CHECK_DIR)/bad/$(1).log || \
    { echo "test-check-floorplan: $(1) failed, but not in $(5)"; grep FAIL $(CHECK_DIR)/bad/$(1).log; exit 1; }; \
  grep -q '$(6)' $(CHECK_DIR)/bad/$(1).log || \
    { echo "test-check-floorplan: $(1) failed without '$(6)'"; exit 1; }

# The link state SRAM turned R0, with its pins away from the logic; the north rows cut off, so the
# same cells fill a smaller core; 30 rows more and one routed wire, so a routed partition fills too
# little of it; and one south pin half a track east.
test-check-floorplan: $(CHECK_LINK_DEF)
	@mkdir -p $(CHECK_DIR)/bad
	sed 's/\(fakeram7_128x64 + [A-Z]* ( [0-9]* [0-9]* )\) FN ;/\1 N ;/' $< > $(CHECK_DIR)/bad/turned_sram.def
	awk '$$1 == "ROW" && $$5 > 143000 { next } { print }' $< > $(CHECK_DIR)/bad/small_core.def
	awk 'NR == FNR { if ($$1 == "ROW" && $$5 >= top) { top = $$5; last = $$0 } next } \
	  /^DIEAREA/ { print "DIEAREA ( 0 0 ) ( " $$7 " " $$8 + 8100 " ) ;"; next } \
	  $$1 == "ROW" { rows = 1; print; next } \
	  rows && $$1 != "ROW" { split(last, row, " "); \
	    for (index_ = 1; index_ <= 30; index_++) { \
	      printf "ROW ROW_EXTRA_%d %s %d %d %s DO %s BY 1 STEP %s 0 ;\n", index_, row[3], row[4], \
	        row[5] + 270 * index_, (index_ % 2 ? "FS" : "N"), row[8], row[12] }; rows = 0 } \
	  /^NETS/ { nets = 1 } \
	  nets && !wired && /\+ USE SIGNAL ;$$/ { sub(/\+ USE SIGNAL ;$$/, "+ USE SIGNAL + ROUTED M2 ( 10000 10000 ) ( 12000 * ) ;"); wired = 1 } \
	  { print }' $< $< > $(CHECK_DIR)/bad/large_core.def
	grep -q ROW_EXTRA_30 $(CHECK_DIR)/bad/large_core.def
	grep -q '+ ROUTED M2' $(CHECK_DIR)/bad/large_core.def
	awk '/^    - mpdu_valid / { pin = 1 } pin && /\+ (FIXED|PLACED) \(/ { $$4 = $$4 + 24; pin = 0 } { print }' $< \
	  > $(CHECK_DIR)/bad/pin_off_track.def
	! cmp -s $< $(CHECK_DIR)/bad/pin_off_track.def
	@$(call floorplan_expect_fail,turned_sram,$(CHECK_DIR)/bad/turned_sram.def,$(CHECK_ROOT)/flow/ampdu_link/config.mk,$(CHECK_LINK_LEFS),macros,u_link_state.*is R0, planned MY)
	@$(call floorplan_expect_fail,small_core,$(CHECK_DIR)/bad/small_core.def,$(CHECK_ROOT)/flow/ampdu_link/config.mk,$(CHECK_LINK_LEFS),utilization,is over 55%)
	@$(call floorplan_expect_fail,large_core,$(CHECK_DIR)/bad/large_core.def,$(CHECK_ROOT)/flow/ampdu_link/config.mk,$(CHECK_LINK_LEFS),utilization,is under 53%)
	@$(call floorplan_expect_fail,pin_off_track,$(CHECK_DIR)/bad/pin_off_track.def,$(CHECK_ROOT)/flow/ampdu_link/config.mk,$(CHECK_LINK_LEFS),pin-tracks,mpdu_valid on M5 .* is off track)

# The top 30 um taller than 2:1 allows, and link 1 half a track east of its place.
test-check-floorplan-top: $(CHECK_TOP_DEF)
	@mkdir -p $(CHECK_DIR)/bad
	awk '/^DIEAREA/ { print "DIEAREA ( 0 0 ) ( " $$7 " " $$8 + 29970 " ) ;"; next } { print }' $< \
	  > $(CHECK_DIR)/bad/tall_top.def
	awk '/^    - u_link1 ampdu_link / { $$7 = $$7 + 24 } { print }' $< > $(CHECK_DIR)/bad/link_off_track.def
	! cmp -s $< $(CHECK_DIR)/bad/link_off_track.def
	@$(call floorplan_expect_fail,tall_top,$(CHECK_DIR)/bad/tall_top.def,$(CHECK_ROOT)/flow/ampdu_top/config.mk,$(CHECK_TOP_LEFS),outline,aspect 1.800 is outside 1.9 to 2.1)
	@$(call floorplan_expect_fail,link_off_track,$(CHECK_DIR)/bad/link_off_track.def,$(CHECK_ROOT)/flow/ampdu_top/config.mk,$(CHECK_TOP_LEFS),pin-tracks,u_link1/.* is off the top.s track)

# BUMP MODEL ON A BROKEN GRID
# The top's grid without its M9 VSS straps near the east edge, so that the
# VSS bumps of the east column meet no strap of their net. The generator
# must stop there.
test-bump-model: $(CHECK_TOP_DEF)
	@mkdir -p $(CHECK_DIR)/bad/bumps
	@if LEF_FILES="$(CHECK_TOP_LEFS)" DEF_FILE=$< CHECK_ROOT=$(CHECK_ROOT) RESULTS_DIR=$(CHECK_DIR)/bad/bumps \
	    $(OPENROAD) -no_init -exit $(CHECK_ROOT)/scripts/broken_strap.tcl > $(CHECK_DIR)/bad/bumps.log 2>&1; then \
	  echo "test-bump-model: the bump model was written, but must fail"; exit 1; \
	fi; \
	grep 'broken_strap:' $(CHECK_DIR)/bad/bumps.log; \
	grep 'VSS bump at (530.0, ' $(CHECK_DIR)/bad/bumps.log > /dev/null && grep -o 'top_bumps: [0-9]* bumps meet no M9 strap of their net' $(CHECK_DIR)/bad/bumps.log || \
	  { echo "test-bump-model: failed for another reason"; tail -3 $(CHECK_DIR)/bad/bumps.log; exit 1; }

# PIN TABLE
# Pin groups of both routed levels, for the integration notes
PIN_TABLE_LINK_DEF ?= $(CHECK_VIEWS)/6_final.def
PIN_TABLE_TOP_DEF  ?= $(CHECK_FLOW)/ampdu_top/results/asap7/ampdu_top/base/6_final.def

.PHONY: pin-table
pin-table: $(PIN_TABLE_LINK_DEF) $(PIN_TABLE_TOP_DEF)
	@mkdir -p $(CHECK_DIR)
	@cd $(CHECK_ROOT) && LEF_FILES="$(CHECK_TOP_LEFS)" DEF_FILES="$^" PIN_TABLE=doc/pin_table.rst \
	  $(OPENROAD) -no_init -exit scripts/pin_table.tcl > $(CHECK_DIR)/pin_table.log 2>&1; \
	  status=$$?; grep -i '^pin_table\|error' $(CHECK_DIR)/pin_table.log; exit $$status
endif
