# ============================================================================
# checks.mk - the project's own scan, timing and floorplan checks
# ============================================================================

.PHONY: checks check-chains check-scan check-reset-x check-flat-timing check-clocks check-arrivals \
        check-utilization check-vt check-outline check-ir check-faults check-views check-views-fault

# ================================================================== inputs
# CHECK_STAGE=final takes the routed netlists and DEFs and the sign-off
# tool's parasitics of each corner; placed takes the placed ones, with
# parasitics estimated from the placement. SLICE_SPEF or TOP_SPEF, when
# given, serves every corner of its level.
CHECK_STAGE ?= placed
CHECK_DIR   ?= build/dft
export PYTHONDONTWRITEBYTECODE = 1
SIGNOFF_OUT ?= build/signoff
SLICE_SPEF  ?=
TOP_SPEF    ?=

ifeq ($(CHECK_STAGE),final)
SLICE_NETLIST ?= build/mls_slice/final.v
TOP_NETLIST   ?= build/jacinth_mls/final.v
SLICE_DEF     ?= build/mls_slice/final.def
TOP_DEF       ?= build/jacinth_mls/final.def
slice_spef     = $(or $(SLICE_SPEF),$(SIGNOFF_OUT)/mls_slice/parasitics/$(1).spef)
top_spef       = $(or $(TOP_SPEF),$(SIGNOFF_OUT)/jacinth_mls/parasitics/$(1).spef)
else
SLICE_NETLIST ?= build/mls_slice/placed.v
TOP_NETLIST   ?= build/jacinth_mls/placed.v
SLICE_DEF     ?= build/mls_slice/placed.def
TOP_DEF       ?= build/jacinth_mls/placed.def
slice_spef     = $(or $(SLICE_SPEF),$(CHECK_DIR)/parasitics/mls_slice_placed.spef)
top_spef       = $(or $(TOP_SPEF),$(CHECK_DIR)/parasitics/jacinth_mls_placed.spef)
endif

SLICE_LEF      ?= build/mls_slice/mls_slice.lef
SLICE_REPORT   ?= $(SIGNOFF_OUT)/mls_slice/report.json
TOP_REPORT     ?= $(SIGNOFF_OUT)/jacinth_mls/report.json
SLICES         := u_slice0 u_slice1 u_slice2 u_slice3
CHECK_MODES    := func shift capture bist
CHECK_CORNERS  := SS FF
EXTRA_SDC      ?=
FLAT_THROUGH   ?=
SIM_TIMEOUT    ?= 1800

KIT_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
MACRO_MODELS := sim/fakeram_256x64.sv sim/fakeram7_256x32.sv
CELL_MODELS  := $(CHECK_DIR)/sim/cells.v
MACRO_LIBS   := $(KIT_LIB_DIR)/fakeram_256x64.lib $(KIT_LIB_DIR)/fakeram7_256x32.lib
SLICE_LEFS   := $(CELL_LEFS) $(KIT_LEF_DIR)/fakeram_256x64.lef $(KIT_LEF_DIR)/fakeram7_256x32.lef

# ============================================================ cell models
# A run-time copy of the kit's models in both flavours, outside the tree.
$(CELL_MODELS): $(KIT_MODELS) scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --kit $(KIT_MODELS) --out $@

# ============================================================ simulations
# $(call simulate,SCRIPT,LEVEL,FOLDER,TOP,SLICE_NETLIST,TOP_NETLIST)
# The bench is written, run in four states and judged; a simulator that
# stops or exits non-zero fails the check as well.
define simulate
	rm -rf $(3) && mkdir -p $(3)
	$(PYTHON) scripts/$(1) bench --level $(2) --out $(3) --slice-netlist $(5) --top-netlist $(6) \
	  --cells $(CELL_MODELS) --models $(MACRO_MODELS)
	timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(3)/files.f --top $(4) -nospecify --timescale 1ns/1ps \
	  > $(3)/sim.log 2>&1; status=$$?; \
	$(PYTHON) scripts/$(1) judge --level $(2) --out $(3) --log $(3)/sim.log; verdict=$$?; \
	if [ $$status -ne 0 ]; then echo "simulator exit $$status, see $(3)/sim.log"; fi; \
	[ $$status -eq 0 ] && [ $$verdict -eq 0 ]
endef

