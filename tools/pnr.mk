PNR_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME     ?= /opt/orfs/flow
LAYPNR        ?= /usr/local/bin/laypnr
OPENROAD_GUI  ?= openroad
PNR_CORES     ?= 8

CELL_LIST     ?= $(PNR_ROOT)/build/celllist/dont_use.txt
PIN_ORDER     := $(PNR_ROOT)/build/flow/pin_order.txt
PNR_RUNS      := $(PNR_ROOT)/runs

LINK_NETLIST  ?= $(PNR_ROOT)/build/synth/ampdu_link/synth.v
LINK_SDC      ?= $(PNR_ROOT)/constraints/ampdu_link.sdc
TOP_NETLIST   ?= $(PNR_ROOT)/build/synth/ampdu_top/synth.v
TOP_SDC       ?= $(PNR_ROOT)/constraints/ampdu_top.sdc

LINK_WORK     := $(PNR_ROOT)/build/flow/ampdu_link
TOP_WORK      := $(PNR_ROOT)/build/flow/ampdu_top
LINK_RESULTS  := $(LINK_WORK)/results/asap7/ampdu_link/base
TOP_RESULTS   := $(TOP_WORK)/results/asap7/ampdu_top/base

# The platform sets DONT_USE_CELLS in its own config.mk, after the design's,
# so the approved list only holds when it is given on make's command line.
# DFFHQx4 and DFFLQx4 have no scan twin and are barred as well.
pnr_dont_use = $(strip $(shell cat $(CELL_LIST)) DFFHQx4_* DFFLQx4_*)

# Settings of laypnr's own for one level, given to the stock flow as hooks
ampdu_top_PNR_HOOKS = PRE_GLOBAL_ROUTE_TCL=$(PNR_ROOT)/tools/pnr_block_wires.tcl

# ORFS_LEVEL(level, work): the stock flow for one level under laypnr
ORFS_LEVEL = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_ROOT)/flow/$(1)/config.mk WORK_HOME=$(2) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_CORES) $($(1)_PNR_HOOKS) \
  DONT_USE_CELLS="$(pnr_dont_use)" \
  -o $(2)/results/asap7/$(1)/base/1_2_yosys.v -o $(2)/results/asap7/$(1)/base/1_2_yosys.sdc

.PHONY: pin-order link-floorplan link-place link-cts link-grt link-route link-final link-views \
  top-floorplan top-place top-cts top-grt top-route top-final top-views top-route-trial pnr-pictures pnr-figures \
  route-pictures pnr-force

# PIN ORDER
$(PIN_ORDER): $(PNR_ROOT)/scripts/pin_order.tcl $(PNR_ROOT)/rtl/ampdu_top.sv
	tclsh $^ $@

pin-order: $(PIN_ORDER)

# NETLISTS INTO THE FLOW
# Copied only when the content differs, so that a switch between netlists
# redoes the level while an unchanged one keeps it.
define copy_if_changed
	mkdir -p $(dir $@)
	cmp -s $< $@ || cp $< $@
endef

$(LINK_RESULTS)/1_2_yosys.v: $(LINK_NETLIST) pnr-force
	$(copy_if_changed)

$(LINK_RESULTS)/1_2_yosys.sdc: $(LINK_SDC) pnr-force
	$(copy_if_changed)

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) pnr-force
	$(copy_if_changed)

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC) pnr-force
	$(copy_if_changed)

pnr-force:

LINK_INPUTS = $(LINK_RESULTS)/1_2_yosys.v $(LINK_RESULTS)/1_2_yosys.sdc $(CELL_LIST) $(PIN_ORDER)
TOP_INPUTS  = $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(CELL_LIST) $(PIN_ORDER) \
              $(LINK_RESULTS)/ampdu_link.lef $(LINK_RESULTS)/ampdu_link_slow.lib $(LINK_RESULTS)/ampdu_link_fast.lib

