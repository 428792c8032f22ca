# ============================================================================
# config.mk - layout settings of the mls_slice partition
# ============================================================================

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_ROOT

export DESIGN_NAME     = mls_slice
export DESIGN_NICKNAME = mls_slice
export PLATFORM        = asap7

# ================================================================ libraries
# LVT first gives the flops, ties, fillers and clock buffers; SLVT is there
# for repair. Layout is timed at the slow corner.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# ================================================================ floorplan
# The outline comes from the netlist's cell area (flow/common/outline.py).
include $(BUILD_DIR)/outline.mk

export FOOTPRINT_TCL       = $(FLOW_ROOT)/mls_slice/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_ROOT)/common/scan_swap.tcl
export TAPCELL_TCL         = $(FLOW_ROOT)/common/tapcell.tcl
export PDN_TCL             = $(FLOW_ROOT)/mls_slice/pdn.tcl

# Rows stop at the macros' edges. The gap between the two macros is wide
# enough for taps, and every other row piece beside them is the full width.
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0

# =================================================================== layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# ================================================================ placement
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/common/placed_report.tcl
export TNS_END_PERCENT       = 100

# ============================================================= scan targets
export SCAN_CHAINS = 6
export SCAN_STRIPS = vertical
