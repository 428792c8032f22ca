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

# Repair sees the slow and the fast corner at once. The SRAMs have one
# typical view, which serves both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ================================================================ floorplan
# The outline comes from the netlist's cell area (flow/common/outline.py).
include $(BUILD_DIR)/outline.mk

export FOOTPRINT_TCL       = $(FLOW_ROOT)/mls_slice/floorplan.tcl
export PIN_PLAN            = $(FLOW_ROOT)/mls_slice/pins-2.0.txt $(FLOW_ROOT)/mls_slice/pins-added.txt
export POST_FLOORPLAN_TCL  = $(FLOW_ROOT)/common/scan_swap.tcl
export TAPCELL_TCL         = $(FLOW_ROOT)/common/tapcell.tcl
export PDN_TCL             = $(FLOW_ROOT)/mls_slice/pdn.tcl

# Rows stop 0.05 um short of the macros' sides, since a rail that ends
# closer than that to a macro's obstruction breaks the M1 and M2 spacing
# rules (the macro edges lie off the site grid). The gap between the two
# macros is wide enough for taps, and every other row piece beside them is
# the full width.
export MACRO_ROWS_HALO_X = 0.05
export MACRO_ROWS_HALO_Y = 0

# =================================================================== layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# ================================================================ placement
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/common/place_post.tcl

# Spares for metal-only changes: groups of nine gates and a flop with their
# own tie cell, about 1% of the level's 18,000 placed cells.
export SPARE_CLOCK  = clk
export SPARE_GROUPS = 20
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/common/placed_report.tcl
export TNS_END_PERCENT       = 100

# ============================================================= scan targets
export SCAN_CHAINS = 6
export SCAN_STRIPS = vertical

# =============================================================== clock tree
# A BUFx24 root and BUFx12f/BUFx8 branches, sized for M5 wires. The SRAM
# clock pins are held off the tree and hung on its register leaves
# (flow/common/clock_pre.tcl, clock_post.tcl). The tree's own repair is
# skipped, so that the port budgets are set from the built tree before
# timing is repaired. The skew and slew bounds of the tree builder come in
# CLOCK_TREE_LIMITS.
export PRE_CTS_TCL            = $(FLOW_ROOT)/common/clock_pre.tcl
export POST_CTS_TCL           = $(FLOW_ROOT)/common/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MACRO_CLOCK_BUFFER     = BUFx8_ASAP7_75t_L
export MACRO_GATE_SLEW_PS     = 60
export CTS_ARGS               = -root_buf BUFx24_ASAP7_75t_L \
                                -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
                                -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
                                -apply_ndr root_only $(CLOCK_TREE_LIMITS)

# Hold is repaired with 10 ps in hand at the fast corner, since a slice
# reads 4 to 6 ps worse in flat timing than alone.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN  = 10

# ================================================================== routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# =================================================================== finish
export SKIP_REPORT_METRICS = 1
