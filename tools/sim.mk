# ==============================================================================
# sim.mk : simulator recipes for the unit and top-level benches
# ==============================================================================

POPPY       ?= poppy
SIM_DIR     := $(BUILD_DIR)/sim
UNIT_BENCHES := $(patsubst tests/unit/%.f,%,$(wildcard tests/unit/*.f))
BENCH_FILES := $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_RUNS  := workload backpressure pause resets reset_cdc config saturation zones framing occasions random ahb_reset
SEED        ?= 1

.PHONY: units bench $(addprefix unit-,$(UNIT_BENCHES)) $(addprefix bench-,$(BENCH_RUNS))

# Unit benches: each file list names its bench last
units: $(addprefix unit-,$(UNIT_BENCHES))

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	mkdir -p $(SIM_DIR)/units
	top=$$(basename $$(tail -1 tests/unit/$*.f) .sv); \
	$(POPPY) sim -f tests/unit/$*.f --top $$top --seed $(SEED) > $(SIM_DIR)/units/$*.log 2>&1; \
	status=$$?; tail -3 $(SIM_DIR)/units/$*.log; exit $$status

# Top-level bench in the four-state simulator, one run a plusarg set
bench: $(addprefix bench-,$(BENCH_RUNS))

$(addprefix bench-,$(BENCH_RUNS)): bench-%:
	mkdir -p $(SIM_DIR)/bench
	$(POPPY) sim model/macros/fakeram_256x64.sv model/macros/fakeregfile_128x64.sv model/cells/ICGx1_ASAP7_75t_L.sv \
	  $(BENCH_FILES) -I tb --top prach_tb --seed $(SEED) +test=$* +seed=$(SEED) +period_ns=0.9042 > $(SIM_DIR)/bench/$*.log 2>&1; \
	status=$$?; tail -3 $(SIM_DIR)/bench/$*.log; grep -q "^BENCH PASS" $(SIM_DIR)/bench/$*.log && exit $$status || exit 1

# ------------------------------------------------------------------------------
# Full sweep
# ------------------------------------------------------------------------------

# The 138-root sweep with a detection in every zone, which the specification
# quotes, outside the bench's twelve runs
FULL_SWEEP_DIR := $(SIM_DIR)/full_sweep

.PHONY: full-sweep
full-sweep:
	mkdir -p $(FULL_SWEEP_DIR)
	$(POPPY) sim model/macros/fakeram_256x64.sv model/macros/fakeregfile_128x64.sv model/cells/ICGx1_ASAP7_75t_L.sv \
	  $(BENCH_FILES) -I tb --top prach_tb --seed $(SEED) +test=full_sweep +period_ns=0.9042 > $(FULL_SWEEP_DIR)/full_sweep.log 2>&1; \
	status=$$?; grep -E "FIGURE|full_sweep|BENCH" $(FULL_SWEEP_DIR)/full_sweep.log | tail -8; \
	grep -q "^BENCH PASS" $(FULL_SWEEP_DIR)/full_sweep.log && exit $$status || exit 1

# ------------------------------------------------------------------------------
# Release 1.4
# ------------------------------------------------------------------------------

SIM_THREADS ?= 4

# Every unit bench on the patched copy, with its file list pointed there, and
# the unit benches that release 1.4 adds
ECO_UNIT_DIR     := $(SIM_DIR)/eco_units
ECO_UNIT_BENCHES := $(UNIT_BENCHES) $(patsubst eco/tests/%.f,%,$(wildcard eco/tests/*.f))

.PHONY: eco-units $(addprefix eco-unit-,$(ECO_UNIT_BENCHES))

eco-units: $(addprefix eco-unit-,$(ECO_UNIT_BENCHES))

$(addprefix eco-unit-,$(ECO_UNIT_BENCHES)): eco-unit-%: $(ECO_SRC)/applied
	mkdir -p $(ECO_UNIT_DIR)
	list=$$(ls tests/unit/$*.f eco/tests/$*.f 2> /dev/null | head -1); \
	sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' -e 's#^tests/#$(ECO_SRC)/tests/#' $$list > $(ECO_UNIT_DIR)/$*.f; \
	top=$$(basename $$(tail -1 $$list) .sv); \
	$(POPPY) sim -f $(ECO_UNIT_DIR)/$*.f --top $$top --threads $(SIM_THREADS) --seed $(SEED) > $(ECO_UNIT_DIR)/$*.log 2>&1; \
	status=$$?; tail -3 $(ECO_UNIT_DIR)/$*.log; exit $$status

# The start capture bench on the patched RTL and on release 1.3's RTL at both
# grades. The patched RTL must pass every case, and release 1.3's RTL must
# fail exactly the cases of class "changed" and pass every other. A run that
# ends without its summary, a case missing on one side or a class that
# differs fails the target. CAPTURE_RTL names another patched RTL to judge.
CAPTURE_DIR     := $(SIM_DIR)/capture_cases
CAPTURE_PERIODS := 0.9042 0.7398
CAPTURE_RTL     ?= $(ECO_SRC)/rtl

.PHONY: capture-cases

capture-cases: $(ECO_SRC)/applied
	rm -rf $(CAPTURE_DIR)
	mkdir -p $(CAPTURE_DIR)
	sed -e 's#^rtl/#$(CAPTURE_RTL)/#' -e 's#^tests/#$(ECO_SRC)/tests/#' eco/tests/prach_start_capture_tb.f > $(CAPTURE_DIR)/patched.f
	sed -e 's#^tests/#$(ECO_SRC)/tests/#' eco/tests/prach_start_capture_tb.f > $(CAPTURE_DIR)/released.f
	failed=0; \
	for period in $(CAPTURE_PERIODS); do \
	  for side in patched released; do \
	    $(POPPY) sim -f $(CAPTURE_DIR)/$$side.f --top prach_start_capture_tb --threads $(SIM_THREADS) \
	      +period_ns=$$period > $(CAPTURE_DIR)/$${side}_$$period.log 2>&1; \
	    echo $$? > $(CAPTURE_DIR)/$${side}_$$period.status; \
	  done; \
	  awk -v period=$$period -v patched_status=$$(cat $(CAPTURE_DIR)/patched_$$period.status) ' \
	    FNR == 1 { side = (FILENAME ~ /patched_/) ? "patched" : "released" } \
	    /^CASE / { if ((side, $$2) in verdict) repeated++; verdict[side, $$2] = $$4; class[side, $$2] = $$3; names[$$2] = 1; count[side]++ } \
	    /^SUMMARY / { summary[side] = $$2 } \
	    END { \
	      bad = 0; \
	      if (patched_status != 0) { print "capture-cases: the patched run at " period " ns exited with " patched_status; bad = 1 } \
	      if (repeated > 0) { print "capture-cases: " repeated " cases reported twice at " period " ns"; bad = 1 } \
	      split("patched released", sides, " "); \
	      for (index_side = 1; index_side <= 2; index_side++) { \
	        side = sides[index_side]; \
	        if (count[side] == 0 || !(side in summary) || summary[side] != count[side]) { \
	          print "capture-cases: the " side " run at " period " ns ended with " count[side] + 0 " CASE lines and summary \"" summary[side] "\""; bad = 1 } \
	      } \
	      for (name in names) { \
	        if (!(("patched", name) in verdict) || !(("released", name) in verdict)) { print "capture-cases: case " name " missing on one side"; bad = 1; continue } \
	        if (class["patched", name] != class["released", name]) { print "capture-cases: case " name " has two classes"; bad = 1; continue } \
	        if (verdict["patched", name] != "PASS") { print "capture-cases: case " name " fails on the patched RTL"; bad = 1 } \
	        expected_verdict = (class["released", name] == "changed") ? "FAIL" : "PASS"; \
	        if (class["released", name] == "changed") changed++; else same++; \
	        if (verdict["released", name] != expected_verdict) { print "capture-cases: case " name " (" class["released", name] ") gives " verdict["released", name] " on release 1.3, expected " expected_verdict; bad = 1 } \
	      } \
	      if (changed == 0) { print "capture-cases: no case of class changed at " period " ns"; bad = 1 } \
	      printf "capture-cases %s ns: %d cases, %d changed and %d same, %s\n", period, count["patched"], changed, same, bad ? "FAIL" : "PASS"; \
	      exit bad \
	    }' $(CAPTURE_DIR)/patched_$$period.log $(CAPTURE_DIR)/released_$$period.log || failed=1; \
	done; \
	exit $$failed
