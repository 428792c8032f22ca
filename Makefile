# ============================================================================
# Makefile - Jacinth-MLS synthesis, layout and checks
# ============================================================================

include flow/common.mk
include $(sort $(wildcard tools/*.mk))

.PHONY: synth-slice synth-top place-slice place-top abstract-slice \
        ci ci-flow check-layout model clean-layout

# ================================================================ synthesis
synth-slice: build/mls_slice/synth.v
synth-top:   build/jacinth_mls/synth.v

# The flow constraints source their neighbours, so the whole folder counts.
build/mls_slice/synth.v: $(RTL_mls_slice) $(wildcard $(dir $(SDC_mls_slice))*.sdc) $(DESIGN_JSON_mls_slice) tools/synth.tcl
	$(call synthesize,mls_slice)

build/jacinth_mls/synth.v: $(RTL_jacinth_mls) $(wildcard $(dir $(SDC_jacinth_mls))*.sdc) $(DESIGN_JSON_jacinth_mls) tools/synth.tcl
	$(call synthesize,jacinth_mls)

# ================================================================= outlines
# Both outlines follow from both netlists, since four slices and the top's
# column share one die.
build/mls_slice/outline.mk build/jacinth_mls/outline.mk: build/mls_slice/synth.v build/jacinth_mls/synth.v flow/common/outline.py
	$(PYTHON) flow/common/outline.py --slice-netlist build/mls_slice/synth.v \
	  --top-netlist build/jacinth_mls/synth.v --lef $(CELL_LEFS) $(KIT_LEF_DIR)/fakeram_256x64.lef \
	  $(KIT_LEF_DIR)/fakeram7_256x32.lef --build build

# ============================================================ slice layout
# Each stage keeps its database. FROM=3_3 (a stage's number) restarts the
# layout at that stage and keeps the ones before it; without it the layout
# starts again from the floorplan.
FROM ?= 1_9
restart_layout = for stage in $(call RESULTS,$(1))/[0-9]_*; do \
	  [ -e "$$stage" ] || continue; \
	  number=$$(basename $$stage | cut -c1-3); \
	  if [ "$$(printf '%s\n%s\n' $(FROM) $$number | sort | head -1)" = "$(FROM)" ]; then rm -f $$stage; fi; \
	done

LAYOUT_HOOKS := $(foreach hook,pin_util scan_swap scan_stitch tapcell placed_report,flow/common/$(hook).tcl)
SLICE_FLOW   := $(wildcard flow/mls_slice/*) $(LAYOUT_HOOKS)

place-slice: build/mls_slice/placed.def

build/mls_slice/placed.def: build/mls_slice/synth.v build/mls_slice/outline.mk $(SLICE_FLOW)
	$(call restart_layout,mls_slice)
	$(call layout,mls_slice,3_place.odb)

# The abstract of the placed slice stands in the top until the slice is
# routed. Each corner's view is written in a session of its own.
SLICE_VIEWS := $(foreach corner,ss tt ff,build/mls_slice/mls_slice_$(corner).lib)

abstract-slice: build/mls_slice/mls_slice.lef $(SLICE_VIEWS)

export VIEW_SDC := $(abspath constraints/mls_slice/views.sdc)
export PLATFORM_DIR

build/mls_slice/mls_slice.lef $(SLICE_VIEWS) &: build/mls_slice/placed.def flow/common/abstract.tcl
	VIEW_CORNER=FF $(call layout_script,mls_slice,build/mls_slice/placed.odb,flow/common/abstract.tcl,build/mls_slice/abstract_ff.log,FF)
	VIEW_CORNER=TT $(call layout_script,mls_slice,build/mls_slice/placed.odb,flow/common/abstract.tcl,build/mls_slice/abstract_tt.log,TT)
	VIEW_CORNER=SS $(call layout_script,mls_slice,build/mls_slice/placed.odb,flow/common/abstract.tcl,build/mls_slice/abstract_ss.log,SS)

# ============================================================== top layout
TOP_FLOW := $(wildcard flow/jacinth_mls/*) $(LAYOUT_HOOKS)

place-top: build/jacinth_mls/placed.def

build/jacinth_mls/placed.def: build/jacinth_mls/synth.v build/jacinth_mls/outline.mk \
                              build/mls_slice/mls_slice.lef $(SLICE_VIEWS) $(TOP_FLOW)
	$(call restart_layout,jacinth_mls)
	$(call layout,jacinth_mls,3_place.odb)

# ======================================================================= CI
# The slice from a clean build: placement, the checks of the placed
# database after global placement, the equivalence of that netlist with the
# RTL, and the floorplan and scan rules on the detailed placement.
LAYOUT_LEFS_mls_slice   := $(CELL_LEFS) $(foreach m,$(MACROS_mls_slice),$(KIT_LEF_DIR)/$(m).lef)
LAYOUT_LEFS_jacinth_mls := $(CELL_LEFS) $(foreach m,$(MACROS_jacinth_mls),$(KIT_LEF_DIR)/$(m).lef) build/mls_slice/mls_slice.lef

ci-flow:
	rm -rf build/mls_slice/orfs build/mls_slice/synth.v build/mls_slice/placed.*
	$(MAKE) build/mls_slice/synth.v build/jacinth_mls/synth.v build/mls_slice/outline.mk
	$(call layout,mls_slice,3_place.odb)
	$(call layout_script,mls_slice,$(call RESULTS,mls_slice)/3_3_place_gp.odb,flow/common/ci_checks.tcl,build/mls_slice/ci_checks.log)
	$(call ci_verdict,build/mls_slice/ci_checks.log)
	$(call equivalence,mls_slice,build/mls_slice/ci_netlist.v,clk,900)
	$(PYTHON) scripts/check_layout.py --level mls_slice --def build/mls_slice/placed.def \
	  --config flow/mls_slice/config.mk --outline build/mls_slice/outline.tcl --lef $(LAYOUT_LEFS_mls_slice)

# Every landing: the bench and the locked files, the slice's flow, and the
# early sign-off of each level's constraints and taps. The slice's bench is
# the top's, so it runs once.
ci: ci-flow abstract-slice
	signoff run signoff/jacinth_mls.toml --only lock,design,bench
	signoff run signoff/mls_slice.toml --early build/mls_slice/placed.def
	signoff run signoff/jacinth_mls.toml --early build/jacinth_mls/synth.v

check-layout: build/mls_slice/placed.def
	$(PYTHON) scripts/check_layout.py --level mls_slice --def build/mls_slice/placed.def \
	  --config flow/mls_slice/config.mk --outline build/mls_slice/outline.tcl --lef $(LAYOUT_LEFS_mls_slice)
	if [ -f build/jacinth_mls/placed.def ]; then \
	  $(PYTHON) scripts/check_layout.py --level jacinth_mls --def build/jacinth_mls/placed.def \
	    --config flow/jacinth_mls/config.mk --outline build/jacinth_mls/outline.tcl \
	    --block-def build/mls_slice/placed.def --block-chains 6 --lef $(LAYOUT_LEFS_jacinth_mls); fi

# ==================================================================== other
model:
	$(MAKE) -C murphi

clean-layout:
	rm -rf build/mls_slice/orfs build/jacinth_mls/orfs