check-scan: $(CELL_MODELS)
	$(call simulate,scan_flush.py,mls_slice,$(CHECK_DIR)/scan/mls_slice,scan_tb,$(SLICE_NETLIST),$(TOP_NETLIST))
	$(call simulate,scan_flush.py,block,$(CHECK_DIR)/scan/block,scan_tb,$(SLICE_NETLIST),$(TOP_NETLIST))

check-reset-x: $(CELL_MODELS)
	$(call simulate,reset_xcheck.py,mls_slice,$(CHECK_DIR)/xcheck/mls_slice,xcheck_tb,$(SLICE_NETLIST),$(TOP_NETLIST))
	$(call simulate,reset_xcheck.py,block,$(CHECK_DIR)/xcheck/block,xcheck_tb,$(SLICE_NETLIST),$(TOP_NETLIST))

# =========================================================== netlist counts
check-chains:
	$(PYTHON) scripts/check_chains.py --slice-netlist $(SLICE_NETLIST) --top-netlist $(TOP_NETLIST)

check-vt:
	$(PYTHON) scripts/check_vt.py --netlist mls_slice $(SLICE_NETLIST) --netlist jacinth_mls $(TOP_NETLIST)

# ================================================================= layouts
check-utilization:
	$(PYTHON) scripts/check_utilization.py --def $(SLICE_DEF) --lef $(SLICE_LEFS)

check-outline:
	$(PYTHON) scripts/check_outline.py --def $(TOP_DEF) --slice-lef $(SLICE_LEF)

check-ir:
	$(PYTHON) scripts/check_ir.py --slice-report $(SLICE_REPORT) --top-report $(TOP_REPORT)

# ============================================================ flat timing
# Until the levels are routed, each level's parasitics are estimated from
# its placed database.
$(CHECK_DIR)/parasitics/%_placed.spef: build/%/placed.odb scripts/placed_parasitics.tcl
	mkdir -p $(dir $@)
	ESTIMATE_DB=$< ESTIMATE_LIBS="$(call slow_libs,$(VT_FLAVOURS)) $(MACRO_LIBS)" \
	ESTIMATE_RC=$(PLATFORM_DIR)/setRC.tcl ESTIMATE_SPEF=$@ \
	$(LAYPNR) -threads $(FLOW_THREADS) -exit scripts/placed_parasitics.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

PARASITICS := $(filter $(CHECK_DIR)/parasitics/%,$(call slice_spef,SS) $(call top_spef,SS))
FLAT_DIR   := $(CHECK_DIR)/flat

# $(call flat_session,MODE,CORNER,FOLDER,SIDE): a failed session leaves no
# report. The flat side links the slices' netlists in the layout tool, as
# release 2.2 did. The top side takes their timing views in the open timer,
# as the top's own sign-off does, since the two tools' sessions pick the
# constraints' reference register by different rules (flat22-04).
slice_view_lib = build/mls_slice/mls_slice_$(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1)))).lib

