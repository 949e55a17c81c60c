# ==============================================================================
# Makefile : build, test and sign-off of prach
# ==============================================================================

SHELL      := /bin/bash
PYTHON     ?= python3
BUILD_DIR  ?= build
SIGNOFF    ?= signoff

# The 4:1 block is level prach and derivative B level prach_b. Each level has
# its design files, its configuration at each grade and its settings. make
# builds the 4:1 block in BUILD_DIR, and B in a folder of its own below it,
# through a make of its own with LEVEL and BUILD_DIR given.
LEVEL            ?= prach
LEVEL_SUFFIX     := $(patsubst prach%,%,$(LEVEL))
DESIGN_FILE      := design$(LEVEL_SUFFIX).json
FAST_DESIGN_FILE := design$(LEVEL_SUFFIX)_fast.json
CONFIG           := signoff/$(LEVEL).toml
FAST_CONFIG      := signoff/$(LEVEL)_fast.toml

B_LEVEL     := prach_b
B_BUILD_DIR := $(BUILD_DIR)/b
B_MAKE      := $(MAKE) --no-print-directory LEVEL=$(B_LEVEL) BUILD_DIR=$(B_BUILD_DIR)

# Each layout is built for the 1351.68 MHz grade
LAYOUT_SDC := constraints/prach_fast_func.sdc

# Cores of each sign-off run, since the machine is shared
SIGNOFF_CORES ?= 4

# The GDS stage takes the stream writer's version into its key, so it is
# asked before the includes and handed to sub-makes
KLAYOUT ?= klayout
ifndef KLAYOUT_VERSION
KLAYOUT_VERSION := $(shell $(KLAYOUT) -v)
endif
export KLAYOUT_VERSION

TABLES_PACKAGE   := rtl/prach_tables_pkg.sv
TABLES_GENERATOR := scripts/gen_tables.py

include tools/tools.mk
include tools/views.mk
include tools/sim.mk
include tools/trace.mk
include tools/checks.mk
include tools/clocks.mk
include tools/eco.mk

.PHONY: all test check-tables function early signoff signoff-run release signoff-timing clean

all: place

# ------------------------------------------------------------------------------
# Generated tables
# ------------------------------------------------------------------------------

KEY_tables := $(call stage_key,tables,,$(TABLES_GENERATOR))

$(TABLES_PACKAGE): $(KEY_DIR)/tables.key
	$(PYTHON) $(TABLES_GENERATOR)

check-tables:
	$(PYTHON) $(TABLES_GENERATOR) --check

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Lock, design rules, the bench, its coverage and its mutants under prach,
# then lock, design rules and the bench under the other three configurations
.PHONY: function-level
function: | $(TABLES_PACKAGE)
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/function
	$(SIGNOFF) run $(FAST_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD_DIR)/signoff/function_fast
	$(B_MAKE) function-level

function-level: | $(TABLES_PACKAGE)
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD_DIR)/signoff/function
	$(SIGNOFF) run $(FAST_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD_DIR)/signoff/function_fast

# Constraints and taps on the placed design, at each grade
early: $(LAYOUT_DIR)/3_place.def
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --early $(LAYOUT_DIR)/3_place.def --out $(BUILD_DIR)/signoff/early
	$(SIGNOFF) run $(FAST_CONFIG) -j $(SIGNOFF_CORES) --early $(LAYOUT_DIR)/3_place.def --out $(BUILD_DIR)/signoff/early_fast

# The gate reset check of B's netlist, then placement, its floorplan and scan
# check, its bump sites, equivalence and the early sign-off of B's layout
.PHONY: layout-b
layout-b:
	$(B_MAKE) gate-reset place check-floorplan check-floorplan-selftest bump-sites equiv early

