# ===========================================================================
# Makefile - model checking of the tracker, window and crossbar
# ===========================================================================

RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16
BUILD   ?= ../build/murphi
THREADS ?= 4
LIMIT   ?= 300

CHECK   = --deadlock-detection stuck

# Without the verifier every model would fail alike, so stop at once.
ifneq ($(filter-out clean,$(or $(MAKECMDGOALS),model)),)
ifeq ($(shell command -v $(RUMUR)),)
$(error $(RUMUR) not found: install the Debian package rumur ('make packages' installs it))
endif
endif

.PHONY: model traces clean
.SECONDARY:

# ---------------------------------------------------------------------------
# Specified models pass, broken variants fail as recorded
# ---------------------------------------------------------------------------

model: $(BUILD)/tracker.pass $(BUILD)/window.pass $(BUILD)/crossbar.pass \
       $(BUILD)/tracker_nostop.fail $(BUILD)/tracker_norestart.fail $(BUILD)/tracker_nofailed.fail \
       $(BUILD)/window_novictim.fail $(BUILD)/crossbar_nowithdraw.fail $(BUILD)/crossbar_cancelwait.fail

# ---------------------------------------------------------------------------
# Broken variants
# ---------------------------------------------------------------------------

$(BUILD)/tracker_nostop.m: tracker.m | $(BUILD)
	sed 's/^\(  KEEP_STOP *: *\)true;/\1false;/' $< > $@
	grep -q '^  KEEP_STOP *: *false;' $@

$(BUILD)/tracker_norestart.m: tracker.m | $(BUILD)
	sed 's/^\(  RESTART *: *\)true;/\1false;/' $< > $@
	grep -q '^  RESTART *: *false;' $@

$(BUILD)/tracker_nofailed.m: tracker.m | $(BUILD)
	sed 's/^\(  FAILED_TRACKED *: *\)true;/\1false;/' $< > $@
	grep -q '^  FAILED_TRACKED *: *false;' $@

$(BUILD)/window_novictim.m: window.m | $(BUILD)
	sed 's/^\(  VICTIM_VISIBLE *: *\)true;/\1false;/' $< > $@
	grep -q '^  VICTIM_VISIBLE *: *false;' $@

$(BUILD)/crossbar_nowithdraw.m: crossbar.m | $(BUILD)
	sed 's/^\(  WITHDRAW *: *\)true;/\1false;/' $< > $@
	grep -q '^  WITHDRAW *: *false;' $@

$(BUILD)/crossbar_cancelwait.m: crossbar.m | $(BUILD)
	sed 's/^\(  CANCEL_PASSES *: *\)true;/\1false;/' $< > $@
	grep -q '^  CANCEL_PASSES *: *false;' $@

# ---------------------------------------------------------------------------
# Verifiers
# ---------------------------------------------------------------------------

$(BUILD)/tracker.c $(BUILD)/window.c $(BUILD)/crossbar.c: $(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) $(CHECK) --output $@ $<

# Broken variants run on one thread, so the trace is a shortest one.
$(BUILD)/window_novictim.c: $(BUILD)/window_novictim.m
	$(RUMUR) --threads 1 $(CHECK) --output $@ $<

$(BUILD)/tracker_nostop.c: $(BUILD)/tracker_nostop.m
	$(RUMUR) --threads 1 $(CHECK) --output $@ $<

$(BUILD)/tracker_norestart.c: $(BUILD)/tracker_norestart.m
	$(RUMUR) --threads 1 $(CHECK) --output $@ $<

$(BUILD)/tracker_nofailed.c: $(BUILD)/tracker_nofailed.m
	$(RUMUR) --threads 1 $(CHECK) --output $@ $<

$(BUILD)/crossbar_nowithdraw.c: $(BUILD)/crossbar_nowithdraw.m
	$(RUMUR) --threads 1 $(CHECK) --output $@ $<

$(BUILD)/crossbar_cancelwait.c: $(BUILD)/crossbar_cancelwait.m
	$(RUMUR) --threads 1 $(CHECK) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

$(BUILD)/%.pass: $(BUILD)/%.bin
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	grep 'states,' $(BUILD)/$*.log
	touch $@

$(BUILD)/tracker_nostop.fail: EXPECT = deadlock
$(BUILD)/tracker_norestart.fail: EXPECT = first acknowledgment of a duplicate without a cancel
$(BUILD)/tracker_nofailed.fail: EXPECT = first acknowledgment of a duplicate without a cancel
$(BUILD)/window_novictim.fail: EXPECT = descriptor reads an entry before its fill
$(BUILD)/crossbar_nowithdraw.fail: EXPECT = copy leaves its link after its own cancel
$(BUILD)/crossbar_cancelwait.fail: EXPECT = deadlock

traces/tracker_nostop.txt: SWITCH = KEEP_STOP
traces/tracker_nostop.txt: SOURCE = tracker.m
traces/tracker_norestart.txt: SWITCH = RESTART
traces/tracker_norestart.txt: SOURCE = tracker.m
traces/tracker_nofailed.txt: SWITCH = FAILED_TRACKED
traces/tracker_nofailed.txt: SOURCE = tracker.m
traces/window_novictim.txt: SWITCH = VICTIM_VISIBLE
traces/window_novictim.txt: SOURCE = window.m
traces/crossbar_nowithdraw.txt: SWITCH = WITHDRAW
traces/crossbar_nowithdraw.txt: SOURCE = crossbar.m
traces/crossbar_cancelwait.txt: SWITCH = CANCEL_PASSES
traces/crossbar_cancelwait.txt: SOURCE = crossbar.m

$(BUILD)/%.fail: $(BUILD)/%.bin
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; test $$? -eq 1
	grep -q '$(EXPECT)' $(BUILD)/$*.log
	grep 'states,' $(BUILD)/$*.log
	touch $@

# ---------------------------------------------------------------------------
# Recorded counterexamples
# ---------------------------------------------------------------------------

traces: traces/tracker_nostop.txt traces/tracker_norestart.txt traces/tracker_nofailed.txt \
        traces/window_novictim.txt traces/crossbar_nowithdraw.txt traces/crossbar_cancelwait.txt

traces/%.txt: $(BUILD)/%.fail
	{ echo "Generated by 'make -C murphi traces' with these commands:"; \
	  printf '%s\n' "  sed 's/^\\(  $(SWITCH) *: *\\)true;/\\1false;/' $(SOURCE) > $*.m"; \
	  echo "  $(RUMUR) --threads 1 $(CHECK) --output $*.c $*.m"; \
	  echo "  $(CC) $(CFLAGS) -o $* $*.c -lpthread"; \
	  echo "  ./$*"; \
	  echo; \
	  sed -n '/error trace for the error/,/End of the error trace/p' $(BUILD)/$*.log \
	    | sed 's|$(abspath $(BUILD))/||g; s|$(BUILD)/||g'; } > $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