# The sequential libraries come as run-time copies whose clock-gate arcs
# carry no condition (scripts/liberty_icg.py), as the sign-off reads them.
FLAT_LIB_DIR := $(CHECK_DIR)/liberty
flat_seq      = $(foreach vt,$(VT_FLAVOURS),$(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
flat_libs     = $(filter-out %_SEQ_$(firstword $(VT_FLAVOURS))_$(1)_nldm_220123.lib %_SEQ_$(lastword $(VT_FLAVOURS))_$(1)_nldm_220123.lib,\
                  $(call corner_libs,$(VT_FLAVOURS),$(1))) $(call flat_seq,$(1)) $(MACRO_LIBS)

$(FLAT_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib scripts/liberty_icg.py
	$(PYTHON) scripts/liberty_icg.py --lib $< --out $@

define flat_session
	FLAT_SIDE=$(4) FLAT_LIBS="$(call flat_libs,$(2))" \
	FLAT_SLICE_NETLIST=$(SLICE_NETLIST) FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_SLICE_VIEW=$(call slice_view_lib,$(2)) \
	FLAT_TOP_DEF=$(TOP_DEF) FLAT_LEFS="$(TECH_LEF) $(LAYOUT_LEFS_jacinth_mls)" \
	FLAT_SLICE_SPEF=$(call slice_spef,$(2)) FLAT_TOP_SPEF=$(call top_spef,$(2)) FLAT_SLICES="$(SLICES)" \
	FLAT_SDC=constraints/jacinth_mls/$(1).sdc FLAT_EXTRA_SDC="$(EXTRA_SDC)" \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$(3)/$(1)_$(2).rpt FLAT_THROUGH_FILE=$(FLAT_THROUGH) \
	timeout 1200 $(if $(filter top,$(4)),openroad -no_init,$(LAYPNR)) -threads $(FLOW_THREADS) -exit scripts/flat_timing.tcl \
	  > $(3)/$(1)_$(2).log 2>&1 || { tail -5 $(3)/$(1)_$(2).log; rm -f $(3)/$(1)_$(2).rpt $(3)/$(1)_$(2).rpt.ports; }

endef

# Every port's worst setup and hold, flat, against the top's own sign-off.
# At the placed stage there is no sign-off to compare with, so only the
# flat slacks are judged there.
# The sessions run FLAT_JOBS at a time, each with FLOW_THREADS threads.
FLAT_JOBS ?= 4
flat_field = $(word $(1),$(subst -, ,$(2)))

check-flat-timing: $(PARASITICS) $(foreach corner,$(CHECK_CORNERS),$(call flat_seq,$(corner)))
	rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)/top
	-$(MAKE) --no-print-directory -j $(FLAT_JOBS) FLAT_DIR=$(FLAT_DIR) \
	  $(foreach side,flat top,$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),flat-session-$(side)-$(mode)-$(corner))))
	$(PYTHON) scripts/flat_timing.py --reports $(FLAT_DIR) --top-reports $(FLAT_DIR)/top \
	  $(if $(filter final,$(CHECK_STAGE)),--signoff $(TOP_REPORT)) \
	  --modes $(CHECK_MODES) --corners $(CHECK_CORNERS) --table $(FLAT_DIR)/ports.rpt

# flat-session-SIDE-MODE-CORNER
flat-session-%:
	$(call flat_session,$(call flat_field,2,$*),$(call flat_field,3,$*),$(FLAT_DIR)$(if $(filter top,$(call flat_field,1,$*)),/top),$(call flat_field,1,$*))

# The functional sessions of check-flat-timing give the arrivals.
check-clocks:
	$(PYTHON) scripts/check_clocks.py --reports $(FLAT_DIR) --corners $(CHECK_CORNERS)

check-arrivals:
	$(PYTHON) scripts/check_arrivals.py --reports $(FLAT_DIR) --corners $(CHECK_CORNERS) --slices $(SLICES)

# ============================================================== top views
# The top's views against each other, the abstract and the routed DEF,
# each read alone by the timer, and the worst setup and hold path of every
# port through the view against the flat top with each level's netlist and
# parasitics, at the slow and the fast corner. VIEWS_FOLDER takes another
# set of views, such as the planted fault's.
VIEWS_FOLDER    ?= build/jacinth_mls
VIEWS_OUT       ?= $(CHECK_DIR)/views
VIEWS_SLICE_DIR ?= build/mls_slice
VIEWS_TOP_DIR   ?= build/jacinth_mls
VIEW_MODES      := func scan
VIEW_CORNERS    := SS FF
VIEW_TOLERANCE  := 5
view_lib         = $(VIEWS_FOLDER)/jacinth_mls$(if $(filter scan,$(1)),_scan)_$(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(2)))).lib
VIEW_LIBS        = $(foreach mode,$(VIEW_MODES),$(foreach corner,SS TT FF,$(call view_lib,$(mode),$(corner))))

# $(call views_session,SIDE,MODE,CORNER): the flat top in the layout tool,
# the view in the plain timer; a failed session leaves no report
define views_session
	VIEWS_SIDE=$(1) VIEW_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_REPORT=$(VIEWS_OUT)/$(1)_$(2)_$(3).rpt \
	VIEWS_LIBS="$(call corner_libs,$(VT_FLAVOURS),$(3)) $(MACRO_LIBS)" \
	VIEWS_SDC=constraints/jacinth_mls/views.sdc VIEWS_DRIVERS=constraints/jacinth_mls/drivers.sdc \
	VIEWS_SLICE_NETLIST=$(VIEWS_SLICE_DIR)/final.v VIEWS_TOP_NETLIST=$(VIEWS_TOP_DIR)/final.v \
	VIEWS_SLICE_SPEF=$(VIEWS_SLICE_DIR)/final.spef VIEWS_TOP_SPEF=$(VIEWS_TOP_DIR)/final.spef VIEWS_SLICES="$(SLICES)" \
	VIEWS_VIEW=$(call view_lib,$(2),$(3)) VIEWS_WRAPPER=$(VIEWS_OUT)/wrapper.v \
	timeout 1200 $(if $(filter flat,$(1)),$(LAYPNR) -threads $(FLOW_THREADS),sta -no_init) -exit scripts/check_views.tcl \
	  > $(VIEWS_OUT)/$(1)_$(2)_$(3).log 2>&1 || { tail -5 $(VIEWS_OUT)/$(1)_$(2)_$(3).log; rm -f $(VIEWS_OUT)/$(1)_$(2)_$(3).rpt; }

