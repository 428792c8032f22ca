# ============================================================================
# Makefile - Jacinth-MLS synthesis, layout and checks
# ============================================================================

include flow/common.mk
include $(sort $(wildcard tools/*.mk))

.PHONY: synth-slice synth-top place-slice place-top route-slice route-top arrivals-top views-slice abstract-slice views-top \
        views all signoff check-layout-final handoff-mls_slice handoff-jacinth_mls pictures eco-top \
        ci ci-flow ci-function-top ci-function-slice ci-early-slice ci-early-top release-function \
        check-layout model clean-layout packages

# ================================================================ synthesis
synth-slice: build/mls_slice/synth.v
synth-top:   build/jacinth_mls/synth.v

# The flow constraints source their neighbours, so the whole folder counts.
build/mls_slice/synth.v: $(RTL_mls_slice) $(wildcard $(dir $(SDC_mls_slice))*.sdc) $(DESIGN_JSON_mls_slice) tools/synth.tcl
	$(call synthesize,mls_slice)

build/jacinth_mls/synth.v: $(RTL_jacinth_mls) $(wildcard $(dir $(SDC_jacinth_mls))*.sdc) $(DESIGN_JSON_jacinth_mls) tools/synth.tcl
	$(call synthesize,jacinth_mls)

# ================================================================= outlines
# Both outlines are release 1.0's. The script writes each with the
# utilization that its netlist gives.
OUTLINE_LEFS := $(CELL_LEFS) $(KIT_LEF_DIR)/fakeram_256x64.lef $(KIT_LEF_DIR)/fakeram7_256x32.lef

build/%/outline.mk: build/%/synth.v flow/common/outline.py
	$(PYTHON) flow/common/outline.py --level $* --netlist $< --lef $(OUTLINE_LEFS) --build build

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

LAYOUT_HOOKS := $(foreach hook,pin_util scan_swap scan_stitch spares place_post tapcell placed_report clock_pre clock_post straps,flow/common/$(hook).tcl)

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

# The slice's mean register arrival from its clock pin at the slow and the
# fast corner, driven by the buffer that the top sets at that pin, for the
# top's clock tree.
SLICE_INSERTION    := $(foreach corner,SS FF,build/jacinth_mls/slice_insertion_$(corner).txt)
SLICE_CLOCK_BUFFER := $(shell sed -n 's/^export SLICE_CLOCK_BUFFER *= *//p' flow/jacinth_mls/config.mk)

build/jacinth_mls/slice_insertion_%.txt: build/mls_slice/final.def flow/jacinth_mls/slice_insertion.tcl flow/jacinth_mls/config.mk
	mkdir -p $(dir $@)
	INSERTION_CORNER=$* INSERTION_FILE=$(abspath $@) LEVEL_SPEF=$(abspath build/mls_slice/final.spef) \
	SLICE_CLOCK_BUFFER=$(SLICE_CLOCK_BUFFER) \
	$(call layout_script,mls_slice,$(SLICE_FINAL_ODB),flow/jacinth_mls/slice_insertion.tcl,build/jacinth_mls/slice_insertion_$*.log,$*)

# Mean clock arrivals of the top's own registers and of each slice's, at
# both corners, on a saved stage of the top (ARRIVALS_STAGE, such as 4_cts,
# 5_1_grt or 6_final, the last with ARRIVALS_SPEF), for the layout record.
ARRIVALS_STAGE ?= 5_1_grt
ARRIVALS_SPEF  ?=

arrivals-top: $(SLICE_INSERTION)
	$(call layout_run,jacinth_mls,flow/jacinth_mls/arrivals.tcl,arrivals_$(ARRIVALS_STAGE),\
	  ARRIVALS_STAGE=$(ARRIVALS_STAGE) ARRIVALS_SDC=$(abspath constraints/jacinth_mls/func.sdc) \
	  ARRIVALS_SPEF=$(ARRIVALS_SPEF) ARRIVALS_REPORT=$(abspath build/jacinth_mls/arrivals_$(ARRIVALS_STAGE).tsv))

# The routed top takes the chain ECO, which chooses the buffers of each
# slice's clock chain again against the routed top's registers
# (flow/jacinth_mls/eco_chain.tcl), then the clock ECO, which resizes them
# (flow/jacinth_mls/eco_clock.tcl), and the hold ECO of the modes in
# ROUTED_ECO_MODES (below); the clock and hold ECOs run twice, since the
# touched nets' new routes and the hold cells move the slices by a few ps,
# which the second round takes back. Then come its final report, GDS and
# sign-off copies.
clock_eco = $(call layout_run,jacinth_mls,flow/jacinth_mls/eco_clock.tcl,eco_clock$(1),\
	  ECO_CLOCK_SDC=$(abspath constraints/jacinth_mls/func.sdc))
chain_eco = $(call layout_run,jacinth_mls,flow/jacinth_mls/eco_chain.tcl,eco_chain,\
	  ECO_CLOCK_SDC=$(abspath constraints/jacinth_mls/func.sdc))

build/jacinth_mls/final.def build/jacinth_mls/final.gds &: build/jacinth_mls/placed.def build/mls_slice/final.gds $(TOP_FLOW) \
                                                          flow/common/eco_hold.tcl $(SLICE_INSERTION)
	$(call restart_layout,jacinth_mls,$(ROUTE_FROM))
	$(call layout,jacinth_mls,6_final.gds)
	$(call chain_eco)
	$(call clock_eco)
	$(call hold_eco,$(ROUTED_ECO_MODES))
	$(call clock_eco,_2)
	$(call hold_eco,$(ROUTED_ECO_MODES),_2)
	$(call layout_steps,jacinth_mls,do-6_report do-gds)
	$(call final_copies,jacinth_mls)

# The top's views for the SoC come from the routed top and its parasitics
# with the slice's view of the same corner inside: its LEF, and a functional
# and a scan timing view for each corner, each written in a session of its
# own. The layout tool's LEF has the supplies only where a strap meets the
# die's edge, so the M8 and M9 straps join the supply pins afterwards.
TOP_VIEWS := $(foreach corner,ss tt ff,build/jacinth_mls/jacinth_mls_$(corner).lib) \
             $(foreach corner,ss tt ff,build/jacinth_mls/jacinth_mls_scan_$(corner).lib)

views-top: build/jacinth_mls/jacinth_mls.lef $(TOP_VIEWS)

FLOW_LEFS_jacinth_mls := $(TECH_LEF) $(CELL_LEFS) $(foreach m,$(MACROS_jacinth_mls),$(KIT_LEF_DIR)/$(m).lef) \
                         build/mls_slice/mls_slice.lef

TOP_FINAL_ODB := $(call RESULTS,jacinth_mls)/6_final.odb
# $(call top_view,CORNER,corner,MODE)
top_view = VIEW_CORNER=$(1) VIEW_MODE=$(3) VIEW_OUTPUT_ARCS=1 VIEW_SDC=$(abspath constraints/jacinth_mls/views.sdc) \
	LEVEL_SPEF=$(abspath build/jacinth_mls/final.spef) VIEW_BLOCK_LIBS=$(abspath build/mls_slice/mls_slice_$(2).lib) \
	$(call layout_script,jacinth_mls,$(TOP_FINAL_ODB),flow/common/abstract.tcl,build/jacinth_mls/abstract_$(3)_$(1).log,$(1))

build/jacinth_mls/jacinth_mls.lef $(TOP_VIEWS) &: build/jacinth_mls/final.def build/mls_slice/mls_slice.lef $(SLICE_VIEWS) \
                                                 flow/common/abstract.tcl flow/common/lef_supply.py constraints/jacinth_mls/views.sdc
	$(call top_view,SS,ss,func)
	$(call top_view,TT,tt,func)
	$(call top_view,FF,ff,func)
	$(call top_view,SS,ss,scan)
	$(call top_view,TT,tt,scan)
	$(call top_view,FF,ff,scan)
	mv build/jacinth_mls/jacinth_mls.lef build/jacinth_mls/jacinth_mls_abstract.lef
	$(PYTHON) flow/common/lef_supply.py --lef build/jacinth_mls/jacinth_mls_abstract.lef \
	  --def build/jacinth_mls/final.def --layers M8 M9 --out build/jacinth_mls/jacinth_mls.lef

# ====================================================================== ECO
# Hold repair of one mode at a time on the routed top
# (flow/common/eco_hold.tcl). Repair before routing leaves func with 2 ps in
# hand, and the routed scan links (QN to SI) came out up to 3 ps short of
# it at FF, so every routed top takes a func round that mends each end
# below ECO_HOLD_MARGIN (ps). The test modes take margin 0, by eco-top.
ROUTED_ECO_MODES ?= func
ECO_HOLD_MARGIN  ?= 5
ECO_MODES        ?= capture shift

# $(call hold_eco,MODES[,LOG_SUFFIX])
hold_eco = $(foreach mode,$(1),$(call layout_run,jacinth_mls,flow/common/eco_hold.tcl,eco_$(mode)$(2),\
	  ECO_MODE_SDC=$(abspath constraints/jacinth_mls/$(mode).sdc) \
	  ECO_HOLD_MARGIN=$(if $(filter func,$(mode)),$(ECO_HOLD_MARGIN),0)) &&) true

eco-top: build/jacinth_mls/final.def
	$(call hold_eco,$(ECO_MODES))
	$(call layout_steps,jacinth_mls,do-6_report do-gds)
	$(call final_copies,jacinth_mls)

# ======================================================== functional ECO
# A functional change to the routed slice, given as a patch of rtl/
# (ECO_PATCH) and the slice registers whose input cones it changes
# (ECO_REGISTERS), is made in a copy of the routed slice under build/eco/.
# The new cones come from the patched RTL's own synthesis. Release 1.1 was
# made so, with the patch eco/rtl.patch of its commit and the registers
# u_select.add_valid, add_time, s_kind, s_first and s_second.
.PHONY: eco eco-rtl eco-synth eco-slice eco-top-merge eco-equivalence

ECO           := build/eco
ECO_PATCH     ?=
ECO_REGISTERS ?=
ECO_SLICE     := $(ECO)/mls_slice
ECO_TOP       := $(ECO)/jacinth_mls
ECO_RTL       := $(patsubst rtl/%,$(ECO)/rtl/%,$(RTL_mls_slice))

eco: eco-slice eco-equivalence eco-top-merge

# ------------------------------------------------------------- patched RTL
eco-rtl: $(ECO)/rtl/patched

$(ECO)/rtl/patched: $(ECO_PATCH) $(wildcard rtl/*)
	@test -n "$(ECO_PATCH)" -a -n "$(ECO_REGISTERS)" || { echo "eco: give ECO_PATCH and ECO_REGISTERS"; exit 1; }
	rm -rf $(ECO)/rtl
	mkdir -p $(ECO)
	cp -r rtl $(ECO)/rtl
	patch -d $(ECO) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# --------------------------------------------------------------- synthesis
# The patched RTL is synthesized as the released slice is. Its netlist is
# the reference for equivalence and the source of the new cells.
eco-synth: $(ECO_SLICE)/synth.v

$(ECO_SLICE)/synth.v: $(ECO)/rtl/patched $(wildcard $(dir $(SDC_mls_slice))*.sdc) $(DESIGN_JSON_mls_slice) tools/synth.tcl
	$(call synthesize_into,mls_slice,$(ECO_RTL),$(ECO_SLICE))

# ------------------------------------------------------------ slice layout
# The changed registers' input cones from the new netlist, as lists of
# cells, pins and leaves for the layout script.
ECO_SLICE_RESULTS := $(ECO_SLICE)/orfs/results/asap7/mls_slice/base
ECO_SLICE_LOGS    := $(ECO_SLICE)/orfs/logs/asap7/mls_slice/base
ECO_SLICE_FINAL   := $(foreach kind,def v spef gds,$(ECO_SLICE)/final.$(kind))
ECO_SLICE_VIEWS   := $(foreach corner,ss tt ff,$(ECO_SLICE)/mls_slice_$(corner).lib)

$(ECO_SLICE)/eco_cone.tcl: $(ECO_SLICE)/synth.v flow/common/eco_cone.py
	$(PYTHON) flow/common/eco_cone.py --netlist $< \
	  --lef $(CELL_LEFS) $(foreach m,$(MACROS_mls_slice),$(KIT_LEF_DIR)/$(m).lef) \
	  --liberty $(LIBS_mls_slice) --registers $(ECO_REGISTERS) --out $@

# $(call eco_final_copies,RESULTS,FOLDER)
eco_final_copies = \
	cp $(1)/6_final.def $(2)/final.def && \
	cp $(1)/6_final.v $(2)/final.v && \
	cp $(1)/6_final.spef $(2)/final.spef && \
	QT_QPA_PLATFORM=offscreen klayout -zz -rd input=$(1)/6_final.gds \
	  -rd output=$(2)/final.gds -r flow/common/gds_pins.py

# The routed 1.0 slice is copied and changed in the copy, then gets the
# flow's own final report and GDS. The 1.0 finals are taken out of the copy
# first, so that none can pass for the ECO's. The 1.0 databases are named
# as files, not by their rules, so that no ECO target can build them again.
eco-slice: $(ECO_SLICE_FINAL) $(ECO_SLICE)/mls_slice.lef $(ECO_SLICE_VIEWS)

$(ECO_SLICE_FINAL) &: $(ECO_SLICE)/eco_cone.tcl flow/common/eco_function.tcl $(call RESULTS,mls_slice)/6_1_fill.odb $(SLICE_FLOW)
	rm -rf $(ECO_SLICE)/orfs
	cp -a build/mls_slice/orfs $(ECO_SLICE)/orfs
	cp build/mls_slice/outline.mk build/mls_slice/outline.tcl $(ECO_SLICE)/
	rm -f $(ECO_SLICE_RESULTS)/6_final.* $(ECO_SLICE_RESULTS)/6_1_merged.gds
	$(call layout_run_in,mls_slice,$(ECO_SLICE),$(ECO_SLICE),flow/common/eco_function.tcl,eco_function,\
	  ECO_CONE_TCL=$(abspath $(ECO_SLICE)/eco_cone.tcl))
	$(call layout_steps_in,mls_slice,$(ECO_SLICE),$(ECO_SLICE),do-6_report do-gds)
	$(call eco_final_copies,$(ECO_SLICE_RESULTS),$(ECO_SLICE))
	grep -E '^eco: [0-9]|^eco: .*(worst|violations|repair|legal)' $(ECO_SLICE_LOGS)/eco_function.log

# The slice's LEF and timing views from the ECO layout, as views-slice
# makes them for 1.0.
eco_slice_view = VIEW_CORNER=$(1) LEVEL_SPEF=$(abspath $(ECO_SLICE)/final.spef) \
	$(call layout_script_in,mls_slice,$(ECO_SLICE),$(ECO_SLICE_RESULTS)/6_final.odb,flow/common/abstract.tcl,$(ECO_SLICE)/abstract_$(1).log,$(1))

$(ECO_SLICE)/mls_slice.lef $(ECO_SLICE_VIEWS) &: $(ECO_SLICE)/final.def flow/common/abstract.tcl constraints/mls_slice/views.sdc
	$(call eco_slice_view,SS)
	$(call eco_slice_view,TT)
	$(call eco_slice_view,FF)

# ------------------------------------------------------------- equivalence
# The ECO netlist against the patched RTL, with the new synthesis' hints.
eco-equivalence: $(ECO_SLICE)/final.def
	$(call equivalence_in,mls_slice,$(ECO_SLICE)/final.v,clk,900,$(ECO_SLICE),$(ECO_RTL))

# ---------------------------------------------------------------- top merge
# The routed top is kept as it is. Only its GDS is merged again, with the
# ECO slice's GDS, so its DEF, netlist and parasitics must equal 1.0's.
ECO_TOP_RESULTS := $(ECO_TOP)/orfs/results/asap7/jacinth_mls/base
ECO_TOP_FINAL   := $(foreach kind,def v spef gds,$(ECO_TOP)/final.$(kind))
ECO_TOP_VIEWS   := $(foreach corner,ss tt ff,$(ECO_TOP)/jacinth_mls_$(corner).lib) \
                   $(foreach corner,ss tt ff,$(ECO_TOP)/jacinth_mls_scan_$(corner).lib)
ECO_TOP_LEFS    := $(filter-out build/mls_slice/mls_slice.lef,$(FLOW_LEFS_jacinth_mls)) $(ECO_SLICE)/mls_slice.lef

eco-top-merge: $(ECO_TOP_FINAL) $(ECO_TOP)/jacinth_mls.lef $(ECO_TOP_VIEWS)

$(ECO_TOP_FINAL) &: $(ECO_SLICE_FINAL) $(ECO_SLICE)/mls_slice.lef $(call RESULTS,jacinth_mls)/6_final.def
	rm -rf $(ECO_TOP)/orfs
	mkdir -p $(ECO_TOP)
	cp -a build/jacinth_mls/orfs $(ECO_TOP)/orfs
	cp build/jacinth_mls/outline.mk build/jacinth_mls/outline.tcl $(ECO_TOP)/
	rm -f $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_RESULTS)/6_1_merged.gds
	$(call layout_steps_in,jacinth_mls,$(ECO_TOP),$(ECO_SLICE),do-gds)
	$(call eco_final_copies,$(ECO_TOP_RESULTS),$(ECO_TOP))
	cmp $(ECO_TOP)/final.def build/jacinth_mls/final.def
	cmp $(ECO_TOP)/final.v build/jacinth_mls/final.v
	cmp $(ECO_TOP)/final.spef build/jacinth_mls/final.spef

# $(call eco_top_view,CORNER,corner,MODE)
eco_top_view = VIEW_CORNER=$(1) VIEW_MODE=$(3) VIEW_OUTPUT_ARCS=1 VIEW_SDC=$(abspath constraints/jacinth_mls/views.sdc) \
	LEVEL_SPEF=$(abspath $(ECO_TOP)/final.spef) VIEW_BLOCK_LIBS=$(abspath $(ECO_SLICE)/mls_slice_$(2).lib) \
	$(call layout_script_in,jacinth_mls,$(ECO_TOP),$(ECO_TOP_RESULTS)/6_final.odb,flow/common/abstract.tcl,\
	  $(ECO_TOP)/abstract_$(3)_$(1).log,$(1),$(ECO_TOP_LEFS))

$(ECO_TOP)/jacinth_mls.lef $(ECO_TOP_VIEWS) &: $(ECO_TOP)/final.def $(ECO_SLICE)/mls_slice.lef $(ECO_SLICE_VIEWS) \
                                             flow/common/abstract.tcl flow/common/lef_supply.py constraints/jacinth_mls/views.sdc
	$(call eco_top_view,SS,ss,func)
	$(call eco_top_view,TT,tt,func)
	$(call eco_top_view,FF,ff,func)
	$(call eco_top_view,SS,ss,scan)
	$(call eco_top_view,TT,tt,scan)
	$(call eco_top_view,FF,ff,scan)
	mv $(ECO_TOP)/jacinth_mls.lef $(ECO_TOP)/jacinth_mls_abstract.lef
	$(PYTHON) flow/common/lef_supply.py --lef $(ECO_TOP)/jacinth_mls_abstract.lef \
	  --def $(ECO_TOP)/final.def --layers M8 M9 --out $(ECO_TOP)/jacinth_mls.lef

# ====================================================== identity mutants
# Hand mutants of the 2.5 identity, each a patch of rtl/mls_pkg.sv in
# bench/2.5/mutants/, run through the runs below. Every run reads ID after
# its first reset. These also read it across resets and BIST, and read
# IDCODE through the TAP. The whole bench must pass on the unmutated RTL
# first, so that a failing run is the mutant's doing.
.PHONY: identity-bench identity-mutants

IDENTITY_MUTANTS     := $(sort $(basename $(notdir $(wildcard bench/2.5/mutants/*.patch))))
IDENTITY_MUTANTS_DIR := build/identity-mutants
IDENTITY_RUNS        := +test=resets +test=pressure,ready_edges +test=tap_bist,bist_faults,bist_abort_march,bist_abort_drain

# The mutants are built side by side, MUTANT_JOBS at a time, each with the
# simulator's own four build threads.
MUTANT_JOBS ?= 3

identity-mutants: identity-bench
	@test -n "$(IDENTITY_MUTANTS)" || { echo "identity-mutants: no patches in bench/2.5/mutants/"; exit 1; }
	$(MAKE) --no-print-directory -j $(MUTANT_JOBS) IDENTITY_BENCH_PASSED=1 $(addprefix identity-mutant-,$(IDENTITY_MUTANTS))
	@cat $(foreach mutant,$(IDENTITY_MUTANTS),$(IDENTITY_MUTANTS_DIR)/$(mutant)/verdict)
	@! grep -h -v -E '^[^ ]+ +CAUGHT ' $(foreach mutant,$(IDENTITY_MUTANTS),$(IDENTITY_MUTANTS_DIR)/$(mutant)/verdict) > /dev/null

identity-bench:
	$(MAKE) --no-print-directory bench

identity-mutant-%: bench/2.5/mutants/%.patch $(if $(IDENTITY_BENCH_PASSED),,identity-bench)
	@test -z "$(filter-out $(BENCH_RUNS),$(IDENTITY_RUNS))" \
	  || { echo "identity-mutants: not runs of the bench: $(filter-out $(BENCH_RUNS),$(IDENTITY_RUNS))"; exit 1; }
	rm -rf $(IDENTITY_MUTANTS_DIR)/$*
	mkdir -p $(IDENTITY_MUTANTS_DIR)/$*
	cp -r rtl $(IDENTITY_MUTANTS_DIR)/$*/rtl
	patch -d $(IDENTITY_MUTANTS_DIR)/$* -p1 --no-backup-if-mismatch < bench/2.5/mutants/$*.patch
	-$(MAKE) --no-print-directory bench SIM_BUILD=$(IDENTITY_MUTANTS_DIR)/$*/tb BENCH_RTL_DIR=$(IDENTITY_MUTANTS_DIR)/$*/rtl \
	  BENCH_RUNS='$(IDENTITY_RUNS)' > $(IDENTITY_MUTANTS_DIR)/$*/bench.log 2>&1
	@log=$(IDENTITY_MUTANTS_DIR)/$*/bench.log; \
	runs=$$(grep -c -E '^\+test=[^ ]+ +(PASS|FAIL) ' $$log); \
	failed=$$(grep -E '^\+test=[^ ]+ +FAIL ' $$log | cut -d' ' -f1 | tr '\n' ' '); \
	if [ $$runs -ne $(words $(IDENTITY_RUNS)) ]; then verdict="NOT RUN, $$runs of $(words $(IDENTITY_RUNS)) runs in $$log"; \
	elif [ -n "$$failed" ]; then verdict="CAUGHT by $$failed"; \
	else verdict=SURVIVED; fi; \
	printf '%-24s %s\n' $* "$$verdict" | tee $(IDENTITY_MUTANTS_DIR)/$*/verdict

# ============================================================ hand mutants
# Hand mutants of logic that the mutation draw may miss, each a patch of
# rtl/ in mutants/, run through the sign-off bench's runs. A mutant is
# caught when some run fails, and a survivor or a mutant whose runs did not
# all finish fails the target.
.PHONY: hand-mutants

HAND_MUTANTS     := $(sort $(basename $(notdir $(wildcard mutants/*.patch))))
HAND_MUTANTS_DIR := build/hand-mutants

hand-mutants: $(addprefix hand-mutant-,$(HAND_MUTANTS))
	@test -n "$(HAND_MUTANTS)" || { echo "hand-mutants: no patches in mutants/"; exit 1; }
	@cat $(foreach mutant,$(HAND_MUTANTS),$(HAND_MUTANTS_DIR)/$(mutant)/verdict)
	@! grep -h -v -E '^[^ ]+ +CAUGHT ' $(foreach mutant,$(HAND_MUTANTS),$(HAND_MUTANTS_DIR)/$(mutant)/verdict) > /dev/null

hand-mutant-%: mutants/%.patch $(wildcard rtl/*)
	rm -rf $(HAND_MUTANTS_DIR)/$*
	mkdir -p $(HAND_MUTANTS_DIR)/$*
	cp -r rtl $(HAND_MUTANTS_DIR)/$*/rtl
	patch -d $(HAND_MUTANTS_DIR)/$* -p1 --no-backup-if-mismatch < mutants/$*.patch
	-$(MAKE) --no-print-directory bench SIM_BUILD=$(HAND_MUTANTS_DIR)/$*/tb BENCH_RTL_DIR=$(HAND_MUTANTS_DIR)/$*/rtl \
	  > $(HAND_MUTANTS_DIR)/$*/bench.log 2>&1
	@log=$(HAND_MUTANTS_DIR)/$*/bench.log; \
	runs=$$(grep -c -E '^\+test=[^ ]+ +(PASS|FAIL) ' $$log); \
	failed=$$(grep -E '^\+test=[^ ]+ +FAIL ' $$log | cut -d' ' -f1 | tr '\n' ' '); \
	if [ $$runs -ne $(words $(BENCH_RUNS)) ]; then verdict="NOT RUN, $$runs of $(words $(BENCH_RUNS)) runs in $$log"; \
	elif [ -n "$$failed" ]; then verdict="CAUGHT by $$failed"; \
	else verdict=SURVIVED; fi; \
	printf '%-24s %s\n' $* "$$verdict" | tee $(HAND_MUTANTS_DIR)/$*/verdict

# ============================================================= bad crossbars
# Each patch of rtl/ in tests/cases/xbar/ makes the crossbar keep cancels
# longer than the interface allows. The bench with the cancel entries must
# fail on it with at least one cancel wait, and a case whose runs did not all
# finish fails the target.
.PHONY: xbar-cases

XBAR_CASES     := $(sort $(basename $(notdir $(wildcard tests/cases/xbar/*.patch))))
XBAR_CASES_DIR ?= build/xbar-cases

xbar-cases: $(addprefix xbar-case-,$(XBAR_CASES))
	@test -n "$(XBAR_CASES)" || { echo "xbar-cases: no patches in tests/cases/xbar/"; exit 1; }
	@cat $(foreach case,$(XBAR_CASES),$(XBAR_CASES_DIR)/$(case)/verdict)
	@! grep -h -v -E '^[^ ]+ +CAUGHT ' $(foreach case,$(XBAR_CASES),$(XBAR_CASES_DIR)/$(case)/verdict) > /dev/null

xbar-case-%: tests/cases/xbar/%.patch $(wildcard rtl/*)
	rm -rf $(XBAR_CASES_DIR)/$*
	mkdir -p $(XBAR_CASES_DIR)/$*
	cp -r rtl $(XBAR_CASES_DIR)/$*/rtl
	patch -d $(XBAR_CASES_DIR)/$* -p1 --no-backup-if-mismatch < tests/cases/xbar/$*.patch
	-$(MAKE) --no-print-directory bench-entry ENTRY_BUILD=$(XBAR_CASES_DIR)/$*/tb BENCH_RTL_DIR=$(XBAR_CASES_DIR)/$*/rtl \
	  > $(XBAR_CASES_DIR)/$*/bench.log 2>&1
	@log=$(XBAR_CASES_DIR)/$*/bench.log; \
	runs=$$(grep -c -E '^\+test=[^ ]+ +(PASS|FAIL) ' $$log); \
	failed=$$(grep -E '^\+test=[^ ]+ +FAIL ' $$log | cut -d' ' -f1 | tr '\n' ' '); \
	waits=$$(cat $(XBAR_CASES_DIR)/$*/tb/run.*.log 2>/dev/null | sed -n -E 's/^scoreboard: .* ([0-9]+) cancel waits$$/\1/p' \
	  | awk '{ total += $$1; if ($$1 > 0) runs++ } END { printf "%d cancel waits in %d runs", total, runs }'); \
	if [ $$runs -ne $(words $(BENCH_RUNS)) ]; then verdict="NOT RUN, $$runs of $(words $(BENCH_RUNS)) runs in $$log"; \
	elif [ -z "$$failed" ]; then verdict="PASSED, the bench missed it"; \
	elif echo "$$waits" | grep -q '^0 '; then verdict="FAILED without a cancel wait, by $$failed"; \
	else verdict="CAUGHT by $$failed($$waits)"; fi; \
	printf '%-24s %s\n' $* "$$verdict" | tee $(XBAR_CASES_DIR)/$*/verdict

# ================================================================= hand-off
# Each level's GDS, netlist, parasitics, DEF and the constraints of every
# mode, and each level's LEF and timing views, gathered under build/handoff/.
HANDOFF := build/handoff

# Resolved constraints of every mode and corner (below).
HANDOFF_MODES     := func shift capture bist
HANDOFF_CORNERS   := SS TT FF
HANDOFF_SIGNOFF   ?= build/signoff
HANDOFF_EXTRACT   ?= build/handoff-extract
HANDOFF_CHECK_DIR ?= build/handoff-check
SIGNOFF_SDC_TCL   := /opt/signoff/sdc.tcl

lower_corner = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))
handoff_sdc  = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/$(1)/constraints/$(1)_$(mode)_$(corner).sdc))

views: handoff-mls_slice handoff-jacinth_mls
all: views

handoff-mls_slice: build/mls_slice/final.def build/mls_slice/mls_slice.lef $(SLICE_VIEWS) $(call handoff_sdc,mls_slice)
	mkdir -p $(HANDOFF)/mls_slice
	cp build/mls_slice/mls_slice.lef $(SLICE_VIEWS) $(HANDOFF)/mls_slice/
	$(call handoff_level,mls_slice)

handoff-jacinth_mls: build/jacinth_mls/final.def build/jacinth_mls/jacinth_mls.lef $(TOP_VIEWS) $(call handoff_sdc,jacinth_mls)
	mkdir -p $(HANDOFF)/jacinth_mls
	cp build/jacinth_mls/jacinth_mls.lef $(TOP_VIEWS) $(HANDOFF)/jacinth_mls/
	$(call handoff_level,jacinth_mls)

# $(call handoff_level,LEVEL)
handoff_level = \
	cp build/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds && \
	cp build/$(1)/final.v $(HANDOFF)/$(1)/$(1).v && \
	cmp $(HANDOFF_EXTRACT)/$(1)/parasitics/SS.spef $(HANDOFF_EXTRACT)/$(1)/parasitics/TT.spef && \
	cmp $(HANDOFF_EXTRACT)/$(1)/parasitics/SS.spef $(HANDOFF_EXTRACT)/$(1)/parasitics/FF.spef && \
	cp $(HANDOFF_EXTRACT)/$(1)/parasitics/SS.spef $(HANDOFF)/$(1)/$(1).spef && \
	cp build/$(1)/final.def $(HANDOFF)/$(1)/$(1).def && \
	mkdir -p $(HANDOFF)/$(1)/constraints/source && \
	rm -f $(addprefix $(HANDOFF)/$(1)/constraints/,$(notdir $(wildcard constraints/$(1)/*.sdc))) && \
	cp constraints/$(1)/*.sdc $(HANDOFF)/$(1)/constraints/source/

# ------------------------------------------------------ resolved constraints
# Each mode's constraints as plain SDC, with the port budgets counted from
# the register that at_mean_arrival picks against the sign-off's
# parasitics. The pick differs by corner, so every corner has its own file.
# The project's own constraints go beside them in source/.
RESOLVE_LEFS_mls_slice   = $(FLOW_LEFS_mls_slice)
RESOLVE_LEFS_jacinth_mls = $(TECH_LEF) $(LAYOUT_LEFS_jacinth_mls)

# The sign-off times with its own copies of the kit's SEQ Liberty, which
# drop one when condition on the clock gates' CLK to GCLK arcs. With the
# kit's files the gated clocks stop in shift, so the resolved files are
# made with the sign-off's copies. The check takes them too, or the kit's
# own files with HANDOFF_LIBERTY=kit.
HANDOFF_LIBERTY ?= signoff
# $(call resolve_libs,LEVEL,CORNER,SLICE_FOLDER,LIBERTY)
resolve_libs = \
  $(foreach lib,$(call corner_libs,$(VT_FLAVOURS),$(2)),$(if $(and $(filter signoff,$(4)),$(findstring _SEQ_,$(lib))),\
    $(HANDOFF_EXTRACT)/$(1)/liberty$(lib),$(lib))) \
  $(foreach m,$(MACROS_$(1)),$(KIT_LIB_DIR)/$(m).lib) \
  $(if $(filter jacinth_mls,$(1)),$(3)/mls_slice_$(call lower_corner,$(2)).lib)

# The sign-off's own extraction of each routed level, with its via
# resistances, and its copies of the kit's Liberty. The flow's extraction
# reads up to 9 ps of setup apart, so the hand-off ships these parasitics.
$(HANDOFF_EXTRACT)/%/parasitics/SS.spef: build/%/final.def
	signoff run signoff/$*.toml --only parasitics -j $(FLOW_THREADS) --out $(HANDOFF_EXTRACT)/$* \
	  > build/$*/handoff_extract.log 2>&1 || { tail -20 build/$*/handoff_extract.log; exit 1; }

# $(call resolve_sdc,LEVEL,MODE,CORNER)
resolve_sdc = \
	mkdir -p $(HANDOFF)/$(1)/constraints && \
	RESOLVE_LEVEL=$(1) RESOLVE_MODE=$(2) RESOLVE_CORNER=$(3) RESOLVE_ARRIVAL_TCL=$(SIGNOFF_SDC_TCL) \
	  RESOLVE_LEFS='$(RESOLVE_LEFS_$(1))' RESOLVE_LIBS='$(call resolve_libs,$(1),$(3),build/mls_slice,signoff)' \
	  RESOLVE_NETLIST=build/$(1)/final.v RESOLVE_SPEF=$(HANDOFF_EXTRACT)/$(1)/parasitics/$(3).spef \
	  RESOLVE_OUT=$(HANDOFF)/$(1)/constraints/$(1)_$(2)_$(3).sdc \
	  openroad -no_init -no_splash -threads 1 -exit scripts/resolve_sdc.tcl > build/$(1)/resolve_$(2)_$(3).log 2>&1 \
	  || { tail -20 build/$(1)/resolve_$(2)_$(3).log; exit 1; }

define resolved_rule
$(HANDOFF)/$(1)/constraints/$(1)_$(2)_$(3).sdc: build/$(1)/final.def $(HANDOFF_EXTRACT)/$(1)/parasitics/SS.spef $(wildcard constraints/$(1)/*.sdc) scripts/resolve_sdc.tcl \
    $(if $(filter jacinth_mls,$(1)),build/mls_slice/mls_slice.lef $(SLICE_VIEWS))
	$$(call resolve_sdc,$(1),$(2),$(3))
endef
$(foreach level,mls_slice jacinth_mls,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call resolved_rule,$(level),$(mode),$(corner))))))

# ------------------------------------------------------- hand-off check
# Each resolved file is read in a plain timer session with the hand-off
# netlist and parasitics, and must give the last sign-off run's worst
# setup and hold, and every endpoint's slack, within 1 ps.
.PHONY: check-handoff-sdc check-handoff-sdc-fault

# $(call check_handoff_sdc,LEVEL,CONSTRAINTS,MODES,CORNERS,OUT)
check_handoff_sdc = $(PYTHON) scripts/check_handoff_sdc.py --level $(1) --modes $(3) --corners $(4) \
	  --constraints $(2) --netlist $(HANDOFF)/$(1)/$(1).v --spef '$(HANDOFF_EXTRACT)/$(1)/parasitics/{corner}.spef' \
	  $(foreach corner,$(4),--libs $(corner) $(call resolve_libs,$(1),$(corner),$(HANDOFF)/mls_slice,$(HANDOFF_LIBERTY))) \
	  --signoff $(HANDOFF_SIGNOFF)/$(1) --layout build/$(1)/final.def --out $(5)

# Both levels are checked before the verdict.
check-handoff-sdc:
	status=0; \
	$(call check_handoff_sdc,mls_slice,$(HANDOFF)/mls_slice/constraints,$(HANDOFF_MODES),$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/mls_slice) || status=1; \
	$(call check_handoff_sdc,jacinth_mls,$(HANDOFF)/jacinth_mls/constraints,$(HANDOFF_MODES),$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/jacinth_mls) || status=1; \
	exit $$status

# The slice's functional file at TT with the feedback input budget 10 ps
# longer must fail. Its worst setup path starts at fb_data, and every
# endpoint behind those inputs moves as well.
FAULT_SDC := $(HANDOFF_CHECK_DIR)/fault/constraints/mls_slice_func_TT.sdc

check-handoff-sdc-fault:
	rm -rf $(HANDOFF_CHECK_DIR)/fault && mkdir -p $(dir $(FAULT_SDC))
	sed 's/-max 600 \(\[get_ports {fb_valid fb_data\*}\]\)/-max 610 \1/' \
	  $(HANDOFF)/mls_slice/constraints/mls_slice_func_TT.sdc > $(FAULT_SDC)
	grep -q -- '-max 610 \[get_ports {fb_valid fb_data\*}\]' $(FAULT_SDC)
	if $(call check_handoff_sdc,mls_slice,$(dir $(FAULT_SDC)),func,TT,$(HANDOFF_CHECK_DIR)/fault) \
	  > $(HANDOFF_CHECK_DIR)/fault/check.log; then \
	  echo "FAULT NOT SEEN: the check passed a changed port budget"; exit 1; fi
	grep '^FAIL' $(HANDOFF_CHECK_DIR)/fault/check.log
	@echo "FAULT SEEN: the check failed on the changed port budget"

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
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the figures. The layout keeps its pinned thread count, so that it repeats,
# and the sign-off runs take more jobs.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 12

# The sign-off runs, the own checks and the release's function checks all
# run when one of them fails. Each failure is noted in SIGNOFF_FAILED, and
# the recipe fails at its end if any was. The function checks touch no
# layout, so they run beside the layout and the sign-off from the start
# (their simulator builds took 80 min alone), and the recipe waits for
# them at its end.
SIGNOFF_FAILED  := build/signoff-failed
RELEASE_LOG     := build/release-function.log
RELEASE_STATUS  := build/release-function.status

# The Debian packages come first, so that a machine without one stops here
# and not in the release's function checks hours later.
packages:
	scripts/install_packages.sh signoff

signoff: packages
	rm -rf build/mls_slice/orfs build/jacinth_mls/orfs build/mls_slice/synth.v build/jacinth_mls/synth.v \
	  $(HANDOFF) $(HANDOFF_EXTRACT) $(SIGNOFF_FAILED) $(RELEASE_LOG) $(RELEASE_STATUS)
	mkdir -p build
	{ $(MAKE) --no-print-directory release-function > $(RELEASE_LOG) 2>&1; echo $$? > $(RELEASE_STATUS); } &
	$(MAKE) all
	$(MAKE) check-layout-final
	signoff run signoff/mls_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || echo mls_slice >> $(SIGNOFF_FAILED)
	signoff run signoff/jacinth_mls.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || echo jacinth_mls >> $(SIGNOFF_FAILED)
	$(MAKE) checks CHECK_STAGE=final || echo checks >> $(SIGNOFF_FAILED)
	@while [ ! -f $(RELEASE_STATUS) ]; do sleep 30; done
	@tail -8 $(RELEASE_LOG); [ "$$(cat $(RELEASE_STATUS))" = 0 ] || \
	  { echo release-function >> $(SIGNOFF_FAILED); echo "signoff: the function checks' log is $(RELEASE_LOG)"; }
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff: both levels, the own checks and the release's function checks passed"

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
# equivalence, the slice's views, the function checks of both levels
# (bench, coverage and mutants) and the early sign-off of each level's
# constraints and taps. The steps run side
# by side, each into its own log under build/ci/, and the logs are printed
# in order once all have ended. Every step runs, and the last line counts
# them.
CI_OUT   := build/signoff-ci
CI_LOGS  := build/ci
CI_STEPS := ci-flow abstract-slice ci-function-top ci-early-slice ci-early-top \
            ci-function-slice
CI_RUNS  := $(addprefix ci-step-,$(CI_STEPS))

# Two lanes of 4 threads keep the CI within 8. The top's function checks
# take one. The slice's flow (FLOW_THREADS), views, early checks of both
# levels and the slice's function checks follow each other in the other.
CI_JOBS_TOP   ?= 4
CI_JOBS_SLICE ?= 4
CI_JOBS_EARLY ?= 4

ci-step-abstract-slice:    ci-step-ci-flow
ci-step-ci-early-slice:    ci-step-abstract-slice
ci-step-ci-early-top:      ci-step-ci-early-slice
ci-step-ci-function-slice: ci-step-ci-early-top

.PHONY: $(CI_RUNS)

ci:
	@rm -rf $(CI_LOGS)
	@$(MAKE) --no-print-directory -j $(words $(CI_STEPS)) $(CI_RUNS) || true
	@for step in $(CI_STEPS); do echo "== $$step"; cat $(CI_LOGS)/$$step.log 2>/dev/null || echo "no log"; done
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  status=none; seconds=..; \
	  if [ -f $(CI_LOGS)/$$step.status ]; then read status seconds < $(CI_LOGS)/$$step.status; fi; \
	  if [ "$$status" = 0 ]; then verdict=PASS; passed=$$((passed + 1)); \
	  else verdict=FAIL; failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	  printf '%-18s %s %6s s\n' $$step $$verdict "$$seconds"; \
	done; \
	if [ -n "$$missed" ]; then echo "missed:$$missed"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# A step's own make runs without the job slots of the CI, as it would
# alone, so that no step starts parallel work beside its neighbours.
$(CI_RUNS): ci-step-%:
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	MAKEFLAGS="$(filter-out -j% --jobserver-auth=%,$(MAKEFLAGS))" \
	  $(MAKE) --no-print-directory $* > $(CI_LOGS)/$*.log 2>&1; \
	echo "$$? $$(( $$(date +%s) - start ))" > $(CI_LOGS)/$*.status

ci-function-top:
	signoff run signoff/jacinth_mls.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS_TOP) --out $(CI_OUT)/jacinth_mls

ci-function-slice:
	signoff run signoff/mls_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS_SLICE) --out $(CI_OUT)/mls_slice

ci-early-slice: build/mls_slice/placed.def
	signoff run signoff/mls_slice.toml --early build/mls_slice/placed.def -j $(CI_JOBS_EARLY) --out $(CI_OUT)/mls_slice.early

ci-early-top: build/jacinth_mls/synth.v abstract-slice
	signoff run signoff/jacinth_mls.toml --early build/jacinth_mls/synth.v -j $(CI_JOBS_EARLY) --out $(CI_OUT)/jacinth_mls.early

check-layout: build/mls_slice/placed.def
	$(PYTHON) scripts/check_layout.py --level mls_slice --def build/mls_slice/placed.def \
	  --config flow/mls_slice/config.mk --outline build/mls_slice/outline.tcl --lef $(LAYOUT_LEFS_mls_slice)
	if [ -f build/jacinth_mls/placed.def ]; then \
	  $(PYTHON) scripts/check_layout.py --level jacinth_mls --def build/jacinth_mls/placed.def \
	    --config flow/jacinth_mls/config.mk --outline build/jacinth_mls/outline.tcl \
	    --block-def build/mls_slice/placed.def --block-chains 6 --lef $(LAYOUT_LEFS_jacinth_mls); fi

# ========================================================= release function
# The function checks of a release that CI leaves out, which make signoff
# runs: the Murphi models, the reference model's replay of two bench runs,
# the bench with each cancel held from its entry edge and its bad inputs,
# and the identity mutants of 2.5. Every step runs, and the last line
# counts them.
RELEASE_STEPS := model model-check bench-entry xbar-cases identity-mutants

release-function:
	@passed=0; failed=0; verdicts=""; \
	for step in $(RELEASE_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); verdict=PASS; \
	  else failed=$$((failed + 1)); verdict=FAIL; fi; \
	  verdicts="$$verdicts$$(printf '%-18s %s' $$step $$verdict)\n"; \
	done; \
	printf '%b' "$$verdicts"; \
	echo "release-function: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ==================================================================== other
model:
	$(MAKE) -C murphi

clean-layout:
	rm -rf build/mls_slice/orfs build/jacinth_mls/orfs

# =========================================================== power pictures
# Power density of both levels from the sign-off power check, one colour
# scale per level in mW/um2, so that two releases can be set side by side.
# The top draws each slice from the slice's own run at its place and
# orientation. POWER_RUN_*, POWER_BUILD, POWER_DIR and POWER_TAG draw
# another release's runs and layouts.
POWER_RUN_mls_slice      ?= build/signoff/mls_slice
POWER_RUN_jacinth_mls    ?= build/signoff/jacinth_mls
POWER_BUILD              ?= build
POWER_DIR                ?= runs
POWER_TAG                ?=
POWER_LABEL              ?= $(patsubst -%,%,$(POWER_TAG))
POWER_LEFS               := $(CELL_LEFS) $(foreach m,$(MACROS_mls_slice),$(KIT_LEF_DIR)/$(m).lef)
POWER_STEP_mls_slice     := 1
POWER_STEP_jacinth_mls   := 2
POWER_SCALE_mls_slice    := 0.02
POWER_SCALE_jacinth_mls  := 0.016
POWER_PIXELS_mls_slice   := 6
POWER_PIXELS_jacinth_mls := 4

.PHONY: power-maps

# No layout file is a prerequisite, because a DEF newer than its run would
# start the layout again. The script compares every DEF and the slice LEF
# with the copies that the runs recorded instead.
power-maps:
	$(PYTHON) scripts/power_map.py $(POWER_RUN_mls_slice) --def $(POWER_BUILD)/mls_slice/final.def \
	  --lef $(POWER_LEFS) --limits signoff/mls_slice.limits.toml --step $(POWER_STEP_mls_slice) \
	  --scale $(POWER_SCALE_mls_slice) --pixels $(POWER_PIXELS_mls_slice) --label '$(POWER_LABEL)' \
	  --png $(POWER_DIR)/power-mls_slice$(POWER_TAG).png
	$(PYTHON) scripts/power_map.py $(POWER_RUN_jacinth_mls) --def $(POWER_BUILD)/jacinth_mls/final.def \
	  --lef $(POWER_LEFS) $(POWER_BUILD)/mls_slice/mls_slice.lef --limits signoff/jacinth_mls.limits.toml \
	  --block mls_slice $(POWER_RUN_mls_slice) $(POWER_BUILD)/mls_slice/final.def signoff/mls_slice.limits.toml \
	  --step $(POWER_STEP_jacinth_mls) --scale $(POWER_SCALE_jacinth_mls) --pixels $(POWER_PIXELS_jacinth_mls) \
	  --label '$(POWER_LABEL)' --png $(POWER_DIR)/power-jacinth_mls$(POWER_TAG).png