# STAGES AFTER PLACEMENT
# Clock tree, global route, detailed route with fill, and the finish with
# the GDS merge, for one level: LATER_STAGES(level, results, work). Each
# stage clears what follows it, and each leaves a DEF.
define LATER_STAGES
$(2)/4_cts.odb: $(2)/3_place.odb $(CTS_HOOKS)
	rm -f $(2)/4_* $(2)/5_* $(2)/6_*
	$$(call ORFS_LEVEL,$(1),$(3)) cts

$(2)/5_1_grt.odb: $(2)/4_cts.odb
	rm -f $(2)/5_* $(2)/6_* $(3)/reports/asap7/$(1)/base/congestion*.rpt
	$$(call ORFS_LEVEL,$(1),$(3)) grt

$(2)/5_route.odb: $(2)/5_1_grt.odb
	rm -f $(2)/5_2_* $(2)/5_3_* $(2)/5_route.* $(2)/6_*
	$$(call ORFS_LEVEL,$(1),$(3)) route

$(2)/6_final.gds: $(2)/5_route.odb $(FINISH_HOOKS)
	rm -f $(2)/6_*
	$$(call ORFS_LEVEL,$(1),$(3)) finish
endef

# PARTITION
link-floorplan: $(LINK_WORK)/2_floorplan.def
link-place: $(LINK_WORK)/3_place.def

# The stock flow does not follow the hooks, so a stage whose inputs changed
# is cleared before it runs.
FLOORPLAN_HOOKS = $(addprefix $(PNR_ROOT)/flow/scripts/,floorplan_common.tcl outline.tcl scan_swap.tcl wire_rc.tcl)
PLACE_HOOKS     = $(addprefix $(PNR_ROOT)/flow/scripts/,scan_stitch.tcl scan_enable_tree.tcl link_hold_room.tcl drop_blockages.tcl \
                    port_buffers.tcl)
CTS_HOOKS       = $(addprefix $(PNR_ROOT)/flow/scripts/,cts_detach_srams.tcl cts_attach_srams.tcl post_cts.tcl \
                    link_flow_constraints.tcl)
FINISH_HOOKS    = $(PNR_ROOT)/flow/scripts/final_corners.tcl

$(LINK_RESULTS)/2_floorplan.odb: $(LINK_INPUTS) $(FLOORPLAN_HOOKS) $(PNR_ROOT)/flow/ampdu_link/config.mk \
    $(addprefix $(PNR_ROOT)/flow/scripts/,link_macros.tcl link_pins.tcl link_pdn.tcl)
	rm -f $(LINK_RESULTS)/1_synth.* $(LINK_RESULTS)/2_* $(LINK_RESULTS)/3_*
	$(call ORFS_LEVEL,ampdu_link,$(LINK_WORK)) floorplan

$(LINK_RESULTS)/3_place.odb: $(LINK_RESULTS)/2_floorplan.odb $(PLACE_HOOKS)
	rm -f $(LINK_RESULTS)/3_*
	$(call ORFS_LEVEL,ampdu_link,$(LINK_WORK)) place

link-cts: link-place $(LINK_WORK)/4_cts.def
link-grt: link-cts $(LINK_WORK)/5_1_grt.def
link-route: link-grt $(LINK_WORK)/5_route.def
link-final: link-route $(LINK_RESULTS)/6_final.gds

# TOP
top-floorplan: $(TOP_WORK)/2_floorplan.def
top-place: $(TOP_WORK)/3_place.def

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_INPUTS) $(FLOORPLAN_HOOKS) $(PNR_ROOT)/flow/ampdu_top/config.mk \
    $(addprefix $(PNR_ROOT)/flow/scripts/,top_macros.tcl top_pins.tcl top_pdn.tcl top_bumps.tcl top_fastroute.tcl)
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	$(call ORFS_LEVEL,ampdu_top,$(TOP_WORK)) floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(PLACE_HOOKS)
	rm -f $(TOP_RESULTS)/3_*
	$(call ORFS_LEVEL,ampdu_top,$(TOP_WORK)) place

