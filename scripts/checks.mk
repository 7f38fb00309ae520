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
        test-check-place test-check-floorplan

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

# The link state SRAM is turned R0, with its pins away from the logic.
test-check-floorplan: $(CHECK_LINK_DEF)
	@mkdir -p $(CHECK_DIR)/bad
	sed 's/\(fakeram7_128x64 + [A-Z]* ( [0-9]* [0-9]* )\) FN ;/\1 N ;/' $< > $(CHECK_DIR)/bad/ampdu_link.def
	@echo "check_floorplan on $(CHECK_DIR)/bad/ampdu_link.def, which must fail"
	@! $(call check_floorplan,$(CHECK_DIR)/bad/ampdu_link.def,$(CHECK_ROOT)/flow/ampdu_link/config.mk,$(CHECK_LINK_LEFS),$(CHECK_DIR)/bad/floorplan.log)
	grep -A1 '^check_floorplan: FAIL macros' $(CHECK_DIR)/bad/floorplan.log
	grep -q 'u_link_state.*is R0, planned MY' $(CHECK_DIR)/bad/floorplan.log
endif
