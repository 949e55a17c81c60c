# ==============================================================================
# trace.mk : port traces of two RTL trees compared
# ==============================================================================

POPPY     ?= poppy
TRACE_DIR := $(BUILD_DIR)/trace

TRACE_PERIODS ?= 0.9042 0.7398
TRACE_JOBS    ?= 4
TRACE_THREADS ?= 2
TRACE_SECONDS ?= 60

# One bench serves both designs, and the comparison refuses two design files
# whose benches differ
TRACE_BENCH_FILES   := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
TRACE_BENCH_INCLUDE := tb
TRACE_CELLS         := model/cells/ICGx1_ASAP7_75t_L.sv

# Plusargs of each bench run, with commas for spaces
comma          := ,
TRACE_PLUSARGS := $(shell $(PYTHON) -c "import json; print(' '.join(p.replace(' ', ',') for p in json.load(open('design.json'))['bench']['plusargs']))")
TRACE_RUNS     := $(shell $(PYTHON) -c "import json; print(' '.join(p.split()[0].removeprefix('+test=') for p in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: trace-compare-b trace-compare-b-selftest

# ------------------------------------------------------------------------------
# One bench run with its port trace
# ------------------------------------------------------------------------------

# Targets are $(TRACE_DIR)/SET/SIDE/PERIOD/RUN.status. Each side compiles the
# RTL files that SET/SIDE/tree/design.json lists, and the model of each macro
# that it names from the tree's model/macros or model/macros_b. The status
# file holds the exit status, 124 for a time-out, so that the comparison
# reports every run.
trace_word = $(word $(1),$(subst /, ,$*))

TRACE_TREE_FILES = $(PYTHON) -c "import json, pathlib, sys; \
    tree = pathlib.Path(sys.argv[1]); design = json.load(open(tree / 'design.json')); \
    models = [next((str(path) for path in (tree / 'model' / folder / f'{name}.sv' for folder in ('macros', 'macros_b')) \
                    if path.is_file()), None) for name in design['macros']]; \
    None in models and sys.exit(f'{tree}: no model of a macro in {design[\"macros\"]}'); \
    print(' '.join(models + [str(tree / name) for name in design['files']]))"

$(TRACE_DIR)/%.status:
	mkdir -p $(@D)
	tree=$(TRACE_DIR)/$(call trace_word,1)/$(call trace_word,2)/tree; \
	files=$$($(TRACE_TREE_FILES) $$tree 2> $(basename $@).log) || { echo 1 > $@; exit 0; }; \
	timeout $(TRACE_SECONDS) $(POPPY) sim $(TRACE_CELLS) $$files $(TRACE_BENCH_FILES) tests/trace/prach_trace.sv \
	    -I $(TRACE_BENCH_INCLUDE) --top prach_tb --threads $(TRACE_THREADS) --build-threads $(TRACE_THREADS) --seed 1 \
	    $(subst $(comma), ,$(filter +test=$(call trace_word,4) +test=$(call trace_word,4)$(comma)%,$(TRACE_PLUSARGS))) \
	    +period_ns=$(call trace_word,3) +trace_file=$(basename $@).trace > $(basename $@).log 2>&1; \
	echo $$? > $@

# $(call trace_tree,SET,SIDE,DESIGN) copies the RTL and the macro models,
# with DESIGN as the tree's design.json, so that every run sees the same files
define trace_tree
mkdir -p $(TRACE_DIR)/$(1)/$(2)/tree/model
cp -r rtl rtl_b $(TRACE_DIR)/$(1)/$(2)/tree
cp -r model/macros model/macros_b $(TRACE_DIR)/$(1)/$(2)/tree/model
cp $(3) $(TRACE_DIR)/$(1)/$(2)/tree/design.json
endef

# ------------------------------------------------------------------------------
# 4:1 RTL against B's RTL
# ------------------------------------------------------------------------------

TRACE_B_RUNS := $(foreach side,prach prach_b,$(foreach period,$(TRACE_PERIODS), \
                    $(foreach run,$(TRACE_RUNS),$(TRACE_DIR)/compare_b/$(side)/$(period)/$(run).status)))

trace-compare-b:
	rm -rf $(TRACE_DIR)/compare_b
	$(call trace_tree,compare_b,prach,design.json)
	$(call trace_tree,compare_b,prach_b,design_b.json)
	$(MAKE) --no-print-directory -j $(TRACE_JOBS) $(TRACE_B_RUNS)
	set -o pipefail; \
	$(PYTHON) scripts/compare_traces.py --reference $(TRACE_DIR)/compare_b/prach --current $(TRACE_DIR)/compare_b/prach_b \
	    --reference-design $(TRACE_DIR)/compare_b/prach/tree/design.json \
	    --current-design $(TRACE_DIR)/compare_b/prach_b/tree/design.json \
	    --reference-label 4:1 --current-label B --periods $(TRACE_PERIODS) --jobs $(TRACE_JOBS) \
	    | tee $(TRACE_DIR)/compare_b/result.txt

# ------------------------------------------------------------------------------
# The comparison on a deliberate bug
# ------------------------------------------------------------------------------

# B's tree with the deliberate bug must differ from the 4:1 RTL on ahb_hrdata
# in at least one run and in nothing else, since a run that failed for
# another reason would show a broken check instead
TRACE_SELFTEST_PERIOD := 0.9042
TRACE_SELFTEST_PATCH  := tests/trace/deliberate_bug.patch
TRACE_SELFTEST_DIR    := $(TRACE_DIR)/selftest_b
TRACE_SELFTEST_RUNS   := $(foreach side,prach prach_b, \
                             $(foreach run,$(TRACE_RUNS),$(TRACE_SELFTEST_DIR)/$(side)/$(TRACE_SELFTEST_PERIOD)/$(run).status))
TRACE_SELFTEST_RESULT := $(TRACE_SELFTEST_DIR)/result.txt
TRACE_SELFTEST_LINE   := ^TRACE COMPARE FAIL: run [a-z_]+ at $(TRACE_SELFTEST_PERIOD) ns, time [0-9]+ ps, \
                         port ahb_hrdata: 4:1 32'h[0-9a-f]{8}, B 32'h[0-9a-f]{8}$$

trace-compare-b-selftest:
	rm -rf $(TRACE_SELFTEST_DIR)
	$(call trace_tree,selftest_b,prach,design.json)
	$(call trace_tree,selftest_b,prach_b,design_b.json)
	patch --batch --forward --quiet -p1 -d $(TRACE_SELFTEST_DIR)/prach_b/tree < $(TRACE_SELFTEST_PATCH)
	$(MAKE) --no-print-directory -j $(TRACE_JOBS) $(TRACE_SELFTEST_RUNS)
	$(PYTHON) scripts/compare_traces.py --reference $(TRACE_SELFTEST_DIR)/prach --current $(TRACE_SELFTEST_DIR)/prach_b \
	    --reference-design $(TRACE_SELFTEST_DIR)/prach/tree/design.json \
	    --current-design $(TRACE_SELFTEST_DIR)/prach_b/tree/design.json \
	    --reference-label 4:1 --current-label B --periods $(TRACE_SELFTEST_PERIOD) --jobs $(TRACE_JOBS) \
	    > $(TRACE_SELFTEST_RESULT); \
	status=$$?; cat $(TRACE_SELFTEST_RESULT); \
	runs=$$(grep -c "^TRACE COMPARE FAIL: run " $(TRACE_SELFTEST_RESULT)); \
	expected=$$(grep -Ec "$(TRACE_SELFTEST_LINE)" $(TRACE_SELFTEST_RESULT)); \
	if [ $$status -ne 1 ]; then echo "TRACE SELFTEST B FAIL: the comparison ended with status $$status"; exit 1; fi; \
	if [ $$expected -eq 0 ]; then echo "TRACE SELFTEST B FAIL: no difference on ahb_hrdata"; exit 1; fi; \
	if [ $$runs -ne $$expected ]; then \
	    echo "TRACE SELFTEST B FAIL: $$runs failed runs, $$expected of them by the difference on ahb_hrdata alone"; exit 1; fi; \
	if ! grep -Eq "^TRACE COMPARE FAIL: $$expected of [0-9]+ runs differ or did not complete" $(TRACE_SELFTEST_RESULT); then \
	    echo "TRACE SELFTEST B FAIL: no total of $$expected failed runs"; exit 1; fi; \
	echo "TRACE SELFTEST B PASS: the deliberate bug in B's tree shows as a difference on ahb_hrdata alone, in $$expected of the runs"
