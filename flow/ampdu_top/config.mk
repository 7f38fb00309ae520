export PROJECT_DIR     ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
export DESIGN_NAME      = ampdu_top
export DESIGN_NICKNAME  = ampdu_top
export PLATFORM         = asap7

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/ampdu_top/synth.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/ampdu_top.sdc

# PARTITION VIEWS
# The placed partition's LEF and its slow timing view, each written in a
# session of its own.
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
export CORNERS         = slow
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LINK_VIEWS)/ampdu_link_slow.lib

# FLOORPLAN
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
# Link ports run straight to partition pins and the others to port
# registers, so no port gets a buffer.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export DONT_BUFFER_PORTS   = 1
export PLACE_DENSITY       = 0.62
export GPL_TIMING_DRIVEN   = 1

# ROUTING
# M8 and M9 carry power only.
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