top-cts: top-place $(TOP_WORK)/4_cts.def
top-grt: top-cts $(TOP_WORK)/5_1_grt.def
top-route: top-grt $(TOP_WORK)/5_route.def
top-final: top-route $(TOP_RESULTS)/6_final.gds

# The top's GDS takes in the routed partition's.
$(TOP_RESULTS)/6_final.gds: $(LINK_RESULTS)/6_final.gds
$(TOP_RESULTS)/5_1_grt.odb: $(PNR_ROOT)/tools/pnr_block_wires.tcl
$(TOP_RESULTS)/5_route.odb: $(PNR_ROOT)/flow/scripts/top_clock_balance.tcl

$(eval $(call LATER_STAGES,ampdu_link,$(LINK_RESULTS),$(LINK_WORK)))
$(eval $(call LATER_STAGES,ampdu_top,$(TOP_RESULTS),$(TOP_WORK)))

# ABSTRACT AND TIMING VIEWS
# Each timing view is written in a session with its corner alone, so that
# no other corner's clock-to-output leaks into it, and from the level's
# constraints without set_driving_cell, which would otherwise add the clock
# port's driver to every arc of the view. Views come from the routed level
# with its extracted parasitics; LINK_VIEW_SOURCE=3_place gives early views
# of the placed partition. The top's flow reads the partition's slow and
# fast views, sign-off all three.

# The flow's own library lists of a level, asked of its make
flow_list = $(shell $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_ROOT)/flow/$(1)/config.mk WORK_HOME=$(PNR_ROOT)/build/flow/lists print-$(2) | sed -n 's/^$(2): //p')
view_libs_slow    = $(call flow_list,$(1),SLOW_LIB_FILES)
view_libs_typical = $(call flow_list,$(1),TYPICAL_LIB_FILES)
view_libs_fast    = $(call flow_list,$(1),FAST_LIB_FILES)

# view_insertion(level, results, source): the view of each corner gets the
# clock insertion of the level's port registers on each clock pin, each
# corner in a session with its own libraries alone
# (flow/scripts/view_insertion.tcl)
define view_insertion
@for corner in slow typical fast; do \
  case $$corner in \
    slow) libs="$(call view_libs_slow,$(1))" ;; \
    typical) libs="$(call view_libs_typical,$(1))" ;; \
    fast) libs="$(call view_libs_fast,$(1))" ;; \
  esac; \
  VIEW_LIBS="$$libs" VIEW_ODB=$(2)/$(3)_views.odb VIEW_SDC=$(2)/$(3)_views.sdc \
    VIEW_SPEF=$(if $(filter 3_place,$(3)),,$(2)/$(3)_views.spef) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
    VIEW_LIB=$(2)/$(1)_$$corner.lib VIEW_FIGURES=$(2)/$(1)_$${corner}_insertion.txt \
    $(LAYPNR) -threads 4 -no_init -exit $(PNR_ROOT)/flow/scripts/view_insertion.tcl \
    > $(2)/$(1)_$${corner}_insertion.log 2>&1 || { tail -3 $(2)/$(1)_$${corner}_insertion.log; exit 1; }; \
  grep '^view_insertion:' $(2)/$(1)_$${corner}_insertion.log; \
done
endef

# write_views(level, results, work, source, sdc): the stock flow's abstract
# step on a copy of one stage, once for each corner, each log kept. The
# views then get the port registers' clock insertion.
define write_views
cp $(2)/$(4).odb $(2)/$(4)_views.odb
if [ -f $(2)/$(4).spef ]; then cp $(2)/$(4).spef $(2)/$(4)_views.spef; fi
{ $(if $(filter 3_place,$(4)),,echo 'set ::clock_tree_built 1';) \
  grep -v '^set_driving_cell' $(5); } > $(2)/$(4)_views.sdc
for corner in slow typical fast; do \
  $(call ORFS_LEVEL,$(1),$(3)) ABSTRACT_SOURCE=$(4)_views CORNERS=$$corner \
    do-generate_abstract || exit 1; \
  cp $(3)/logs/asap7/$(1)/base/generate_abstract.log $(3)/logs/asap7/$(1)/base/generate_abstract_$$corner.log; \
