# ============================================================================
# eco.mk - synthesis, layout and equivalence in another build folder
# ============================================================================

# These follow synthesize, layout_steps, layout_script and equivalence in
# tools.mk, with the sources and the level's folder given, so that a copy of
# a released level can be worked on beside it.

# ================================================================ synthesis
# $(call synthesize_into,LEVEL,RTL,FOLDER)
define synthesize_into
	mkdir -p $(3)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(3)' SYNTH_SDC='$(SDC_$(1))' \
	SYNTH_LIBS='$(LIBS_$(1))' SYNTH_BLACKBOX='$(BLACKBOX_$(1))' SYNTH_RTL='$(2)' \
	SYNTH_DONT_USE='$(DONT_USE_CELLS_FLOW)' SYNTH_THREADS=$(FLOW_THREADS) \
	TMPDIR=/tmp $(GATESYN) tools/synth.tcl > $(3)/synth.log 2>&1 \
	  || { tail -30 $(3)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(3)/synth.log
endef

# ================================================================== layout
# $(call layout_steps_in,LEVEL,FOLDER,SLICE_FOLDER,TARGETS[,VARIABLES])
define layout_steps_in
	$(5) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	  BUILD_DIR=$(abspath $(2)) SLICE_DIR=$(abspath $(3)) WORK_HOME=$(abspath $(2)/orfs) \
	  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
	  LEVEL_SDC=$(abspath $(SDC_$(1))) CLOCK_TREE_LIMITS='$(CLOCK_TREE_LIMITS)' \
	  DONT_USE_CELLS='$(DONT_USE_CELLS_LAYOUT)' $(4)
endef

# $(call layout_run_in,LEVEL,FOLDER,SLICE_FOLDER,SCRIPT,LOG_STEM[,VARIABLES])
layout_run_in = $(call layout_steps_in,$(1),$(2),$(3),RUN_SCRIPT=$(abspath $(4)) RUN_LOG_NAME_STEM=$(5) run,$(6))

# $(call layout_script_in,LEVEL,FOLDER,ODB,SCRIPT,LOG,CORNER[,LEFS])
define layout_script_in
	LEVEL_ODB=$(abspath $(3)) LEVEL_SDC=$(abspath $(SDC_$(1))) BUILD_DIR=$(abspath $(2)) \
	LEVEL_LIBS="$(call corner_libs,$(VT_FLAVOURS),$(6)) $(foreach m,$(MACROS_$(1)),$(KIT_LIB_DIR)/$(m).lib)" \
	LEVEL_LEFS='$(or $(7),$(FLOW_LEFS_$(1)))' \
	$(LAYPNR) -threads $(FLOW_THREADS) -exit $(4) > $(5) 2>&1 || { tail -30 $(5); exit 1; }
endef

# ============================================================= equivalence
# The same job as equivalence in tools.mk, against the given RTL, with the
# hints of the synthesis in FOLDER/stages and the job in FOLDER/equivalence.
# $(call equivalence_in,LEVEL,NETLIST,CLOCKS,BUDGET_S,FOLDER,RTL)
EQ_DIR_IN = $(realpath $(1))/equivalence
define equivalence_in
	rm -rf $(call EQ_DIR_IN,$(5))
	mkdir -p $(call EQ_DIR_IN,$(5))/in
	$(GATESYN) ref --top $(1) $(foreach lib,$(LIBS_$(1)),--lib $(lib)) \
	  $(foreach box,$(BLACKBOX_$(1)),--blackbox $(box)) --remove-port scan_out \
	  --findings $(call EQ_DIR_IN,$(5))/in/ref.findings -o $(call EQ_DIR_IN,$(5))/in/ref.v $(6) \
	  > $(call EQ_DIR_IN,$(5))/ref.log 2>&1 || { tail -20 $(call EQ_DIR_IN,$(5))/ref.log; exit 1; }
	$(PYTHON) tools/drop_ports.py $(2) $(call EQ_DIR_IN,$(5))/in/net.v scan_out
	cp -r $(5)/stages $(call EQ_DIR_IN,$(5))/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(FLOW_LIBS_$(1))))]" \
	  "mode: replace" \
	  "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case)' $(call EQ_DIR_IN,$(5))/in/ref.findings && echo dont_care || echo free)" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(3))]" \
	  $(if $(word 2,$(3)),"control_rule: off") \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: $(4)" \
	  "threads: $(FLOW_THREADS)" \
	  "report_json: report.json" \
	  > $(call EQ_DIR_IN,$(5))/job.yaml
	cd $(call EQ_DIR_IN,$(5)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence of $(1) in $(5): exit $$status"; exit 1; fi
endef
