# ============================================================================
# common.mk - kit, sources and settings shared by both levels
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR  := $(PLATFORM_DIR)/lef
FLOW_THREADS ?= 4
PYTHON       ?= python3

# ------------------------------------------------------------------ levels
# Sources and flow constraints come from each level's design description.
SLICE := mls_slice
TOP   := jacinth_mls
DESIGN_JSON_mls_slice   := designs/mls_slice.json
DESIGN_JSON_jacinth_mls := design.json

design_field = $(shell $(PYTHON) -c 'import functools,json; \
  v = functools.reduce(lambda d, k: d[k], "$(2)".split("."), json.load(open("$(1)"))); \
  print(" ".join(v) if isinstance(v, list) else v)')

RTL_mls_slice   := $(call design_field,$(DESIGN_JSON_mls_slice),files)
RTL_jacinth_mls := $(call design_field,$(DESIGN_JSON_jacinth_mls),files)
SDC_mls_slice   := $(firstword $(call design_field,$(DESIGN_JSON_mls_slice),flow.sdc))
SDC_jacinth_mls := $(firstword $(call design_field,$(DESIGN_JSON_jacinth_mls),flow.sdc))

# The top is built with the hardened slice as a box.
BLACKBOX_mls_slice   :=
BLACKBOX_jacinth_mls := mls_slice

# --------------------------------------------------------------- libraries
# LVT comes first, so that it sets the units and gives the flops and the
# clock buffers. SLVT is allowed on late paths.
VT_FLAVOURS := LVT SLVT

# $(call corner_libs,FLAVOURS,CORNER) with CORNER one of SS, TT, FF
corner_libs = $(foreach vt,$(1),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz)
slow_libs = $(call corner_libs,$(1),SS)

MACROS_mls_slice   := fakeram_256x64 fakeram7_256x32
MACROS_jacinth_mls := fakeram_256x64

LIBS_mls_slice   := $(call slow_libs,$(VT_FLAVOURS)) $(foreach m,$(MACROS_mls_slice),$(KIT_LIB_DIR)/$(m).lib)
LIBS_jacinth_mls := $(call slow_libs,$(VT_FLAVOURS)) $(foreach m,$(MACROS_jacinth_mls),$(KIT_LIB_DIR)/$(m).lib)

TECH_LEF  := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

FLOW_LIBS_mls_slice   := $(LIBS_mls_slice)
FLOW_LEFS_mls_slice   := $(TECH_LEF) $(CELL_LEFS) $(foreach m,$(MACROS_mls_slice),$(KIT_LEF_DIR)/$(m).lef)

# ---------------------------------------------------------------- dont use
# Every scanned flop must have a twin of the same polarity (DFFHQN to SDFH),
# so the Q-output flops are barred. DFFASRHQN stays for the TAP, whose flops
# are reset by trst_n and not scanned. Scan flops come in by the swap after
# the floorplan, clock gates only where the RTL instantiates them, and the
# thin x1p/xp cells are barred for routing. Flops and latches stay LVT.
DONT_USE_CELLS_FLOW := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* \
                       DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# Layout frees the HB delay cells (HB1xp67 to HB4xp67) for hold repair,
# since nearly every scan link (QN to SI) misses hold at FF by a few ps and
# one delay cell mends a link that takes two or three BUFx2. Every other
# thin cell stays barred.
THIN_CELLS_BUT_DELAYS := A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
                         O*xp*_ASAP7* X*xp*_ASAP7* HAxp*_ASAP7*
DONT_USE_CELLS_LAYOUT := $(filter-out *xp*_ASAP7*,$(DONT_USE_CELLS_FLOW)) $(THIN_CELLS_BUT_DELAYS)

# ------------------------------------------------------------ build folders
RESULTS = build/$(1)/orfs/results/asap7/$(1)/base
