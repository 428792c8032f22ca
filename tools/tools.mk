# ============================================================================
# tools.mk - synthesis, layout and equivalence commands
# ============================================================================

GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

# The equivalence checker refuses paths through a link, and build/ is one.
REAL_BUILD = $(realpath build)

# ================================================================ synthesis
# $(call synthesize,LEVEL)
define synthesize
	mkdir -p build/$(1)
	SYNTH_TOP='$(1)' SYNTH_OUT='build/$(1)' SYNTH_SDC='$(SDC_$(1))' \
	SYNTH_LIBS='$(LIBS_$(1))' SYNTH_BLACKBOX='$(BLACKBOX_$(1))' SYNTH_RTL='$(RTL_$(1))' \
	SYNTH_DONT_USE='$(DONT_USE_CELLS_FLOW)' SYNTH_THREADS=$(FLOW_THREADS) \
	TMPDIR=/tmp $(GATESYN) tools/synth.tcl > build/$(1)/synth.log 2>&1 \
	  || { tail -30 build/$(1)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' build/$(1)/synth.log
endef

# ================================================================== layout
# The flow runs on laypnr from gatesyn's netlist. Make is told that the
# netlist and its constraints are up to date, or each call redoes them. The
# constraints are sourced from their own folder, since they read their
# neighbours.
# The tree builder's bounds on skew and on clock-pin slew at the slow
# corner, in ps, go to the flow's CTS_ARGS.
CLOCK_TREE_LIMITS ?= -max_skew 25 -max_slew 60

# $(call layout,LEVEL,TARGETS)
define layout
	mkdir -p $(call RESULTS,$(1))
	cp -p build/$(1)/synth.v $(call RESULTS,$(1))/1_2_yosys.v
	echo 'source $(abspath $(SDC_$(1)))' > $(call RESULTS,$(1))/1_2_yosys.sdc
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	  BUILD_DIR=$(abspath build/$(1)) SLICE_DIR=$(abspath build/mls_slice) WORK_HOME=$(abspath build/$(1)/orfs) \
	  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
	  LEVEL_SDC=$(abspath $(SDC_$(1))) CLOCK_TREE_LIMITS='$(CLOCK_TREE_LIMITS)' \
	  DONT_USE_CELLS='$(DONT_USE_CELLS_LAYOUT)' \
	  -o $(abspath $(call RESULTS,$(1)))/1_2_yosys.v -o $(abspath $(call RESULTS,$(1)))/1_2_yosys.sdc \
	  $(foreach target,$(2),$(abspath $(call RESULTS,$(1))/$(target)))
endef

# Steps of the flow by their own make targets (do-6_report, run and the
# like), in the level's environment.
# $(call layout_steps,LEVEL,TARGETS[,VARIABLES])
define layout_steps
	$(3) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	  BUILD_DIR=$(abspath build/$(1)) SLICE_DIR=$(abspath build/mls_slice) WORK_HOME=$(abspath build/$(1)/orfs) \
	  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
	  LEVEL_SDC=$(abspath $(SDC_$(1))) CLOCK_TREE_LIMITS='$(CLOCK_TREE_LIMITS)' \
	  DONT_USE_CELLS='$(DONT_USE_CELLS_LAYOUT)' $(2)
endef

# A script of the level's own, run as a flow stage on the saved stages.
# $(call layout_run,LEVEL,SCRIPT,LOG_STEM,VARIABLES)
layout_run = $(call layout_steps,$(1),RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3) run,$(4))

# A script of OpenROAD commands on one saved stage, with the level's
# libraries (of one corner, SS unless named) and constraints.
# $(call layout_script,LEVEL,ODB,SCRIPT,LOG[,CORNER])
define layout_script
	LEVEL_ODB=$(abspath $(2)) LEVEL_SDC=$(abspath $(SDC_$(1))) BUILD_DIR=$(abspath build/$(1)) \
	LEVEL_LIBS="$(if $(5),$(call corner_libs,$(VT_FLAVOURS),$(5)) $(foreach m,$(MACROS_$(1)),$(KIT_LIB_DIR)/$(m).lib),$(FLOW_LIBS_$(1)))" \
	LEVEL_LEFS='$(FLOW_LEFS_$(1))' \
	$(LAYPNR) -threads $(FLOW_THREADS) -exit $(3) > $(4) 2>&1 || { tail -30 $(4); exit 1; }
endef

# Messages that stop CI: an object that a constraint names and the design
# lacks, or a constraint that acts on nothing (STA warnings), check_setup's
# summary of unconstrained endpoints and ports, any error, and the faults
# that the check script prints itself.
CI_FAIL_PATTERN := \[WARNING STA-[0-9]+\].*(not found|does nothing)|^Warning: There (is|are)|\[ERROR|CHECK FAIL

# $(call ci_verdict,LOG)
define ci_verdict
	! grep -E '$(CI_FAIL_PATTERN)' $(1) || { echo "CI checks failed, see $(1)"; exit 1; }
endef

# ============================================================= equivalence
# The reference is the RTL without the scan outputs, which the RTL ties low
# and the layout drives from the chains; a copy of the netlist loses them
# too. scan_en is held at 0, so that the stitched chains are inert.
# $(call equivalence,LEVEL,NETLIST,CLOCKS,BUDGET_S)
EQ_DIR = $(REAL_BUILD)/$(1)/equivalence
define equivalence
	rm -rf $(call EQ_DIR,$(1))
	mkdir -p $(call EQ_DIR,$(1))/in
	$(GATESYN) ref --top $(1) $(foreach lib,$(LIBS_$(1)),--lib $(lib)) \
	  $(foreach box,$(BLACKBOX_$(1)),--blackbox $(box)) --remove-port scan_out \
	  --findings $(call EQ_DIR,$(1))/in/ref.findings -o $(call EQ_DIR,$(1))/in/ref.v $(RTL_$(1)) \
	  > $(call EQ_DIR,$(1))/ref.log 2>&1 || { tail -20 $(call EQ_DIR,$(1))/ref.log; exit 1; }
	$(PYTHON) tools/drop_ports.py $(2) $(call EQ_DIR,$(1))/in/net.v scan_out
	cp -r build/$(1)/stages $(call EQ_DIR,$(1))/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(FLOW_LIBS_$(1))))]" \
	  "mode: replace" \
	  "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case)' $(call EQ_DIR,$(1))/in/ref.findings && echo dont_care || echo free)" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(3))]" \
	  $(if $(word 2,$(3)),"control_rule: off") \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: $(4)" \
	  "threads: $(FLOW_THREADS)" \
	  "report_json: report.json" \
	  > $(call EQ_DIR,$(1))/job.yaml
	cd $(call EQ_DIR,$(1)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence of $(1): exit $$status"; exit 1; fi
endef

comma := ,
space := $(empty) $(empty)
