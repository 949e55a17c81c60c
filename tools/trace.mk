# ==============================================================================
# trace.mk : port traces of two RTL releases compared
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
TRACE_BENCH_INCLUDE := tb

# Plusargs of each bench run, with commas for spaces
comma          := ,
TRACE_PLUSARGS := $(shell $(PYTHON) -c "import json; print(' '.join(p.replace(' ', ',') for p in json.load(open('design.json'))['bench']['plusargs']))")
TRACE_RUNS     := $(shell $(PYTHON) -c "import json; print(' '.join(p.split()[0].removeprefix('+test=') for p in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: trace-compare trace-compare-selftest trace-compare-eco trace-compare-eco-selftest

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
	timeout $(TRACE_SECONDS) $(POPPY) sim $(TRACE_MODELS) $$rtl_files $(TRACE_BENCH_FILES) tests/trace/prach_trace.sv -I $(TRACE_BENCH_INCLUDE) \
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

# ------------------------------------------------------------------------------
# Release 1.3 against the patched RTL of release 1.4
# ------------------------------------------------------------------------------

# Release 1.3's RTL, as signed off
TRACE_ECO_COMMIT := 554ca93

# Both sides run the patched bench. Its design file names the copy under the
# default build folder, which follows BUILD_DIR here.
TRACE_ECO_DESIGN   := eco/design.json
TRACE_ECO_BENCH    := $(subst build/eco/src/,$(ECO_SRC)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(TRACE_ECO_DESIGN)'))['bench']['files']))"))
TRACE_ECO_PLUSARGS := $(shell $(PYTHON) -c "import json; print(' '.join(p.replace(' ', ',') for p in json.load(open('$(TRACE_ECO_DESIGN)'))['bench']['plusargs']))")
TRACE_ECO_RUNS     := $(shell $(PYTHON) -c "import json; print(' '.join(p.split()[0].removeprefix('+test=') for p in json.load(open('$(TRACE_ECO_DESIGN)'))['bench']['plusargs']))")

$(TRACE_DIR)/eco/%.status $(TRACE_DIR)/eco_selftest/%.status: TRACE_BENCH_FILES := $(TRACE_ECO_BENCH)
$(TRACE_DIR)/eco/%.status $(TRACE_DIR)/eco_selftest/%.status: TRACE_BENCH_INCLUDE := $(ECO_SRC)/tb
$(TRACE_DIR)/eco/%.status $(TRACE_DIR)/eco_selftest/%.status: TRACE_PLUSARGS := $(TRACE_ECO_PLUSARGS)

# The two VERSION bits that release 1.4 changes, and failing checks of
# release 1.3 that the test patch marks as new expectations. The bench's
# g2_case and g2_end marks bound the trials in which release 1.3 may differ.
TRACE_ECO_OPTIONS := --design $(TRACE_ECO_DESIGN) --eco --mask-read 0x004:9:8 \
                     --accept-prefix "release 1.4 expectation: "

# $(call trace_eco_trees,SET) takes release 1.3's RTL from the history and
# copies the patched RTL with a file list of its own
define trace_eco_trees
mkdir -p $(TRACE_DIR)/$(1)/release_1.3/tree $(TRACE_DIR)/$(1)/patched/tree
set -o pipefail; git archive $(TRACE_ECO_COMMIT) rtl design.json | tar -x -C $(TRACE_DIR)/$(1)/release_1.3/tree
cp -r $(ECO_SRC)/rtl $(TRACE_DIR)/$(1)/patched/tree
$(PYTHON) -c "import json, sys; files = json.load(open(sys.argv[1]))['files']; \
    prefix = 'build/eco/src/'; \
    [sys.exit(f'{name} is not in the patched copy') for name in files if not name.startswith(prefix + 'rtl/')]; \
    json.dump({'files': [name.removeprefix(prefix) for name in files]}, open(sys.argv[2], 'w'), indent=2)" \
    $(TRACE_ECO_DESIGN) $(TRACE_DIR)/$(1)/patched/tree/design.json
endef

TRACE_ECO_STATUS := $(foreach side,release_1.3 patched,$(foreach period,$(TRACE_PERIOD) $(TRACE_FAST_PERIOD), \
                        $(foreach run,$(TRACE_ECO_RUNS),$(TRACE_DIR)/eco/$(side)/$(period)/$(run).status)))

trace-compare-eco: $(ECO_SRC)/applied
	rm -rf $(TRACE_DIR)/eco
	$(call trace_eco_trees,eco)
	$(MAKE) --no-print-directory -j $(TRACE_JOBS) $(TRACE_ECO_STATUS)
	set -o pipefail; \
	$(PYTHON) scripts/compare_traces.py $(TRACE_ECO_OPTIONS) --reference $(TRACE_DIR)/eco/release_1.3 \
	    --current $(TRACE_DIR)/eco/patched --reference-label "release 1.3" --current-label patched \
	    --periods $(TRACE_PERIOD) $(TRACE_FAST_PERIOD) --jobs $(TRACE_JOBS) | tee $(TRACE_DIR)/eco/result.txt

# ------------------------------------------------------------------------------
# The release comparison on three bad inputs
# ------------------------------------------------------------------------------

# The config run reads VERSION twice. A patched copy whose VERSION bit 10
# differs must fail on ahb_hrdata, and its own bench on the VERSION check.
# Release 1.3 with a failing check that lacks the prefix must fail on that
# check alone, since the masked traces agree.
TRACE_ECO_SELFTEST     := $(TRACE_DIR)/eco_selftest
TRACE_ECO_SELFTEST_RUN := config
TRACE_ECO_SELFTEST_STATUS := $(foreach side,release_1.3 release_1.3_stray patched deliberate_bug, \
                                 $(TRACE_ECO_SELFTEST)/$(side)/$(TRACE_PERIOD)/$(TRACE_ECO_SELFTEST_RUN).status)
TRACE_ECO_SELFTEST_WHERE := run $(TRACE_ECO_SELFTEST_RUN) at $(TRACE_PERIOD) ns
TRACE_ECO_BUG_LINE   := TRACE COMPARE ECO FAIL: $(TRACE_ECO_SELFTEST_WHERE), time [0-9]+ ps, port ahb_hrdata: \
                        release 1\.3 32'h00010102, deliberate bug 32'h00010602, outside every G2 case; \
                        deliberate bug bench run did not end in BENCH PASS
TRACE_ECO_STRAY_LINE := TRACE COMPARE ECO FAIL: $(TRACE_ECO_SELFTEST_WHERE), release 1\.3 run has 1 failure \
                        without the prefix, first: \[[0-9]+\] ERROR: stray check outside the release 1\.4 expectations

# Both RTLs under a copy of the patched bench that closes the G2 case of the
# ahb_reset run at its g2_case mark. The known difference of release 1.3 then
# lies outside every G2 case and must fail the run.
TRACE_ECO_MARKS       := $(TRACE_DIR)/eco_selftest_marks
TRACE_ECO_MARKS_RUN   := ahb_reset
TRACE_ECO_MARKS_STATUS := $(foreach side,release_1.3 patched,$(TRACE_ECO_MARKS)/$(side)/$(TRACE_PERIOD)/$(TRACE_ECO_MARKS_RUN).status)
TRACE_ECO_MARKS_LINE  := TRACE COMPARE ECO FAIL: run $(TRACE_ECO_MARKS_RUN) at $(TRACE_PERIOD) ns, time [0-9]+ ps, \
                         port spec_tready: release 1\.3 1'b1, patched 1'b0, outside every G2 case

$(TRACE_ECO_MARKS)/%.status: TRACE_BENCH_FILES := $(subst $(ECO_SRC)/tb/,$(TRACE_ECO_MARKS)/tb/,$(TRACE_ECO_BENCH))
$(TRACE_ECO_MARKS)/%.status: TRACE_BENCH_INCLUDE := $(TRACE_ECO_MARKS)/tb
$(TRACE_ECO_MARKS)/%.status: TRACE_PLUSARGS := $(TRACE_ECO_PLUSARGS)

# $(call trace_eco_expect,RESULT,LINE) passes when the comparison failed with
# exactly that run line and its total
define trace_eco_expect
status=$$?; cat $(1); \
if [ $$status -ne 1 ]; then echo "TRACE ECO SELFTEST FAIL: $(notdir $(1)) ended with status $$status"; exit 1; fi; \
if [ "$$(grep -c "^TRACE COMPARE ECO FAIL: run " $(1))" -ne 1 ] || ! grep -Eq "^$(2)$$" $(1); then \
    echo "TRACE ECO SELFTEST FAIL: $(notdir $(1)) does not hold the expected failure alone"; exit 1; fi; \
if ! grep -q "^TRACE COMPARE ECO FAIL: 1 of 1 runs differ" $(1); then \
    echo "TRACE ECO SELFTEST FAIL: $(notdir $(1)) has no total"; exit 1; fi
endef

trace-compare-eco-selftest: $(ECO_SRC)/applied
	rm -rf $(TRACE_ECO_SELFTEST) $(TRACE_ECO_MARKS)
	$(call trace_eco_trees,eco_selftest)
	$(call trace_eco_trees,$(notdir $(TRACE_ECO_MARKS)))
	cp -r $(ECO_SRC)/tb $(TRACE_ECO_MARKS)/tb
	patch --batch --forward --quiet -p1 -d $(TRACE_ECO_MARKS) < tests/trace/eco_g2_closed_early.patch
	mkdir -p $(TRACE_ECO_SELFTEST)/deliberate_bug $(TRACE_ECO_SELFTEST)/release_1.3_stray
	cp -r $(TRACE_ECO_SELFTEST)/patched/tree $(TRACE_ECO_SELFTEST)/deliberate_bug/tree
	patch --batch --forward --quiet -p1 -d $(TRACE_ECO_SELFTEST)/deliberate_bug/tree < tests/trace/eco_version_bug.patch
	cp -r $(TRACE_ECO_SELFTEST)/release_1.3/tree $(TRACE_ECO_SELFTEST)/release_1.3_stray/tree
	cp tests/trace/stray_check.sv $(TRACE_ECO_SELFTEST)/release_1.3_stray/tree/rtl
	$(PYTHON) -c "import json, sys; design = json.load(open(sys.argv[1])); design['files'].append('rtl/stray_check.sv'); \
	    json.dump(design, open(sys.argv[1], 'w'), indent=2)" $(TRACE_ECO_SELFTEST)/release_1.3_stray/tree/design.json
	$(MAKE) --no-print-directory -j $(TRACE_JOBS) $(TRACE_ECO_SELFTEST_STATUS) $(TRACE_ECO_MARKS_STATUS)
	$(PYTHON) scripts/compare_traces.py $(TRACE_ECO_OPTIONS) --reference $(TRACE_ECO_SELFTEST)/release_1.3 \
	    --current $(TRACE_ECO_SELFTEST)/deliberate_bug --reference-label "release 1.3" --current-label "deliberate bug" \
	    --periods $(TRACE_PERIOD) --tests $(TRACE_ECO_SELFTEST_RUN) > $(TRACE_ECO_SELFTEST)/version_bug.txt; \
	$(call trace_eco_expect,$(TRACE_ECO_SELFTEST)/version_bug.txt,$(TRACE_ECO_BUG_LINE))
	$(PYTHON) scripts/compare_traces.py $(TRACE_ECO_OPTIONS) --reference $(TRACE_ECO_SELFTEST)/release_1.3_stray \
	    --current $(TRACE_ECO_SELFTEST)/patched --reference-label "release 1.3" --current-label patched \
	    --periods $(TRACE_PERIOD) --tests $(TRACE_ECO_SELFTEST_RUN) > $(TRACE_ECO_SELFTEST)/stray_check.txt; \
	$(call trace_eco_expect,$(TRACE_ECO_SELFTEST)/stray_check.txt,$(TRACE_ECO_STRAY_LINE))
	$(PYTHON) scripts/compare_traces.py $(TRACE_ECO_OPTIONS) --reference $(TRACE_ECO_MARKS)/release_1.3 \
	    --current $(TRACE_ECO_MARKS)/patched --reference-label "release 1.3" --current-label patched \
	    --periods $(TRACE_PERIOD) --tests $(TRACE_ECO_MARKS_RUN) > $(TRACE_ECO_MARKS)/closed_early.txt; \
	$(call trace_eco_expect,$(TRACE_ECO_MARKS)/closed_early.txt,$(TRACE_ECO_MARKS_LINE))
	echo "TRACE ECO SELFTEST PASS: bit 10 of VERSION shows on ahb_hrdata, a failure of release 1.3 without the prefix is refused," \
	     "and the G2 difference outside its marks fails"