done
$(call view_insertion,$(1),$(2),$(4))
rm -f $(2)/$(4)_views.odb $(2)/$(4)_views.spef $(2)/$(4)_views.sdc
endef

# Partition
LINK_VIEW_SOURCE ?= 6_final
LINK_VIEW_INPUT   = $(if $(filter 6_final,$(LINK_VIEW_SOURCE)),$(LINK_RESULTS)/6_final.gds,\
                      $(LINK_RESULTS)/$(LINK_VIEW_SOURCE).odb)
LINK_VIEWS = $(LINK_RESULTS)/ampdu_link.lef \
  $(foreach corner,slow typical fast,$(LINK_RESULTS)/ampdu_link_$(corner).lib)

link-views: $(LINK_VIEWS)

# The stage that the views were written from. A change of source redoes the
# views, so that early views of the placed partition never stand in for
# the routed ones.
$(LINK_RESULTS)/views_source.txt: pnr-force
	echo $(LINK_VIEW_SOURCE) | cmp -s - $@ || echo $(LINK_VIEW_SOURCE) > $@

$(LINK_VIEWS) &: $(LINK_VIEW_INPUT) $(LINK_RESULTS)/views_source.txt $(LINK_SDC) \
    $(PNR_ROOT)/flow/ampdu_link/config.mk $(PNR_ROOT)/flow/scripts/view_insertion.tcl
	$(call write_views,ampdu_link,$(LINK_RESULTS),$(LINK_WORK),$(LINK_VIEW_SOURCE),$(LINK_SDC))

# Top
TOP_VIEWS = $(TOP_RESULTS)/ampdu_top.lef \
  $(foreach corner,slow typical fast,$(TOP_RESULTS)/ampdu_top_$(corner).lib)

top-views: $(TOP_VIEWS)

$(TOP_VIEWS) &: $(TOP_RESULTS)/6_final.gds $(LINK_VIEWS) $(TOP_SDC) $(PNR_ROOT)/flow/ampdu_top/config.mk \
    $(PNR_ROOT)/flow/scripts/view_insertion.tcl
	$(call write_views,ampdu_top,$(TOP_RESULTS),$(TOP_WORK),6_final,$(TOP_SDC))

# Global route of the placed top, and a detailed route of the nets on the
# turned bank pins
top-route-trial: $(TOP_WORK)/route_trial.log

$(TOP_WORK)/route_trial.log: $(TOP_RESULTS)/3_place.odb $(PNR_ROOT)/flow/scripts/route_trial.tcl
	cd $(TOP_WORK) && RESULTS_DIR=$(TOP_RESULTS) TRIAL_DIR=$(TOP_WORK)/route_trial \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NUM_CORES=$(PNR_CORES) \
	  $(LAYPNR) -exit $(PNR_ROOT)/flow/scripts/route_trial.tcl 2>&1 | tee $@.tmp
	mv $@.tmp $@

# FIGURES OF A PLACED LEVEL
pnr-figures: $(LINK_WORK)/3_place.figures $(TOP_WORK)/3_place.figures

%/3_place.figures: %/3_place.def $(PNR_ROOT)/flow/scripts/place_figures.tcl
	ODB_FILE=$(if $(findstring ampdu_top,$*),$(TOP_RESULTS),$(LINK_RESULTS))/3_place.odb \
	  $(LAYPNR) -exit $(PNR_ROOT)/flow/scripts/place_figures.tcl > $@.tmp
	grep -h "wns\|tns" $(if $(findstring ampdu_top,$*),$(TOP_WORK)/reports/asap7/ampdu_top,$(LINK_WORK)/reports/asap7/ampdu_link)/base/3_detailed_place.rpt >> $@.tmp
	mv $@.tmp $@
	cat $@

# DEF OF EACH STAGE
# The next tools read DEF, since OpenROAD cannot read laypnr's database.
$(LINK_WORK)/%.def: $(LINK_RESULTS)/%.odb
	echo "read_db $<; write_def $@" > $@.tcl
	$(LAYPNR) -exit $@.tcl
	rm $@.tcl