endef

check-views:
	rm -rf $(VIEWS_OUT) && mkdir -p $(VIEWS_OUT)
	$(PYTHON) scripts/check_views.py wrapper --view $(call view_lib,func,SS) --out $(VIEWS_OUT)/wrapper.v
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach side,flat view,$(call views_session,$(side),$(mode),$(corner)))))
	$(PYTHON) scripts/check_views.py check --views $(VIEW_LIBS) --lef $(VIEWS_FOLDER)/jacinth_mls.lef \
	  --def $(VIEWS_TOP_DIR)/final.def --reports $(VIEWS_OUT) --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) \
	  --tolerance-ps $(VIEW_TOLERANCE) --table $(VIEWS_OUT)/ports.rpt

# The planted faults: the slow functional view with the arcs of desc2_ready,
# the worst descriptor output there, 10% longer, the fast one without tdo,
# and the typical one with a misspelt timing type.
VIEWS_FAULT := $(CHECK_DIR)/faults/views

check-views-fault:
	rm -rf $(VIEWS_FAULT) && mkdir -p $(VIEWS_FAULT)
	cp $(VIEW_LIBS) $(VIEWS_FOLDER)/jacinth_mls.lef $(VIEWS_FAULT)/
	$(PYTHON) scripts/check_views.py fault --view $(call view_lib,func,SS) --pin desc2_ready --scale 1.1 \
	  --out $(VIEWS_FAULT)/jacinth_mls_ss.lib
	$(PYTHON) scripts/check_views.py fault --view $(call view_lib,func,FF) --pin tdo --out $(VIEWS_FAULT)/jacinth_mls_ff.lib
	sed '0,/timing_type : rising_edge;/s//timing_type : rising_edges;/' $(call view_lib,func,TT) > $(VIEWS_FAULT)/jacinth_mls_tt.lib
	@$(MAKE) --no-print-directory check-views VIEWS_FOLDER=$(VIEWS_FAULT) VIEWS_OUT=$(VIEWS_FAULT)/check \
	  > $(VIEWS_FAULT)/check.log 2>&1; status=$$?; \
	for line in 'FAIL  func SS desc2_ready out setup' 'FAIL  jacinth_mls_ff.lib: pin tdo missing' \
	            'FAIL  $(VIEWS_FAULT)/jacinth_mls_tt.lib: Warning'; do \
	  if [ $$status -ne 0 ] && grep -q -- "$$line" $(VIEWS_FAULT)/check.log; then \
	    echo "fault views: seen ($$(grep -m1 -- "$$line" $(VIEWS_FAULT)/check.log))"; \
	  else echo "fault views: NOT SEEN, see $(VIEWS_FAULT)/check.log"; exit 1; fi; \
	done

# ==================================================================== all
# Every check runs, and the summary names those that missed.
OWN_CHECKS := check-chains check-scan check-reset-x check-vt check-utilization check-outline \
              check-flat-timing check-clocks check-arrivals check-ir

# The views come from the routed top, so their check joins at the final
# stage.
ifeq ($(CHECK_STAGE),final)
OWN_CHECKS += check-views check-handoff-sdc
endif

# On the final netlists every own check that fails must stand in
# signoff/pending under its own name, and a row whose check passes must go.
PENDING_FILE ?= signoff/pending

