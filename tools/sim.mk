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