$(TOP_WORK)/%.def: $(TOP_RESULTS)/%.odb
	echo "read_db $<; write_def $@" > $@.tcl
	$(LAYPNR) -exit $@.tcl
	rm $@.tcl

# PICTURES
pnr-pictures: $(PNR_RUNS)/ampdu_link_place.png $(PNR_RUNS)/ampdu_top_place.png

$(PNR_RUNS)/ampdu_link_place.png: $(LINK_WORK)/3_place.def $(PNR_ROOT)/flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@.full.png LEF_FILES="$(PICTURE_LINK_LEFS)" \
	  $(OPENROAD_GUI) -no_init -exit $(PNR_ROOT)/flow/scripts/picture.tcl
	convert $@.full.png -resize '1000x>' -colors 64 $@
	rm $@.full.png

$(PNR_RUNS)/ampdu_top_place.png: $(TOP_WORK)/3_place.def $(PNR_ROOT)/flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@.full.png LEF_FILES="$(PICTURE_TOP_LEFS)" \
	  $(OPENROAD_GUI) -no_init -exit $(PNR_ROOT)/flow/scripts/picture.tcl
	convert $@.full.png -resize '1000x>' -colors 64 $@
	rm $@.full.png

route-pictures: $(PNR_RUNS)/ampdu_link_route.png $(PNR_RUNS)/ampdu_top_route.png

$(PNR_RUNS)/ampdu_link_route.png: $(LINK_RESULTS)/6_final.gds $(PNR_ROOT)/flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(LINK_RESULTS)/6_final.def IMAGE_FILE=$@.full.png LEF_FILES="$(PICTURE_LINK_LEFS)" \
	  $(OPENROAD_GUI) -no_init -exit $(PNR_ROOT)/flow/scripts/picture.tcl
	convert $@.full.png -resize '1000x>' -colors 64 $@
	rm $@.full.png

$(PNR_RUNS)/ampdu_top_route.png: $(TOP_RESULTS)/6_final.gds $(PNR_ROOT)/flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TOP_RESULTS)/6_final.def IMAGE_FILE=$@.full.png LEF_FILES="$(PICTURE_TOP_LEFS)" \
	  $(OPENROAD_GUI) -no_init -exit $(PNR_ROOT)/flow/scripts/picture.tcl
	convert $@.full.png -resize '1000x>' -colors 64 $@
	rm $@.full.png

# Global route of the top with every gcell edge over its capacity marked,
# from the last congestion report of the route stage; without one the
# route had no overflow. CONGESTION_DEF and CONGESTION_REPORT can name an
# earlier run's files.
CONGESTION_DEF    ?= $(TOP_WORK)/5_1_grt.def
CONGESTION_REPORT ?= $(wildcard $(TOP_WORK)/reports/asap7/ampdu_top/base/congestion_post_recover_power.rpt)
CONGESTION_IMAGE  ?= $(PNR_RUNS)/ampdu_top_congestion.png

.PHONY: congestion-picture
congestion-picture: $(CONGESTION_DEF)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(CONGESTION_DEF) IMAGE_FILE=$(CONGESTION_IMAGE).full.png LEF_FILES="$(PICTURE_TOP_LEFS)" \
	  MARKER_FILE="$(CONGESTION_REPORT)" $(OPENROAD_GUI) -no_init -exit $(PNR_ROOT)/flow/scripts/picture.tcl
	convert $(CONGESTION_IMAGE).full.png -resize '1000x>' -colors 64 $(CONGESTION_IMAGE)
	rm $(CONGESTION_IMAGE).full.png

ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_CELL_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
PICTURE_LINK_LEFS = $(PICTURE_CELL_LEFS) $(ASAP7_LEF)/fakeram_256x64.lef $(ASAP7_LEF)/fakeram7_128x64.lef
PICTURE_TOP_LEFS = $(PICTURE_LINK_LEFS) $(ASAP7_LEF)/fakeram_256x128.lef $(LINK_RESULTS)/ampdu_link.lef

