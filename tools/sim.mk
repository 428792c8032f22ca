# ============================================================================
# sim.mk - testbench, Poppy and reference model targets
# ============================================================================

VERILATOR ?= verilator
POPPY     ?= poppy
PYTHON    ?= python3
SIM_BUILD ?= build/tb
PERIOD_NS ?= 1.111
SEED      ?= 1

# ----------------------------------------------------------------- sources
# BENCH_RTL_DIR=build/eco/rtl takes the design's files from a copy of rtl/,
# and BENCH_RTL on the command line replaces the whole list. BENCH_TB_DIR
# does the same for the testbench and its includes.
BENCH_RTL_DIR ?= rtl
BENCH_TB_DIR  ?= tb
ifeq ($(RTL_jacinth_mls),)
BENCH_RTL := $(patsubst rtl/%,$(BENCH_RTL_DIR)/%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
else
BENCH_RTL := $(patsubst rtl/%,$(BENCH_RTL_DIR)/%,$(RTL_jacinth_mls))
endif
BENCH_MODELS := sim/fakeram_256x64.sv sim/fakeram7_256x32.sv sim/ICGx1_ASAP7_75t_L.sv
BENCH_FILES  := $(BENCH_TB_DIR)/jacinth_tb_pkg.sv $(BENCH_TB_DIR)/jacinth_tb.sv
BENCH_DEPS   := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(wildcard $(BENCH_TB_DIR)/*.svh sim/*.svh)
BENCH_LIST   := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)

# The runs of the sign-off bench, as design.json lists them, one plusarg
# word each
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')

# Runs whose traces the reference model replays
MODEL_RUNS := +test=workload +test=pressure,ready_edges

# Runs whose windows the idle-link classification reads
CLASSIFY_RUNS := +test=dup_heavy +test=workload +test=dup_skew

.PHONY: bench bench-poppy classify model-check model-check-corrupt

# ================================================================ Verilator
BENCH_PROGRAM := $(SIM_BUILD)/verilator/bench

# Sources older than the file list would not rebuild the bench when the list
# itself changes, so a list that differs from the one on disk is remade.
ifneq ($(strip $(file < $(SIM_BUILD)/jacinth_tb.f)),$(strip $(BENCH_LIST)))
.PHONY: $(SIM_BUILD)/jacinth_tb.f
endif

$(SIM_BUILD)/jacinth_tb.f: $(BENCH_DEPS)
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(BENCH_LIST) > $@

$(BENCH_PROGRAM): $(SIM_BUILD)/jacinth_tb.f
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --x-initial unique --x-assign unique -I$(BENCH_TB_DIR) --top-module jacinth_tb \
	  --Mdir $(SIM_BUILD)/verilator -o bench -j 4 -CFLAGS -O1 \
	  -f $(SIM_BUILD)/jacinth_tb.f > $(SIM_BUILD)/verilator.log 2>&1 \
	  || { grep %Error $(SIM_BUILD)/verilator.log | head -20; exit 1; }

# $(call bench_verdict,LOG): the last line that is not a figure or a
# simulator report must read BENCH PASS
bench_verdict = grep -v -E '^(FIGURE |- |TRACE )' $(1) | grep -v '^$$' | tail -1 | grep -q '^BENCH PASS$$' \
  && ! grep -q -E 'BENCH FAIL|%Error' $(1)

bench: $(BENCH_PROGRAM)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(SIM_BUILD)/run.$$(echo $$run | tr -d '+' | tr ',' '_').log; \
	  start=$$(date +%s%N); \
	  $(BENCH_PROGRAM) +verilator+seed+1 $$run +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if $(call bench_verdict,$$log); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-44s %s %6d ms  %s\n' "$$run" $$verdict $$milliseconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	exit $$failed

# --------------------------------------------------------- cancel entries
# The same runs from a build that also samples the writes of the cancel
# queues inside the tracker, so that every cancel is held to its wait bound
# from its own entry edge. The sign-off bench reads only the ports, and the
# netlists lack the sampled names, so this build runs on the RTL alone.
.PHONY: bench-entry

ENTRY_BUILD ?= $(SIM_BUILD)-entry

bench-entry:
	@$(MAKE) --no-print-directory bench SIM_BUILD=$(ENTRY_BUILD) BENCH_LIST="+define+CANCEL_ENTRY_PROBE $(BENCH_LIST)"

# ------------------------------------------------------- idle-link classes
# Each run must pass and print the CLASS lines of its own window.
classify: $(BENCH_PROGRAM)
	@failed=0; \
	for run in $(CLASSIFY_RUNS); do \
	  name=$${run#+test=}; \
	  log=$(SIM_BUILD)/classify.$$name.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_PROGRAM) +verilator+seed+1 $$run +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if $(call bench_verdict,$$log); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  if ! grep -q "^CLASS $$name " $$log; then verdict="$$verdict, no CLASS lines"; failed=1; fi; \
	  printf '%-18s %s %6d ms  %s\n' "$$run" "$$verdict" $$milliseconds $$log; \
	  grep '^CLASS ' $$log; \
	done; \
	exit $$failed

# ================================================================== Poppy
$(SIM_BUILD)/poppy.f: $(SIM_BUILD)/jacinth_tb.f
	{ cat $<; echo '+incdir+$(BENCH_TB_DIR)'; } > $@

bench-poppy: $(SIM_BUILD)/poppy.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(SIM_BUILD)/poppy.$$(echo $$run | tr -d '+' | tr ',' '_').log; \
	  $(POPPY) sim -f $(SIM_BUILD)/poppy.f --top jacinth_tb --seed $(SEED) $$run +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && $(call bench_verdict,$$log); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-44s %s  %s\n' "$$run" $$verdict "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	exit $$failed

# ======================================================== reference model
model-check: $(BENCH_PROGRAM)
	@failed=0; \
	for run in $(MODEL_RUNS); do \
	  log=$(SIM_BUILD)/trace.$$(echo $$run | tr -d '+' | tr ',' '_').log; \
	  $(BENCH_PROGRAM) +verilator+seed+1 $$run +trace +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  $(call bench_verdict,$$log) || { echo "$$run: the bench itself failed, see $$log"; failed=1; }; \
	  $(PYTHON) model/jacinth_model.py $$log || failed=1; \
	done; \
	exit $$failed

# The model must reject a trace in which one copy's airtime is changed.
model-check-corrupt: model-check
	mkdir -p $(SIM_BUILD)/corrupt
	$(PYTHON) model/corrupt_trace.py $(SIM_BUILD)/trace.test=workload.log $(SIM_BUILD)/corrupt/trace.test=workload.log
	! $(PYTHON) model/jacinth_model.py $(SIM_BUILD)/corrupt/trace.test=workload.log
