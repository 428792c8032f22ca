# ============================================================================
# config.mk - layout settings of the jacinth_mls top
# ============================================================================

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_ROOT

export DESIGN_NAME     = jacinth_mls
export DESIGN_NICKNAME = jacinth_mls
export PLATFORM        = asap7

# ================================================================ libraries
# The slice enters as the abstract and timing views of the routed slice.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(SLICE_DIR)/mls_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(SLICE_DIR)/mls_slice_ss.lib

# Repair sees the slow and the fast corner at once, each with the slice's
# view of that corner.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(SLICE_DIR)/mls_slice_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(SLICE_DIR)/mls_slice_ff.lib
export ADDITIONAL_GDS = $(SLICE_DIR)/final.gds

# ================================================================ floorplan
include $(BUILD_DIR)/outline.mk

export FOOTPRINT_TCL      = $(FLOW_ROOT)/jacinth_mls/floorplan.tcl
export PIN_PLAN           = $(FLOW_ROOT)/jacinth_mls/pins-2.0.txt
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/common/scan_swap.tcl
export TAPCELL_TCL        = $(FLOW_ROOT)/common/tapcell.tcl
export PDN_TCL            = $(FLOW_ROOT)/jacinth_mls/pdn.tcl

# Rows stop 0.05 um short of every macro edge. The reorder macros' east
# edges lie off the site grid, as in the slice, and the macros stand on the
# M4 track grid, 48 nm off a row edge, so a rail on the row edge beside them
# would come closer to their obstruction than the M1 and M2 spacing allows.
export MACRO_ROWS_HALO_X = 0.05
export MACRO_ROWS_HALO_Y = 0.05

# =================================================================== layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ================================================================ placement
# The column holds the top's logic at about 60% of its rows, so the
# placer's density stands above that, or it spreads cells along the
# channels.
export PLACE_DENSITY         = 0.64
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/common/place_post.tcl

# Spares for metal-only changes: groups of nine gates and a flop with their
# own tie cell, about 1% of the level's 60,000 placed cells.
export SPARE_CLOCK  = clk_core
export SPARE_GROUPS = 56
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/common/placed_report.tcl
export TNS_END_PERCENT       = 100

# ============================================================= scan targets
# Synchronizer stages and the TAP stay plain.
export SCAN_CHAINS  = 8
export SCAN_STRIPS  = horizontal
export SCAN_EXCLUDE = sync_stage u_tap\\.

# =============================================================== clock tree
# As in the slice: a BUFx24 root with BUFx12f/BUFx8 branches sized for M5,
# and the reorder SRAMs hung on the register leaves. Each slice's clock pin
# has a buffer of its own, whose input takes the tree net that sets the
# slice's registers closest to the top's own at both corners, with the
# slice's insertion measured at each (flow/common/clock_post.tcl).
export PRE_CTS_TCL            = $(FLOW_ROOT)/common/clock_pre.tcl
export POST_CTS_TCL           = $(FLOW_ROOT)/common/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MACRO_CLOCK_BUFFER     = BUFx8_ASAP7_75t_L
export MACRO_GATE_SLEW_PS     = 60
export SLICE_CLOCK_BUFFER     = BUFx12f_ASAP7_75t_L
export SLICE_CLOCK_TRIALS     = 4
export SLICE_CHAIN_BUFFER     = BUFx12f_ASAP7_75t_L
export SLICE_CHAIN_MAX        = 4
export SLICE_ROOT_MARGIN_PS   = 5
# The chain ECO on the routed top sets up to SLICE_CHAIN_ECO_MAX buffers of
# SLICE_DELAY_BUFFER ahead of a slice's pin buffer, each only where it
# brings the slice at least SLICE_CHAIN_ECO_GAIN_PS closer to the top's
# registers.
export SLICE_DELAY_BUFFER      = BUFx12f_ASAP7_75t_L
export SLICE_CHAIN_ECO_MAX     = 6
export SLICE_CHAIN_ECO_GAIN_PS = 1.0
# Sizes that the clock ECO on the routed top may give a chain buffer or the
# buffer at a slice's pin, in up to SLICE_ECO_ROUNDS resizes a slice.
export SLICE_ECO_ROUNDS       = 4
export SLICE_ECO_BUFFERS      = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
                                BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
                                BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export SLICE_INSERTION_SCENES = slow fast
# Clock cells that the hold ECO keeps in place while it legalizes.
export ECO_HOLD_FIXED         = slice_clock_* slice_chain_* slice_delay_* clkbuf_* clock_root_delay* clock_port_*
export SLICE_INSERTION_FILES  = $(BUILD_DIR)/slice_insertion_SS.txt $(BUILD_DIR)/slice_insertion_FF.txt
# Each clock port drives one buffer at its pin (flow/common/clock_post.tcl),
# so that the top's timing views hold for the SoC's clock driver.
export CLOCK_PORTS            = clk_core clk_fabric tck
export CLOCK_PORT_BUFFER      = BUFx12f_ASAP7_75t_L
export CTS_ARGS               = -root_buf BUFx24_ASAP7_75t_L \
                                -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
                                -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
                                -apply_ndr root_only $(CLOCK_TREE_LIMITS)

# Hold is repaired with 2 ps in hand. Most hold repair at the top is on
# the scan links (QN to SI), and at 10 ps it took 8,400 buffers after the
# tree, which crowded the channels' east ends past what global routing can
# fill.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN  = 2

# ================================================================== routing
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_ROOT)/jacinth_mls/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# =================================================================== finish
# M8 and M9 get the extraction rules' resistance for the flow's own drop
# analysis, which stops on layers without one.
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/jacinth_mls/final_rc.tcl
export SKIP_REPORT_METRICS  = 1