# FLAT TIMING
# The top and four copies of the routed partition as one netlist, each
# mode and corner in a laypnr session of its own with one corner's
# libraries, as sign-off times them.
FLAT_DIR      ?= $(PNR_ROOT)/build/flat_timing
FLAT_TOP_RESULTS  ?= $(TOP_RESULTS)
FLAT_LINK_RESULTS ?= $(LINK_RESULTS)
FLAT_MODES    ?= func shift
FLAT_CORNERS  ?= slow typical fast
FLAT_THREADS  ?= 4
FLAT_SDC_func  = $(PNR_ROOT)/constraints/ampdu_top.sdc
FLAT_SDC_shift = $(PNR_ROOT)/constraints/ampdu_top_shift.sdc

# The flow's own lists for a corner, asked of its make
flat_flow_list = $(shell $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_ROOT)/flow/ampdu_top/config.mk WORK_HOME=$(FLAT_DIR)/flow print-$(1) | sed -n 's/^$(1): //p')
flat_cells_slow    = $(call flat_flow_list,WC_NLDM_LIB_FILES)
flat_cells_typical = $(call flat_flow_list,TC_NLDM_LIB_FILES)
flat_cells_fast    = $(call flat_flow_list,BC_NLDM_LIB_FILES)
flat_srams         = $(call flat_flow_list,SRAM_LIBS)

# flat_run(mode, corner, sdc, folder, partition spef): one session, its log and its time
flat_run = rm -rf $(4) && mkdir -p $(4) && \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_OUT=$(4) \
  FLAT_CELL_LIBS="$(flat_cells_$(2))" FLAT_SRAM_LIBS="$(flat_srams)" \
  FLAT_TOP_NETLIST=$(FLAT_TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(FLAT_TOP_RESULTS)/6_final.spef \
  FLAT_LINK_NETLIST=$(FLAT_LINK_RESULTS)/6_final.v FLAT_LINK_SPEF=$(5) \
  /usr/bin/time -o $(4)/time.txt -f 'runtime_s %e\npeak_rss_kb %M' \
  $(LAYPNR) -threads $(FLAT_THREADS) -no_init -exit $(PNR_ROOT)/scripts/flat_timing.tcl > $(4)/log.txt 2>&1

.PHONY: flat-timing test-flat-timing

# The routed views are read as they stand, since a dependency on them would
# start the layout flow. Every run goes ahead when another fails, and the
# table shows them all.
flat-timing:
	mkdir -p $(FLAT_DIR)
	status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  echo "flat-timing: $(mode) $(corner)"; \
	  $(call flat_run,$(mode),$(corner),$(FLAT_SDC_$(mode)),$(FLAT_DIR)/$(mode)/$(corner),$(FLAT_LINK_RESULTS)/6_final.spef) \
	    || { status=1; tail -3 $(FLAT_DIR)/$(mode)/$(corner)/log.txt; };)) \
	tclsh $(PNR_ROOT)/scripts/flat_timing_table.tcl $(FLAT_DIR) "$(FLAT_MODES)" "$(FLAT_CORNERS)" \
	  > $(FLAT_DIR)/summary.txt || status=1; \
	cat $(FLAT_DIR)/summary.txt; \
	exit $$status

# BROKEN INPUTS
# Each case must stop the script, and for its own reason: a clock period
# cut below the paths, a partition SPEF that holds one net, a SPEF that is
# not there, a late clock in one copy, and a descriptor bit without its
# input delay.
FLAT_TEST_DIR := $(FLAT_DIR)/test