# The parent's bump sites of a level whose list is generated, written from
# its grid and compared with the committed list
.PHONY: bump-sites
bump-sites: $(LAYOUT_DIR)/2_2_pdn.def
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/bump_sites.py --def $< --settings $(LEVEL_SETTINGS) > $(CHECKS_DIR)/$(LEVEL)_power.toml
	diff signoff/$(LEVEL)_power.toml $(CHECKS_DIR)/$(LEVEL)_power.toml && echo "bump-sites: signoff/$(LEVEL)_power.toml is up to date"

test: check-tables function units unit-wrapper-b capture-cases error-decode-fault result-stall-fault \
      lane-reset-gates lane-reset-gates-fault gate-reset trace-compare-b trace-compare-b-selftest \
      place check-floorplan check-floorplan-selftest equiv early layout-b

# ------------------------------------------------------------------------------
# Pin table
# ------------------------------------------------------------------------------

# The level's pin table in the integration notes is written from its abstract
# and committed. pin-table-check holds the committed table to the views.
PIN_TABLE   := doc/pins$(LEVEL_SUFFIX).rst
LEVEL_TITLE := $(if $(LEVEL_SUFFIX),derivative B,the 4:1 block)

.PHONY: pin-table pin-table-check

pin-table: $(VIEWS_DIR)/$(TOP).lef
	$(PYTHON) scripts/pin_table.py --lef $< --title "$(LEVEL_TITLE)" > $(PIN_TABLE)

pin-table-check: $(VIEWS_DIR)/$(TOP).lef
	$(PYTHON) scripts/pin_table.py --lef $< --title "$(LEVEL_TITLE)" --check $(PIN_TABLE)

# ------------------------------------------------------------------------------
# Clock gates in reset
# ------------------------------------------------------------------------------

# Every gate below a unit gate whose registers take their value from the
# reset must open in reset. The selftest runs the check on each copy with a
# gate fault, which must fail on its own gates and registers alone, and on the
# level's netlist, which must pass.
GATE_RESET_NETLIST ?= $(NETLIST)
GATE_RESET_CHECK   := $(PYTHON) scripts/gate_reset.py $(addprefix --liberty ,$(EQUIV_LIBS))

# Gates and register of each fault
GATE_FAULT_GATES_lane_gate_reset      := $(foreach lane,0 1,gen_lane[$(lane)].u_lane.u_sequencer.u_stage_gate.u_icg)
GATE_FAULT_REGISTER_lane_gate_reset   := u_sequencer.transform_q
GATE_FAULT_GATES_peak_issuing_gate    := u_peak.u_address_gate.u_icg
GATE_FAULT_REGISTER_peak_issuing_gate := u_peak.issuing

.PHONY: gate-reset gate-reset-selftest

gate-reset: $(GATE_RESET_NETLIST)
	$(GATE_RESET_CHECK) $<

define newline


endef

# $(call gate_fault_judge,fault) runs the check on the fault's netlist and
# compares the gates that fail with the expected ones
define gate_fault_judge
log=$(GATE_FAULT_DIR)/$(1)/check.log; \
$(GATE_RESET_CHECK) $(GATE_FAULT_DIR)/$(1)/synth/$(TOP).v > $$log 2>&1; status=$$?; grep "^GATE RESET" $$log; \
if ! grep -qE "^GATE RESET (PASS|FAIL): [0-9]+ gates checked" $$log; then \
    echo "GATE RESET SELFTEST FAIL: the check ended with exit $$status on $(1) before its verdict"; exit 1; fi; \
if [ $$status -ne 1 ]; then echo "GATE RESET SELFTEST FAIL: $(1) passed the check"; exit 1; fi; \
failed=$$(grep -oE "^GATE RESET FAIL: [^ ]+ \(" $$log | cut -d' ' -f4 | LC_ALL=C sort | xargs); \
if [ "$$failed" != "$(sort $(GATE_FAULT_GATES_$(1)))" ]; then \
    echo "GATE RESET SELFTEST FAIL: $(1) failed on '$$failed', not on '$(sort $(GATE_FAULT_GATES_$(1)))'"; exit 1; fi; \
