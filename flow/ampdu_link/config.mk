export PROJECT_DIR     ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
export DESIGN_NAME      = ampdu_link
export DESIGN_NICKNAME  = ampdu_link
export PLATFORM         = asap7

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/ampdu_link/synth.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/ampdu_link.sdc

# LIBRARIES
# The flops and clock buffers take the first threshold voltage named. The
# SRAM views are typical only and serve both corners.
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export SRAM_LEFS       = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export SRAM_LIBS       = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)

# Clock wires are estimated on M5, and M8 and M9 get a resistance.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/scripts/wire_rc.tcl

# FLOORPLAN
# The outline frozen with the RTL, derived in the plan. outline.tcl checks
# that it holds the SRAM column, and the flops become scan flops once it is
# drawn.
export DIE_AREA            = 0 0 120.528 156.600
export CORE_AREA           = 1.08 1.08 119.448 155.520
export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/scripts/outline.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/link_macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/link_pins.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/scripts/link_pdn.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = $(PROJECT_DIR)/flow/scripts/link_hold_room.tcl
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_DIR)/flow/scripts/drop_blockages.tcl
export PLACE_DENSITY       = 0.62
export GPL_TIMING_DRIVEN   = 1

# CLOCK TREE
# The tree builder spends skew on timing unless a limit bounds it. Clock
# buffers are LVT. The SRAM clock pins wait off the net while the tree is
# built, and the port budgets and repair come after it (post_cts.tcl).
export CTS_ARGS            = -max_skew 30 -max_slew 60 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
export PRE_CTS_TCL         = $(PROJECT_DIR)/flow/scripts/cts_detach_srams.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
export LEVEL_SDC           = $(SDC_FILE)
export FLOW_CONSTRAINTS    = $(PROJECT_DIR)/flow/scripts/link_flow_constraints.tcl

# REPAIR
# Hold inside the partition reads 4 to 6 ps worse in flat timing than alone,
# and extraction took another 7 ps off what the global route estimated, so
# hold is repaired with 16 ps in hand.
export HOLD_SLACK_MARGIN   = 16
export SETUP_SLACK_MARGIN  = 0

# ROUTING
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# FINISH
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/final_corners.tcl