# flat_expect_fail(case, reason, mode, corner, sdc, partition spef, check):
# the reason must match the whole FAIL line, and the check, a command, must
# hold as well where one is given
flat_expect_fail = \
  if $(call flat_run,$(3),$(4),$(strip $(5)),$(FLAT_TEST_DIR)/$(1),$(strip $(6))); then \
    echo "test-flat-timing: $(1) passed, but must fail"; failed=$$((failed + 1)); \
  elif ! grep -q '^flat_timing: FAIL $(2)$$' $(FLAT_TEST_DIR)/$(1)/log.txt; then \
    echo "test-flat-timing: $(1) failed for another reason"; tail -5 $(FLAT_TEST_DIR)/$(1)/log.txt; \
    failed=$$((failed + 1)); \
  elif ! $(or $(7),true); then \
    echo "test-flat-timing: $(1) failed as it must, but its broken input did not show"; \
    failed=$$((failed + 1)); \
  else \
    echo "test-flat-timing: $(1) failed as it must: $$(grep 'flat_timing: FAIL' $(FLAT_TEST_DIR)/$(1)/log.txt)"; \
    passed=$$((passed + 1)); \
  fi

# The wire from the top's clock tree into u_link0's takes 100 ps, so that
# the copy's flops are clocked some 90 ps late. The case runs at the slow
# corner, which has the most hold slack on paths into the partition.
flat_late_clock = set_assigned_delay -net \
  -from [get_pins -of_objects [get_nets -of_objects [get_pins u_link0/clk]] -filter "direction == output"] \
  -to [get_pins -of_objects [get_nets u_link0/clk] -filter "direction == input"] 100

# A clock that late can break setup out of the copy too, so the reason may
# list other misses ahead of the skew. The skew may fail on a layout of its
# own, so the case also requires
# u_link0's boundary flops to be clocked at least 50 ps after u_link1's.
flat_late_clock_seen = awk '/^latency_u_link0_inside_min_ps/ { late = $$2 } \
  /^latency_u_link1_inside_max_ps/ { early = $$2 } END { exit !(late - early >= 50) }' \
  $(FLAT_TEST_DIR)/late_clock/summary.txt

test-flat-timing:
	mkdir -p $(FLAT_TEST_DIR)
	sed 's/^create_clock -name clk -period 1250 /create_clock -name clk -period 700 /' $(FLAT_SDC_func) \
	  > $(FLAT_TEST_DIR)/short_period.sdc
	grep -q -- '-period 700 ' $(FLAT_TEST_DIR)/short_period.sdc
	awk '/^\*D_NET/ { nets++ } nets < 2' $(FLAT_LINK_RESULTS)/6_final.spef > $(FLAT_TEST_DIR)/one_net.spef
	rm -f $(FLAT_TEST_DIR)/absent.spef
	{ cat $(FLAT_SDC_func); echo '$(flat_late_clock)'; } > $(FLAT_TEST_DIR)/late_clock.sdc
	{ cat $(FLAT_SDC_func); echo 'unset_input_delay -clock clk [get_ports {qm_desc_data[0]}]'; } \
	  > $(FLAT_TEST_DIR)/open_input.sdc
	passed=0; failed=0; \
	$(call flat_expect_fail,short_period,.*negative setup slack.*,func,fast,$(FLAT_TEST_DIR)/short_period.sdc,\
	  $(FLAT_LINK_RESULTS)/6_final.spef); \
	$(call flat_expect_fail,one_net,.*loaded drivers without parasitics.*,func,fast,$(FLAT_SDC_func),\
	  $(FLAT_TEST_DIR)/one_net.spef); \
	$(call flat_expect_fail,missing_spef,missing input .*,func,fast,$(FLAT_SDC_func),$(FLAT_TEST_DIR)/absent.spef); \
	$(call flat_expect_fail,late_clock,.*boundary skew -\?[0-9.]* ps beyond the 30 ps bound,func,slow,\
	  $(FLAT_TEST_DIR)/late_clock.sdc,$(FLAT_LINK_RESULTS)/6_final.spef,$(flat_late_clock_seen)); \
	$(call flat_expect_fail,open_input,.*1 unconstrained endpoints not allowed .*skid_fields\[0\].*,func,fast,\
	  $(FLAT_TEST_DIR)/open_input.sdc,$(FLAT_LINK_RESULTS)/6_final.spef); \
	echo "test-flat-timing: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