if [ $$(grep -cF "$(GATE_FAULT_REGISTER_$(1))" $$log) -ne $(words $(GATE_FAULT_GATES_$(1))) ]; then \
    echo "GATE RESET SELFTEST FAIL: a failing gate of $(1) does not name $(GATE_FAULT_REGISTER_$(1))"; exit 1; fi
endef

gate-reset-selftest: $(NETLIST) $(GATE_FAULT_NETLISTS)
	$(GATE_RESET_CHECK) $(NETLIST) > $(GATE_FAULT_DIR)/clean.log 2>&1; status=$$?; grep "^GATE RESET" $(GATE_FAULT_DIR)/clean.log; \
	if [ $$status -ne 0 ]; then echo "GATE RESET SELFTEST FAIL: $(NETLIST) did not pass"; exit 1; fi
	$(foreach fault,$(GATE_FAULTS),$(call gate_fault_judge,$(fault))$(newline))
	@echo "GATE RESET SELFTEST PASS: $(NETLIST) passes, and $(GATE_FAULTS) fail on their own gates alone"

# ------------------------------------------------------------------------------
# GDS and picture
# ------------------------------------------------------------------------------

.PHONY: gds picture

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavour,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
CELL_GDS     := $(foreach flavour,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

KEY_gds := $(call stage_key,gds,$(KEY_final) $(KLAYOUT_VERSION),)

# The technology file names its LEFs relative to the DEF's folder, so it is
# written there. The SRAMs have no layout and stay empty cells.
$(FINAL).gds: $(KEY_DIR)/gds.key $(FINAL).def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(FINAL_DIR)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FINAL_DIR)
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(abspath $(FINAL).def) \
	    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(abspath $@) \
	    -rd tech_file=$(abspath $(FINAL_DIR))/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	    > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }

gds: $(FINAL).gds

# Pictures of the level's layout for the README, about 1,000 pixels wide,
# of its units and of its routing, and of its spare cells
PICTURE_NAME ?= layout$(LEVEL_SUFFIX)

picture: $(FINAL).def
	DEF_FILE=$(abspath $<) PNG_FILE=runs/$(PICTURE_NAME).png ROUTED_PNG_FILE=runs/$(PICTURE_NAME)_routed.png \
	    MICRONS_PER_PIXEL=0.3 MACRO_MASTERS="$(MACRO_MASTERS)" CHANGE_PNG_FILE=runs/$(PICTURE_NAME)_spares.png \
	    CHANGE_CELLS="spare_*" QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init scripts/layout_picture.tcl > $(FINAL_DIR)/picture.log 2>&1 || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole run: both layouts from synthesis to GDS and views, the sign-off
# command under the four configurations side by side, and each project check
# on both layouts. Checks that time a layout run at each grade, the others
# once a layout, since both grades share each layout. Every part runs even
# when another has failed, and the target fails with the names of those that
# did.
SIGNOFF_PARTS := power-breakdown xcheck-rtl xcheck-netlist scan-chains stall-broadcast stall-broadcast-fast vt-share \
                 check-floorplan-final equiv-final readback readback-selftest worst-paths worst-paths-fast clock-slew \
                 clock-arrivals pin-table-check gate-reset gating-table gate-copies-selftest
FINAL_INPUTS  := XCHECK_NETLIST=$(FINAL).v SCAN_NETLIST=$(FINAL).v TIMING_DEF=$(FINAL).def \
                 TIMING_SPEF=$(VIEWS_DIR)/$(TOP)_ss.spef VT_DESIGN=$(FINAL).def

# Checks of the code that serve both layouts, run once
SHARED_PARTS := units unit-wrapper-b capture-cases error-decode-fault result-stall-fault lane-reset-gates \
                lane-reset-gates-fault trace-compare-b trace-compare-b-selftest spare-checks-selftest \
                check-floorplan-selftest clock-slew-selftest clock-arrivals-selftest gate-reset-selftest

