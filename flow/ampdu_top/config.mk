export PROJECT_DIR     ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
export DESIGN_NAME      = ampdu_top
export DESIGN_NICKNAME  = ampdu_top
export PLATFORM         = asap7

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/ampdu_top/synth.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/ampdu_top.sdc

# PARTITION VIEWS
# The routed partition's LEF and its slow and fast timing views, each
# written in a session of its own, and its GDS for the merge.
export LINK_VIEWS      = $(PROJECT_DIR)/build/flow/ampdu_link/results/asap7/ampdu_link/base

# LIBRARIES
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export SRAM_LEFS       = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export SRAM_LIBS       = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(LINK_VIEWS)/ampdu_link.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(LINK_VIEWS)/ampdu_link_slow.lib
export ADDITIONAL_GDS  = $(LINK_VIEWS)/6_final.gds
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LINK_VIEWS)/ampdu_link_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LINK_VIEWS)/ampdu_link_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LINK_VIEWS)/ampdu_link_typical.lib

# Clock wires are estimated on M5, and M8 and M9 get a resistance.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/scripts/wire_rc.tcl

# FLOORPLAN
# The outline frozen with the RTL, derived in the plan. outline.tcl checks
# that the partition row and the north strip fit it.
export DIE_AREA             = 0 0 540.000 270.000
export CORE_AREA            = 1.08 1.08 538.920 268.920
export PRE_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/scripts/outline.tcl
export POST_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(PROJECT_DIR)/flow/scripts/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/top_pins.tcl
export PDN_TCL              = $(PROJECT_DIR)/flow/scripts/top_pdn.tcl
export POST_PDN_TCL         = $(PROJECT_DIR)/flow/scripts/top_bumps.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2

# PLACEMENT
# Every port gets a buffer, the link ports' in the rows under the
# partitions.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/port_buffers.tcl
export PLACE_DENSITY       = 0.62
export GPL_TIMING_DRIVEN   = 1

# The shared units gathered between links 1 and 2 at the foot of the north
# strip, and the global route overflowed there on 1,606 gcell edges. The
# placer swells cells where the routes it foresees fill more than 60% of
# the tracks, against its stock 100%, which spreads the heap up the strip.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.6

# CLOCK TREE
# As in the partition. Each partition's clock pin is a sink whose view
# states the insertion delay of the partition's port registers, which the
# tree builder takes into account, so the pin is driven that much earlier
# than the top's registers.
export CTS_ARGS            = -max_skew 30 -max_slew 60 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
export PRE_CTS_TCL         = $(PROJECT_DIR)/flow/scripts/cts_detach_srams.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
export LEVEL_SDC           = $(SDC_FILE)

# REPAIR
export HOLD_SLACK_MARGIN   = 10
export SETUP_SLACK_MARGIN  = 0

# ROUTING
# M8 and M9 carry power only, and M6 keeps less back for detailed routing
# than the other layers (top_fastroute.tcl). Once routed, each partition's
# clock pin is brought level with the top's registers that it exchanges
# data with (top_clock_balance.tcl).
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export FASTROUTE_TCL       = $(PROJECT_DIR)/flow/scripts/top_fastroute.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/top_clock_balance.tcl

# FINISH
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/final_corners.tcl
