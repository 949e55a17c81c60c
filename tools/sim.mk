# ==============================================================================
# sim.mk : simulator recipes for the unit and top-level benches
# ==============================================================================

POPPY       ?= poppy
SIM_DIR     := $(BUILD_DIR)/sim
UNIT_BENCHES := $(patsubst tests/unit/%.f,%,$(wildcard tests/unit/*.f))
BENCH_FILES := $(shell $(PYTHON) -c "import json; d = json.load(open('$(DESIGN_FILE)')); print(' '.join(d['files'] + d['bench']['files']))")

# Simulation models of the level's macros: B's 256x128 model sits apart from
# the 4:1 block's models
MACRO_MODELS := $(foreach master,$(MACRO_MASTERS),$(firstword $(wildcard model/macros/$(master).sv model/macros_b/$(master).sv)))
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
	$(POPPY) sim $(MACRO_MODELS) model/cells/ICGx1_ASAP7_75t_L.sv \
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
	$(POPPY) sim $(MACRO_MODELS) model/cells/ICGx1_ASAP7_75t_L.sv \
	  $(BENCH_FILES) -I tb --top prach_tb --seed $(SEED) +test=full_sweep +period_ns=0.9042 > $(FULL_SWEEP_DIR)/full_sweep.log 2>&1; \
	status=$$?; grep -E "FIGURE|full_sweep|BENCH" $(FULL_SWEEP_DIR)/full_sweep.log | tail -8; \
	grep -q "^BENCH PASS" $(FULL_SWEEP_DIR)/full_sweep.log && exit $$status || exit 1

# ------------------------------------------------------------------------------
# Directed cases at both grades
# ------------------------------------------------------------------------------

SIM_THREADS ?= 4

# Unit benches that report one CASE line a case, run at each grade's clk
# period. A run passes only if it exits cleanly, every case passes, and its
# summary counts as many cases as it printed.
CASE_DIR     := $(SIM_DIR)/cases
CASE_PERIODS := 0.9042 0.7398
CASE_BENCHES := prach_start_capture_tb prach_clock_relation_tb prach_reset_done_tb prach_ahb_error_tb \
                prach_result_stall_tb

.PHONY: capture-cases

capture-cases:
	rm -rf $(CASE_DIR)
	mkdir -p $(CASE_DIR)
	failed=0; \
	for bench in $(CASE_BENCHES); do \
	  for period in $(CASE_PERIODS); do \
	    log=$(CASE_DIR)/$${bench}_$$period.log; \
	    $(POPPY) sim -f tests/unit/$$bench.f --top $$bench --threads $(SIM_THREADS) --seed 1 +period_ns=$$period > $$log 2>&1; \
	    status=$$?; \
	    awk -v bench=$$bench -v period=$$period -v status=$$status ' \
	      /^CASE / { cases++; if ($$4 == "PASS") passed++; else { failed_cases++; print "  failed: " $$2 } } \
	      /^SUMMARY / { summary = $$2 } \
	      END { \
	        good = (status == 0 && cases > 0 && passed == cases && summary == cases); \
	        printf "%s at %s ns: %d cases, %d passed, summary \"%s\", exit %d, %s\n", bench, period, cases, passed, summary, status, good ? "PASS" : "FAIL"; \
	        exit !good }' $$log || failed=1; \
	  done; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# B's ingest memory wrapper
# ------------------------------------------------------------------------------

# The plain run must pass. The run with +one_half_write must end with exit 1
# from the wrapper's assertion alone, after the bench reached its end with
# its own checks clean.
UNIT_B_DIR    := $(SIM_DIR)/unit_b
UNIT_B_BENCH  := prach_ram_256x128_tb
UNIT_B_FILES  := tests/unit_b/$(UNIT_B_BENCH).f
UNIT_B_ASSERT := ^ERROR: rtl_b/prach_ram_256x128\.sv:[0-9]+: \[ProcAssertFail\] concurrent assertion failed$$

.PHONY: unit-wrapper-b

unit-wrapper-b:
	rm -rf $(UNIT_B_DIR)
	mkdir -p $(UNIT_B_DIR)
	$(POPPY) sim -f $(UNIT_B_FILES) --top $(UNIT_B_BENCH) --threads 4 --seed 1 > $(UNIT_B_DIR)/plain.log 2>&1; \
	status=$$?; grep -E "^(PASS|ERROR)" $(UNIT_B_DIR)/plain.log | tail -3; \
	if [ $$status -ne 0 ] || ! grep -q "^PASS $(UNIT_B_BENCH): " $(UNIT_B_DIR)/plain.log; then \
	    echo "UNIT WRAPPER B FAIL: the plain run ended with exit $$status"; exit 1; fi
	$(POPPY) sim -f $(UNIT_B_FILES) --top $(UNIT_B_BENCH) --threads 4 --seed 1 +one_half_write \
	    > $(UNIT_B_DIR)/one_half_write.log 2>&1; \
	status=$$?; log=$(UNIT_B_DIR)/one_half_write.log; \
	grep -E -A1 "^(ERROR|END|PASS)" $$log | tail -4; \
	errors=$$(grep -c "^ERROR" $$log); asserts=$$(grep -Ec "$(UNIT_B_ASSERT)" $$log); \
	if [ $$status -ne 1 ]; then echo "UNIT WRAPPER B FAIL: the one-half write run ended with exit $$status, not 1"; exit 1; fi; \
	if [ $$asserts -ne 1 ] || [ $$errors -ne 1 ]; then \
	    echo "UNIT WRAPPER B FAIL: the one-half write run gave $$asserts assertion failures of the wrapper in $$errors errors, not 1 alone"; exit 1; fi; \
	if ! grep -Eq "^END $(UNIT_B_BENCH): one-half write in cycle [0-9]+, 0 errors in [0-9]+ reads$$" $$log; then \
	    echo "UNIT WRAPPER B FAIL: the one-half write run did not reach the end of the bench with its checks clean"; exit 1; fi; \
	echo "UNIT WRAPPER B PASS: the plain run passes, and a write with one half enabled fails the wrapper's assertion"

# ------------------------------------------------------------------------------
# Unit benches on deliberate faults
# ------------------------------------------------------------------------------

# Each fault is a patch to a copy of rtl/, and the bench, run on the copy at
# the 1105.92 MHz period, must fail in the named cases and pass every other.
FAULT_DIR    := $(SIM_DIR)/faults
FAULT_PERIOD := 0.9042

# $(call fault_bench,NAME,PATCH,BENCH,CASES)
define fault_bench
rm -rf $(FAULT_DIR)/$(1)
mkdir -p $(FAULT_DIR)/$(1)
cp -r rtl $(FAULT_DIR)/$(1)
patch --batch --forward --quiet -p1 -d $(FAULT_DIR)/$(1) < $(2)
sed 's#^rtl/#$(FAULT_DIR)/$(1)/rtl/#' tests/unit/$(3).f > $(FAULT_DIR)/$(1)/$(3).f
$(POPPY) sim -f $(FAULT_DIR)/$(1)/$(3).f --top $(3) --threads $(SIM_THREADS) --seed 1 +period_ns=$(FAULT_PERIOD) \
    > $(FAULT_DIR)/$(1)/$(3).log 2>&1; \
status=$$?; log=$(FAULT_DIR)/$(1)/$(3).log; \
grep -E "^CASE .* FAIL$$|^SUMMARY " $$log; \
failed=$$(awk '/^CASE / && $$NF != "PASS" { print $$2 }' $$log | sort | xargs); \
cases=$$(grep -c "^CASE " $$log); summary=$$(awk '/^SUMMARY / { print $$2 }' $$log); \
if [ $$status -ne 1 ]; then echo "FAULT $(1) FAIL: the bench ended with exit $$status on the faulty copy"; exit 1; fi; \
if [ "$$failed" != "$(sort $(4))" ]; then echo "FAULT $(1) FAIL: failed cases '$$failed', expected '$(sort $(4))'"; exit 1; fi; \
if [ "$$summary" != "$$cases" ]; then echo "FAULT $(1) FAIL: $$cases cases printed, summary '$$summary'"; exit 1; fi; \
echo "FAULT $(1) PASS: $(3) fails on the faulty copy in $(sort $(4)) alone, of $$cases cases"
endef

.PHONY: error-decode-fault result-stall-fault

# A write decode that drops word-address bit 6
error-decode-fault:
	$(call fault_bench,error_decode,tests/faults/error_decode.patch,prach_ahb_error_tb,write_fold_bit_0x100)

# Result FIFO slot 1 clocked below the control unit's stall gate
RESULT_STALL_CASES := ready_release_two_queued ready_release_three_queued ready_release_three_queued_long_hold \
                      ready_pulses_three_queued ready_pulses_back_to_back pause_with_three_queued pause_while_pushing \
                      pause_behind_ready_low

result-stall-fault:
	$(call fault_bench,result_stall,tests/faults/result_slot_stall.patch,prach_result_stall_tb,$(RESULT_STALL_CASES))