signoff: $(FINAL).gds views
	$(B_MAKE) gds views
	failed=; \
	$(MAKE) --no-print-directory signoff-runs || failed="$$failed signoff-runs"; \
	for part in $(SHARED_PARTS); do \
	    $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	for part in $(SIGNOFF_PARTS); do \
	    $(MAKE) --no-print-directory $$part $(FINAL_INPUTS) || failed="$$failed $$part"; \
	done; \
	for part in $(SIGNOFF_PARTS); do \
	    $(B_MAKE) level-part PART=$$part || failed="$$failed b:$$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every part passed"

# One project check on this make's layout
.PHONY: level-part
level-part:
	$(MAKE) --no-print-directory $(PART) $(FINAL_INPUTS)

# The four configurations side by side, each with its own cores, or one
# after the other when they write the record file
.PHONY: signoff-runs signoff-run signoff-run-fast signoff-run-b signoff-run-b-fast
signoff-runs: $(FINAL).gds
	$(B_MAKE) gds
	$(MAKE) --no-print-directory -k -j $(if $(SIGNOFF_RECORD),1,4) --output-sync=target \
	    signoff-run signoff-run-fast signoff-run-b signoff-run-b-fast

# SIGNOFF_RECORD=--record writes each run's figures into runs/signoff.csv,
# after a change that moves them
SIGNOFF_RECORD ?=

signoff-run: $(FINAL).gds
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) -D layout=$(FINAL) $(SIGNOFF_RECORD) --out $(BUILD_DIR)/signoff/$(LEVEL)

signoff-run-fast: $(FINAL).gds
	$(SIGNOFF) run $(FAST_CONFIG) -j $(SIGNOFF_CORES) -D layout=$(FINAL) $(SIGNOFF_RECORD) --out $(BUILD_DIR)/signoff/$(LEVEL)_fast

signoff-run-b signoff-run-b-fast:
	$(B_MAKE) $(patsubst signoff-run-b%,signoff-run%,$@) SIGNOFF_RECORD=$(SIGNOFF_RECORD)

# The release bars of the four configurations on their layouts, after a
# whole sign-off run
.PHONY: release-base release-fast release-b release-b-fast
release: $(FINAL).gds
	$(B_MAKE) gds
	$(MAKE) --no-print-directory -k -j 4 --output-sync=target release-base release-fast release-b release-b-fast

release-base: $(FINAL).gds
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) -D layout=$(FINAL) --release --out $(BUILD_DIR)/signoff/release

release-fast: $(FINAL).gds
	$(SIGNOFF) run $(FAST_CONFIG) -j $(SIGNOFF_CORES) -D layout=$(FINAL) --release --out $(BUILD_DIR)/signoff/release_fast

release-b:
	$(B_MAKE) release-base

release-b-fast:
	$(B_MAKE) release-fast

# Power of each grade's sign-off run by class and unit, from its instance
# table, activity and the final netlist
POWER_DIR     ?= $(BUILD_DIR)/checks/power
POWER_RUNS    ?= $(LEVEL) $(LEVEL)_fast
POWER_NETLIST ?= $(FINAL).v

.PHONY: power-breakdown
power-breakdown: $(POWER_NETLIST)
	mkdir -p $(POWER_DIR)
	status=0; for run in $(POWER_RUNS); do \
	    $(PYTHON) scripts/power_breakdown.py --run $(BUILD_DIR)/signoff/$$run --netlist $(POWER_NETLIST) --label $$run \
	        --json $(POWER_DIR)/$$run.json > $(POWER_DIR)/$$run.txt || status=1; \
	    cat $(POWER_DIR)/$$run.txt; \
	done; exit $$status

# Every clock gate of a layout with its enable, registers, duty on the
# workload and over a slot in service, and power at both grades, from the
# sign-off runs of both grades and the idle enables
GATING_RUN      ?= $(BUILD_DIR)/signoff/$(LEVEL)
GATING_RUN_FAST ?= $(BUILD_DIR)/signoff/$(LEVEL)_fast
GATING_SYNTH    ?= $(NETLIST)

