# ============================================================================
# Makefile - Jacinth-MLS synthesis, layout and checks
# ============================================================================

include flow/common.mk
include $(sort $(wildcard tools/*.mk))

.PHONY: synth-slice synth-top place-slice place-top route-slice route-top views-slice abstract-slice \
        views all signoff check-layout-final handoff-mls_slice handoff-jacinth_mls pictures eco-top \
        ci ci-flow ci-function-top ci-function-slice ci-early-slice ci-early-top \
        check-layout model clean-layout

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
# starts again from the floorplan. ROUTE_FROM does the same for the stages
# from the clock tree on, which start again at the tree by default.
FROM       ?= 1_9
ROUTE_FROM ?= 4_1
# $(call restart_layout,LEVEL,FIRST_STAGE)
restart_layout = for stage in $(call RESULTS,$(1))/[0-9]_*; do \
	  [ -e "$$stage" ] || continue; \
	  number=$$(basename $$stage | cut -c1-3); \
	  if [ "$$(printf '%s\n%s\n' $(2) $$number | sort | head -1)" = "$(2)" ]; then rm -f $$stage; fi; \
	done

LAYOUT_HOOKS := $(foreach hook,pin_util scan_swap scan_stitch tapcell placed_report clock_pre clock_post straps,flow/common/$(hook).tcl)

# The GDS keeps each pin shape on the drawing layer of its metal too, since
# the flow writes pins on the pin purpose alone and a wire of the next level
# that ends on a pin would meet no metal.
# $(call final_copies,LEVEL)
final_copies = \
	cp $(call RESULTS,$(1))/6_final.def build/$(1)/final.def && \
	cp $(call RESULTS,$(1))/6_final.v build/$(1)/final.v && \
	cp $(call RESULTS,$(1))/6_final.spef build/$(1)/final.spef && \
	QT_QPA_PLATFORM=offscreen klayout -zz -rd input=$(call RESULTS,$(1))/6_final.gds \
	  -rd output=build/$(1)/final.gds -r flow/common/gds_pins.py
SLICE_FLOW   := $(wildcard flow/mls_slice/*) $(LAYOUT_HOOKS)

place-slice: build/mls_slice/placed.def

build/mls_slice/placed.def: build/mls_slice/synth.v build/mls_slice/outline.mk $(SLICE_FLOW)
	$(call restart_layout,mls_slice,$(FROM))
	$(call layout,mls_slice,3_place.odb)

# Clock tree, routing, fill and GDS, then the sign-off copies of the
# database, GDS, netlist and parasitics.
route-slice: build/mls_slice/final.def

build/mls_slice/final.def build/mls_slice/final.gds &: build/mls_slice/placed.def $(SLICE_FLOW)
	$(call restart_layout,mls_slice,$(ROUTE_FROM))
	$(call layout,mls_slice,6_final.gds)
	$(call final_copies,mls_slice)

# The slice's views for the top come from the routed slice and its
# extracted parasitics: its LEF, a timing view for each corner, each written
# in a session of its own, with the GDS and netlist beside them.
SLICE_VIEWS := $(foreach corner,ss tt ff,build/mls_slice/mls_slice_$(corner).lib)

views-slice: build/mls_slice/mls_slice.lef $(SLICE_VIEWS)
abstract-slice: views-slice

export VIEW_SDC := $(abspath constraints/mls_slice/views.sdc)
export PLATFORM_DIR

SLICE_FINAL_ODB := $(call RESULTS,mls_slice)/6_final.odb
slice_view = VIEW_CORNER=$(1) LEVEL_SPEF=$(abspath build/mls_slice/final.spef) \
	$(call layout_script,mls_slice,$(SLICE_FINAL_ODB),flow/common/abstract.tcl,build/mls_slice/abstract_$(1).log,$(1))

build/mls_slice/mls_slice.lef $(SLICE_VIEWS) &: build/mls_slice/final.def flow/common/abstract.tcl constraints/mls_slice/views.sdc
	$(call slice_view,SS)
	$(call slice_view,TT)
	$(call slice_view,FF)

# ============================================================== top layout
TOP_FLOW := $(wildcard flow/jacinth_mls/*) $(LAYOUT_HOOKS)

place-top: build/jacinth_mls/placed.def

build/jacinth_mls/placed.def: build/jacinth_mls/synth.v build/jacinth_mls/outline.mk \
                              build/mls_slice/mls_slice.lef $(SLICE_VIEWS) $(TOP_FLOW)
	$(call restart_layout,jacinth_mls,$(FROM))
	$(call layout,jacinth_mls,3_place.odb)

route-top: build/jacinth_mls/final.def

build/jacinth_mls/final.def build/jacinth_mls/final.gds &: build/jacinth_mls/placed.def build/mls_slice/final.gds $(TOP_FLOW)
	$(call restart_layout,jacinth_mls,$(ROUTE_FROM))
	$(call layout,jacinth_mls,6_final.gds)
	$(call final_copies,jacinth_mls)

# ====================================================================== ECO
# Hold repair of each test mode on the routed top (flow/common/eco_hold.tcl),
# one session a mode, then the final report and GDS again.
ECO_MODES ?= capture shift

eco-top: build/jacinth_mls/final.def
	$(foreach mode,$(ECO_MODES),$(call layout_run,jacinth_mls,flow/common/eco_hold.tcl,eco_$(mode),\
	  ECO_MODE_SDC=$(abspath constraints/jacinth_mls/$(mode).sdc)) &&) true
	$(call layout_steps,jacinth_mls,do-6_report do-gds)
	$(call final_copies,jacinth_mls)

# ================================================================= hand-off
# Each level's GDS, netlist, parasitics, DEF and the constraints of every
# mode, and the slice's LEF and timing views, gathered under build/handoff/.
HANDOFF := build/handoff

views: handoff-mls_slice handoff-jacinth_mls
all: views

handoff-mls_slice: build/mls_slice/final.def build/mls_slice/mls_slice.lef $(SLICE_VIEWS)
	mkdir -p $(HANDOFF)/mls_slice
	cp build/mls_slice/mls_slice.lef $(SLICE_VIEWS) $(HANDOFF)/mls_slice/
	$(call handoff_level,mls_slice)

handoff-jacinth_mls: build/jacinth_mls/final.def
	mkdir -p $(HANDOFF)/jacinth_mls
	$(call handoff_level,jacinth_mls)

# $(call handoff_level,LEVEL)
handoff_level = \
	cp build/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds && \
	cp build/$(1)/final.v $(HANDOFF)/$(1)/$(1).v && \
	cp build/$(1)/final.spef $(HANDOFF)/$(1)/$(1).spef && \
	cp build/$(1)/final.def $(HANDOFF)/$(1)/$(1).def && \
	mkdir -p $(HANDOFF)/$(1)/constraints && \
	cp constraints/$(1)/*.sdc $(HANDOFF)/$(1)/constraints/

# Layout pictures of both routed levels for the run records.
PICTURE_LEFS_mls_slice    = $(FLOW_LEFS_mls_slice)
PICTURE_LEFS_jacinth_mls  = $(TECH_LEF) $(LAYOUT_LEFS_jacinth_mls)

pictures: runs/mls_slice.png runs/jacinth_mls.png

runs/%.png: build/%/final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PICTURE_LEFS_$*)' PICTURE_DEF=$< \
	  PICTURE_RESOLUTION=$(if $(filter jacinth_mls,$*),0.5,0.25) PICTURE_PNG=$@ \
	  openroad -no_init -exit flow/common/picture.tcl > build/$*/picture.log 2>&1

# ================================================================== sign-off
# Every level from a clean layout to GDS, then the sign-off command on each,
# one after the other, since a whole run takes most of the machine's memory
# budget.
signoff:
	rm -rf build/mls_slice/orfs build/jacinth_mls/orfs build/mls_slice/synth.v build/jacinth_mls/synth.v
	$(MAKE) all
	$(MAKE) check-layout-final
	signoff run signoff/mls_slice.toml -j $(FLOW_THREADS)
	signoff run signoff/jacinth_mls.toml -j $(FLOW_THREADS)
	$(MAKE) checks CHECK_STAGE=final

check-layout-final: build/jacinth_mls/final.def
	$(PYTHON) scripts/check_layout.py --level mls_slice --def build/mls_slice/final.def \
	  --config flow/mls_slice/config.mk --outline build/mls_slice/outline.tcl --lef $(LAYOUT_LEFS_mls_slice)
	$(PYTHON) scripts/check_layout.py --level jacinth_mls --def build/jacinth_mls/final.def \
	  --config flow/jacinth_mls/config.mk --outline build/jacinth_mls/outline.tcl \
	  --block-def build/mls_slice/final.def --block-chains 6 --lef $(LAYOUT_LEFS_jacinth_mls)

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

# Every landing: the slice's flow through placement with its checks and its
# equivalence, the slice's views, the function checks of both levels (bench,
# coverage and mutants), the early sign-off of each level's constraints and
# taps, and the reference model's replay of two bench runs. Every step runs,
# and the last line counts them.
CI_JOBS  ?= 8
CI_OUT   := build/signoff-ci
CI_STEPS := ci-flow abstract-slice ci-function-top ci-function-slice \
            ci-early-slice ci-early-top model-check

ci:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "missed:$$missed"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-function-top:
	signoff run signoff/jacinth_mls.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/jacinth_mls

ci-function-slice:
	signoff run signoff/mls_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/mls_slice

ci-early-slice: build/mls_slice/placed.def
	signoff run signoff/mls_slice.toml --early build/mls_slice/placed.def --out $(CI_OUT)/mls_slice.early

ci-early-top: build/jacinth_mls/synth.v abstract-slice
	signoff run signoff/jacinth_mls.toml --early build/jacinth_mls/synth.v --out $(CI_OUT)/jacinth_mls.early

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
