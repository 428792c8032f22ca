# ============================================================================
# config.mk - layout settings of the jacinth_mls top
# ============================================================================

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_ROOT

export DESIGN_NAME     = jacinth_mls
export DESIGN_NICKNAME = jacinth_mls
export PLATFORM        = asap7

# ================================================================ libraries
# The slice enters as its abstract and its slow timing view.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(SLICE_DIR)/mls_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(SLICE_DIR)/mls_slice_ss.lib

# ================================================================ floorplan
include $(BUILD_DIR)/outline.mk

export FOOTPRINT_TCL      = $(FLOW_ROOT)/jacinth_mls/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/common/scan_swap.tcl
export TAPCELL_TCL        = $(FLOW_ROOT)/common/tapcell.tcl
export PDN_TCL            = $(FLOW_ROOT)/jacinth_mls/pdn.tcl

export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0

# =================================================================== layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ================================================================ placement
export PLACE_DENSITY         = 0.50
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/common/placed_report.tcl
export TNS_END_PERCENT       = 100

# ============================================================= scan targets
# Synchronizer stages and the TAP stay plain.
export SCAN_CHAINS  = 8
export SCAN_STRIPS  = horizontal
export SCAN_EXCLUDE = sync_stage u_tap\\.