.PHONY: gating-table
gating-table: gating-idle
	$(PYTHON) scripts/gating_table.py table --netlist $(GATING_NETLIST) --synth $(GATING_SYNTH) \
	    --run $(GATING_RUN) --run-fast $(GATING_RUN_FAST) --idle $(GATING_DIR)/idle_samples.txt \
	    --names $(GATING_DIR)/gating_probes.txt --csv $(GATING_DIR)/gating_table.csv \
	    --groups $(GATING_DIR)/gating_groups.csv --rst $(GATING_DIR)/gating_table.rst

# Expected saving of a new build's clock gates by unit, from the base build's
# runs and the new build's synthesized and routed netlists, and the measured
# saving beside it once the new build's runs exist. The base build is given
# as for gating-table.
GATING_NEW_NETLIST  ?=
GATING_NEW_SYNTH    ?=
GATING_NEW_RUN      ?=
GATING_NEW_RUN_FAST ?=
GATING_NEW_INPUTS    = --netlist $(GATING_NETLIST) --run $(GATING_RUN) --run-fast $(GATING_RUN_FAST) \
                       --new-netlist $(GATING_NEW_NETLIST) --new-synth $(GATING_NEW_SYNTH)

.PHONY: gating-expect gating-measure
gating-expect:
	@test -n "$(GATING_NEW_NETLIST)" -a -n "$(GATING_NEW_SYNTH)" || \
	    { echo "gating-expect: GATING_NEW_NETLIST and GATING_NEW_SYNTH must name the new build's netlists"; exit 1; }
	mkdir -p $(GATING_DIR)
	$(PYTHON) scripts/gating_table.py expect $(GATING_NEW_INPUTS) \
	    --csv $(GATING_DIR)/expected.csv --rst $(GATING_DIR)/expected.rst

gating-measure:
	@test -n "$(GATING_NEW_NETLIST)" -a -n "$(GATING_NEW_SYNTH)" -a -n "$(GATING_NEW_RUN)" -a -n "$(GATING_NEW_RUN_FAST)" || \
	    { echo "gating-measure: GATING_NEW_NETLIST, GATING_NEW_SYNTH, GATING_NEW_RUN and GATING_NEW_RUN_FAST must be given"; exit 1; }
	$(PYTHON) scripts/gating_table.py measure $(GATING_NEW_INPUTS) \
	    --new-run $(GATING_NEW_RUN) --new-run-fast $(GATING_NEW_RUN_FAST) --expected $(GATING_DIR)/expected.csv \
	    --csv $(GATING_DIR)/measured.csv --rst $(GATING_DIR)/measured.rst

# Worst paths and port margins of mode func at each grade, setup at SS and
# hold at FF, on the sign-off command's own parasitics. Mode shift, whose
# paths have 1.5 ns of setup to spare, is read in the sign-off command's
# reports and in the read-back of its models.
PATHS_DIR  := $(BUILD_DIR)/checks/paths
PATHS_DEF  ?= $(FINAL).def
PATHS_SPEF ?= $(BUILD_DIR)/signoff/$(LEVEL)/parasitics

.PHONY: worst-paths worst-paths-fast
worst-paths:      GRADE_MODE := func
worst-paths-fast: GRADE_MODE := fast_func

worst-paths worst-paths-fast: $(PATHS_DEF)
	mkdir -p $(PATHS_DIR)
	status=0; for corner in SS FF; do \
	    RESULTS_DIR=$(abspath $(PATHS_DIR)) TIMING_DEF=$(abspath $<) TIMING_SPEF=$(abspath $(PATHS_SPEF))/$$corner.spef \
	    TIMING_CORNER=$$corner TIMING_MODE=func TIMING_SDC=$(abspath constraints/prach_$(GRADE_MODE).sdc) \
	    REPORT_FILE=$(abspath $(PATHS_DIR))/$${corner}_$(GRADE_MODE).txt \
	    openroad -exit -no_init -threads 4 scripts/worst_paths.tcl > $(PATHS_DIR)/$${corner}_$(GRADE_MODE).log 2>&1 || status=1; \
	    grep -h "^WORST PATHS" $(PATHS_DIR)/$${corner}_$(GRADE_MODE).log; \
	done; exit $$status

