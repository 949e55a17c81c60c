# ==============================================================================
# trace.mk : port traces of release 1.2 and the current RTL
# ==============================================================================

POPPY     ?= poppy
TRACE_DIR := $(BUILD_DIR)/trace

# Release 1.2's RTL, as folded into main
TRACE_RELEASE_COMMIT := f1d6785

TRACE_PERIOD      ?= 0.9042
TRACE_FAST_PERIOD ?= 0.7398
TRACE_TREE        ?= .
TRACE_JOBS        ?= 4
TRACE_THREADS     ?= 2
TRACE_SECONDS     ?= 120

TRACE_MODELS      := model/macros/fakeram_256x64.sv model/macros/fakeregfile_128x64.sv model/cells/ICGx1_ASAP7_75t_L.sv
TRACE_BENCH_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

# Plusargs of each bench run, with commas for spaces
comma          := ,
TRACE_PLUSARGS := $(shell $(PYTHON) -c "import json; print(' '.join(p.replace(' ', ',') for p in json.load(open('design.json'))['bench']['plusargs']))")
TRACE_RUNS     := $(shell $(PYTHON) -c "import json; print(' '.join(p.split()[0].removeprefix('+test=') for p in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: trace-compare trace-compare-selftest

# ------------------------------------------------------------------------------
# One bench run with its port trace
# ------------------------------------------------------------------------------

# Targets are $(TRACE_DIR)/SET/SIDE/PERIOD/RUN.status, and each side compiles
# the RTL files that its own design.json lists from SET/SIDE/tree. The
# status file holds the exit status, 124 for a time-out, so that the
# comparison reports every run.
trace_word = $(word $(1),$(subst /, ,$*))

$(TRACE_DIR)/%.status:
	mkdir -p $(@D)
	tree=$(TRACE_DIR)/$(call trace_word,1)/$(call trace_word,2)/tree; \
	rtl_files=$$($(PYTHON) -c "import json, sys; print(' '.join(sys.argv[1] + '/' + name for name in json.load(open(sys.argv[1] + '/design.json'))['files']))" $$tree); \
	timeout $(TRACE_SECONDS) $(POPPY) sim $(TRACE_MODELS) $$rtl_files $(TRACE_BENCH_FILES) tests/trace/prach_trace.sv -I tb \
	    --top prach_tb --threads $(TRACE_THREADS) --build-threads $(TRACE_THREADS) --seed 1 \
	    $(subst $(comma), ,$(filter +test=$(call trace_word,4) +test=$(call trace_word,4)$(comma)%,$(TRACE_PLUSARGS))) \
	    +period_ns=$(call trace_word,3) +trace_file=$(basename $@).trace > $(basename $@).log 2>&1; \
	echo $$? > $@

# $(call trace_release,SET) takes release 1.2's RTL from the history
define trace_release
mkdir -p $(TRACE_DIR)/$(1)/release_1.2/tree
set -o pipefail; git archive $(TRACE_RELEASE_COMMIT) rtl design.json | tar -x -C $(TRACE_DIR)/$(1)/release_1.2/tree
endef

# ------------------------------------------------------------------------------
# Release 1.2 against the current RTL
# ------------------------------------------------------------------------------

# The current RTL is copied first, so that every run sees the same files
TRACE_COMPARE_RUNS := $(foreach side,release_1.2 current,$(foreach period,$(TRACE_PERIOD) $(TRACE_FAST_PERIOD), \
                          $(foreach run,$(TRACE_RUNS),$(TRACE_DIR)/compare/$(side)/$(period)/$(run).status)))

trace-compare:
	rm -rf $(TRACE_DIR)/compare
	$(call trace_release,compare)
	mkdir -p $(TRACE_DIR)/compare/current/tree
	cp -r $(TRACE_TREE)/rtl $(TRACE_TREE)/design.json $(TRACE_DIR)/compare/current/tree
	$(MAKE) --no-print-directory -j $(TRACE_JOBS) $(TRACE_COMPARE_RUNS)
	set -o pipefail; \
	$(PYTHON) scripts/compare_traces.py --reference $(TRACE_DIR)/compare/release_1.2 --current $(TRACE_DIR)/compare/current \
	    --reference-label "release 1.2" --current-label current --periods $(TRACE_PERIOD) $(TRACE_FAST_PERIOD) --jobs $(TRACE_JOBS) \
	    | tee $(TRACE_DIR)/compare/result.txt

# ------------------------------------------------------------------------------
# The comparison on a deliberate bug
# ------------------------------------------------------------------------------

# Must end in a difference on ahb_hrdata and in nothing else, since a run
# that failed for another reason would show a broken check instead
TRACE_SELFTEST_RUNS := $(foreach side,release_1.2 deliberate_bug, \
                           $(foreach run,$(TRACE_RUNS),$(TRACE_DIR)/selftest/$(side)/$(TRACE_PERIOD)/$(run).status))
TRACE_SELFTEST_RESULT := $(TRACE_DIR)/selftest/result.txt

trace-compare-selftest:
	rm -rf $(TRACE_DIR)/selftest
	$(call trace_release,selftest)
	mkdir -p $(TRACE_DIR)/selftest/deliberate_bug/tree
	cp -r $(TRACE_TREE)/rtl $(TRACE_TREE)/design.json $(TRACE_DIR)/selftest/deliberate_bug/tree
	patch --batch --forward --quiet -p1 -d $(TRACE_DIR)/selftest/deliberate_bug/tree < tests/trace/deliberate_bug.patch
	$(MAKE) --no-print-directory -j $(TRACE_JOBS) $(TRACE_SELFTEST_RUNS)
	$(PYTHON) scripts/compare_traces.py --reference $(TRACE_DIR)/selftest/release_1.2 \
	    --current $(TRACE_DIR)/selftest/deliberate_bug --reference-label "release 1.2" --current-label "deliberate bug" \
	    --periods $(TRACE_PERIOD) --jobs $(TRACE_JOBS) > $(TRACE_SELFTEST_RESULT); \
	status=$$?; cat $(TRACE_SELFTEST_RESULT); \
	if [ $$status -ne 1 ]; then echo "TRACE SELFTEST FAIL: the comparison ended with status $$status"; exit 1; fi; \
	if ! grep -q "^TRACE COMPARE FAIL: run .*, port ahb_hrdata: " $(TRACE_SELFTEST_RESULT); then \
	    echo "TRACE SELFTEST FAIL: no difference on ahb_hrdata"; exit 1; fi; \
	if grep "^TRACE COMPARE FAIL: run " $(TRACE_SELFTEST_RESULT) | grep -qv ", port ahb_hrdata: "; then \
	    echo "TRACE SELFTEST FAIL: a failure other than the difference on ahb_hrdata"; exit 1; fi; \
	echo "TRACE SELFTEST PASS: the deliberate bug shows as a difference on ahb_hrdata"