checks:
	@mkdir -p $(CHECK_DIR); failed=""; pending=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECK_STAGE=$(CHECK_STAGE) > $(CHECK_DIR)/$$check.log 2>&1 \
	    || failed="$$failed $$check"; \
	  grep -E '^[A-Z ]+ (PASS|FAIL)' $(CHECK_DIR)/$$check.log | tail -2 | sed "s/^/$$check: /"; \
	done; \
	$(if $(filter final,$(CHECK_STAGE)),$(PYTHON) scripts/check_pending.py --pending $(PENDING_FILE) \
	  --checks $(OWN_CHECKS) --failed $$failed || pending=1;) \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	if [ $$pending -ne 0 ]; then echo "CHECKS FAIL: the pending list does not match the checks"; exit 1; fi; \
	echo "CHECKS PASS: $(words $(OWN_CHECKS)) checks on the $(CHECK_STAGE) netlists"

# ============================================================ planted faults
# Each check must fail on its planted fault with the expected line.
FAULT_DIR := $(CHECK_DIR)/faults

# $(call expect_fault,NAME,COMMAND,LINE)
define expect_fault
	@$(2) > $(FAULT_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q -- '$(3)' $(FAULT_DIR)/$(1).log; then \
	  echo "fault $(1): seen ($$(grep -m1 -- '$(3)' $(FAULT_DIR)/$(1).log))"; \
	else echo "fault $(1): NOT SEEN, see $(FAULT_DIR)/$(1).log"; exit 1; fi

endef

CUT_NETLIST  := $(FAULT_DIR)/mls_slice_cut.v
OPEN_NETLIST := $(FAULT_DIR)/mls_slice_open_ready.v

check-faults: $(CELL_MODELS) $(PARASITICS)
	rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	$(PYTHON) scripts/netlist_fault.py chain --netlist $(SLICE_NETLIST) --out $(CUT_NETLIST)
	$(PYTHON) scripts/netlist_fault.py output --netlist $(SLICE_NETLIST) --port desc_ready --out $(OPEN_NETLIST)
	$(call expect_fault,chains,$(MAKE) --no-print-directory check-chains SLICE_NETLIST=$(CUT_NETLIST),FAIL  mls_slice chain 2)
	$(call expect_fault,scan,$(MAKE) --no-print-directory check-scan SLICE_NETLIST=$(CUT_NETLIST) CHECK_DIR=$(FAULT_DIR),FAIL  chain 2)
	$(call expect_fault,reset-x,$(MAKE) --no-print-directory check-reset-x SLICE_NETLIST=$(OPEN_NETLIST) CHECK_DIR=$(FAULT_DIR),FAIL  desc_ready unknown)
	$(call expect_fault,flat-timing,$(MAKE) --no-print-directory check-flat-timing CHECK_MODES=func CHECK_CORNERS=SS \
	  EXTRA_SDC=$(abspath tests/cases/timing/setup_squeeze.sdc) FLAT_DIR=$(FAULT_DIR)/flat,FAIL  func SS: setup slack)
	$(call expect_fault,clocks,$(MAKE) --no-print-directory check-clocks FLAT_DIR=tests/cases/clocks CHECK_CORNERS=SS,FAIL  SS clk_core)
	$(call expect_fault,arrivals,$(MAKE) --no-print-directory check-arrivals FLAT_DIR=tests/cases/arrivals CHECK_CORNERS=SS,FAIL  SS clk_core: slices)
	$(call expect_fault,pending,$(PYTHON) scripts/check_pending.py --pending tests/cases/pending/stale \
	  --checks check-flat-timing check-ir --failed check-ir,FAIL  check-flat-timing is listed but passed)
	$(call expect_fault,utilization,$(MAKE) --no-print-directory check-utilization SLICE_DEF=tests/cases/utilization/crowded.def,UTILIZATION FAIL: )
	$(call expect_fault,vt,$(MAKE) --no-print-directory check-vt SLICE_NETLIST=tests/cases/vt/slvt_heavy.v,FAIL  mls_slice: SLVT)
	$(call expect_fault,outline,$(MAKE) --no-print-directory check-outline TOP_DEF=tests/cases/outline/misplaced.def,FAIL  u_slice2 stands in)
	$(call expect_fault,ir,$(MAKE) --no-print-directory check-ir SLICE_REPORT=tests/cases/ir/slice_over.json \
	  TOP_REPORT=tests/cases/ir/top.json,FAIL  VDD:)
	@$(MAKE) --no-print-directory check-views-fault
	@$(MAKE) --no-print-directory check-handoff-sdc-fault
	@echo "FAULTS SEEN: every check failed on its planted fault"