# Hold slack of the tree before any repair, by endpoint class and by the
# clock structure behind each difference, in both modes at FF
HOLD_DIR := $(BUILD_DIR)/checks/hold

.PHONY: hold-budget
hold-budget: $(LAYOUT_DIR)/4_cts.odb
	mkdir -p $(HOLD_DIR)
	status=0; for mode in func shift; do \
	    RESULTS_DIR=$(abspath $(HOLD_DIR)) HOLD_DEF=$(abspath $(LAYOUT_DIR))/4_1_tree.def HOLD_MODE=$$mode \
	    REPORT_FILE=$(abspath $(HOLD_DIR))/tree_$$mode.txt \
	    openroad -exit -no_init -threads 4 scripts/hold_budget.tcl > $(HOLD_DIR)/tree_$$mode.log 2>&1 || status=1; \
	    grep -h "^HOLD BUDGET" $(HOLD_DIR)/tree_$$mode.log; \
	done; exit $$status

# Timing groups only, between layouts, at each grade
signoff-timing: $(FINAL).def
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) -D layout=$(FINAL) --only slack,electrical,clocks --out $(BUILD_DIR)/signoff/timing
	$(SIGNOFF) run $(FAST_CONFIG) -j $(SIGNOFF_CORES) -D layout=$(FINAL) --only slack,electrical,clocks --out $(BUILD_DIR)/signoff/timing_fast

clean:
	rm -rf $(BUILD_DIR)/*

# ------------------------------------------------------------------------------
# Clock-gate copies
# ------------------------------------------------------------------------------

# A copy of the final netlist whose first gate copy takes another enable
# must fail the merge of gate copies, naming that copy
COPIES_SELFTEST_DIR := $(CHECKS_DIR)/gate_copies_selftest

.PHONY: gate-copies-selftest
gate-copies-selftest: $(FINAL).v
	mkdir -p $(COPIES_SELFTEST_DIR)
	$(PYTHON) scripts/merge_gate_copies.py --netlist $< --out $(COPIES_SELFTEST_DIR)/clean.v > $(COPIES_SELFTEST_DIR)/clean.log; \
	    status=$$?; cat $(COPIES_SELFTEST_DIR)/clean.log; [ $$status -eq 0 ] || exit 1
	copy=$$(grep -m1 -o 'ICG[A-Za-z0-9_]* clone_[0-9]*_[A-Za-z0-9_]*' $< | awk '{ print $$2 }'); \
	    test -n "$$copy" || { echo "gate-copies-selftest: $< holds no gate copy"; exit 1; }; \
	    other=$$(grep -m1 -o '\.ENA([A-Za-z0-9_]*)' $< | sed 's/.ENA(\(.*\))/\1/'); \
	    awk -v copy="$$copy" -v other="$$other" '$$2 == copy { sub(/\.ENA\([^)]*\)/, ".ENA(" other "_stray)") } { print }' $< \
	        | sed "s/^\(\s*wire \)$$other;/&\n\1$${other}_stray;/" > $(COPIES_SELFTEST_DIR)/stray.v; \
	    $(PYTHON) scripts/merge_gate_copies.py --netlist $(COPIES_SELFTEST_DIR)/stray.v --out $(COPIES_SELFTEST_DIR)/stray_merged.v \
	        > $(COPIES_SELFTEST_DIR)/stray.log; status=$$?; cat $(COPIES_SELFTEST_DIR)/stray.log; \
	    if [ $$status -ne 0 ] && grep -q "^GATE COPIES FAIL: $$copy.ENA " $(COPIES_SELFTEST_DIR)/stray.log; then \
	        echo "gate-copies-selftest: the copy $$copy with another enable fails the merge"; \
	    else echo "gate-copies-selftest: the copy $$copy with another enable did not fail the merge"; exit 1; fi
