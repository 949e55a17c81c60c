# ==============================================================================
# Makefile : build, test and sign-off of prach
# ==============================================================================

SHELL      := /bin/bash
PYTHON     ?= python3
BUILD_DIR  ?= build
SIGNOFF    ?= signoff
CONFIG          := signoff/prach.toml
FAST_CONFIG     := signoff/prach_fast.toml
ECO_CONFIG      := signoff/prach_eco.toml
ECO_FAST_CONFIG := signoff/prach_fast_eco.toml

# The one layout is built for the 1351.68 MHz grade
LAYOUT_SDC := constraints/prach_fast_func.sdc

# Cores of each sign-off run, since the machine is shared
SIGNOFF_CORES ?= 4

# Patched copies of the sources for release 1.4
ECO_SRC := $(BUILD_DIR)/eco/src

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

# Lock, design rules, the bench, its coverage and its mutants on the RTL,
# then lock, design rules and the bench at the fast grade's period, and the
# same three under both configurations of release 1.4 on the patched copies
function: eco-sources | $(TABLES_PACKAGE)
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/function
	$(SIGNOFF) run $(FAST_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD_DIR)/signoff/function_fast
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD_DIR)/signoff/function_eco
	$(SIGNOFF) run $(ECO_FAST_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD_DIR)/signoff/function_fast_eco

# Constraints and taps on the placed design, at each grade
early: $(LAYOUT_DIR)/3_place.def
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --early $(LAYOUT_DIR)/3_place.def --out $(BUILD_DIR)/signoff/early
	$(SIGNOFF) run $(FAST_CONFIG) -j $(SIGNOFF_CORES) --early $(LAYOUT_DIR)/3_place.def --out $(BUILD_DIR)/signoff/early_fast

test: check-tables function units eco-units capture-cases trace-compare trace-compare-eco place check-floorplan equiv early

# ------------------------------------------------------------------------------
# Release 1.4 sources
# ------------------------------------------------------------------------------

# The released RTL, bench and unit benches stay as they are. The change is a
# set of patches and new unit benches applied to copies, which the
# configurations of release 1.4 and its layout stage read.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TESTS   := $(sort $(wildcard eco/tests/*))
KEY_eco_src := $(call stage_key,eco_src,,$(ECO_PATCHES) $(ECO_TESTS) $(sort $(wildcard rtl/*.sv tb/*.sv tests/unit/*)))

.PHONY: eco-sources
$(ECO_SRC)/applied: $(KEY_DIR)/eco_src.key | $(TABLES_PACKAGE)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)/
	$(if $(ECO_TESTS),cp $(ECO_TESTS) $(ECO_SRC)/tests/unit/)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SRC)/applied

# Synthesis of the patched copy, its cone and the change on the routed layout
include tools/eco.mk

# ------------------------------------------------------------------------------
# GDS and picture
# ------------------------------------------------------------------------------

.PHONY: gds picture

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavour,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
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

# Pictures of release 1.4's layout for the README, about 1,000 pixels wide,
# of every spare cell, and of the spares that the change uses
USED_SPARES := $(shell awk '$$1 == "use_spare" { print $$2 }' $(ECO_LIST))

picture: $(ECO_FINAL).def
	DEF_FILE=$(abspath $<) PNG_FILE=runs/layout.png ROUTED_PNG_FILE=runs/layout_routed.png MICRONS_PER_PIXEL=0.3 \
	    CHANGE_PNG_FILE=runs/layout_spares.png CHANGE_CELLS="spare_*" QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init scripts/layout_picture.tcl > $(ECO_FINAL_DIR)/picture.log 2>&1 || { tail -20 $(ECO_FINAL_DIR)/picture.log; exit 1; }
	DEF_FILE=$(abspath $<) PNG_FILE=$(abspath $(ECO_FINAL_DIR))/layout.png ROUTED_PNG_FILE=$(abspath $(ECO_FINAL_DIR))/layout_routed.png \
	    MICRONS_PER_PIXEL=0.3 CHANGE_PNG_FILE=runs/layout_change.png CHANGE_CELLS="$(USED_SPARES)" QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init scripts/layout_picture.tcl > $(ECO_FINAL_DIR)/picture_change.log 2>&1 || { tail -20 $(ECO_FINAL_DIR)/picture_change.log; exit 1; }

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole run, from synthesis to release 1.3's GDS and then release 1.4's
# metal-only change, the sign-off command under the four configurations side
# by side, and each project check on both final layouts. Checks that time
# the layout run at each grade, the others once a layout, since both grades
# share each layout. Every part runs even when another has failed, and the
# target fails with the names of those that did.
SIGNOFF_PARTS := power-breakdown trace-compare trace-compare-selftest xcheck-rtl xcheck-netlist scan-chains \
                 stall-broadcast stall-broadcast-fast vt-share check-floorplan-final equiv-final readback \
                 worst-paths worst-paths-fast
FINAL_INPUTS  := XCHECK_NETLIST=$(FINAL).v SCAN_NETLIST=$(FINAL).v TIMING_DEF=$(FINAL).def \
                 TIMING_SPEF=$(VIEWS_DIR)/$(TOP)_ss.spef VT_DESIGN=$(FINAL).def

# Release 1.4: the changed layout, with folders of its own. Its views are
# the hand-off views.
ECO_VIEWS_DIR     := $(ECO_DIR)/views
ECO_VIEW_VARS     := VIEW_FINAL_DIR=$(ECO_FINAL_DIR) VIEW_FINAL_KEY=$(KEY_eco_layout) VIEW_KEY_TAG=eco_ \
                     VIEWS_DIR=$(ECO_VIEWS_DIR) READBACK_DIR=$(ECO_DIR)/readback
ECO_SIGNOFF_PARTS := power-breakdown eco-verify eco-units capture-cases trace-compare-eco trace-compare-eco-selftest \
                     xcheck-rtl xcheck-netlist scan-chains stall-broadcast stall-broadcast-fast vt-share \
                     check-floorplan-final spare-checks-selftest equiv-eco readback worst-paths worst-paths-fast
ECO_INPUTS        := XCHECK_RTL="$(ECO_RTL_FILES)" XCHECK_NETLIST=$(ECO_FINAL).v SCAN_NETLIST=$(ECO_FINAL).v \
                     TIMING_DEF=$(ECO_FINAL).def TIMING_SPEF=$(ECO_VIEWS_DIR)/$(TOP)_ss.spef VT_DESIGN=$(ECO_FINAL).def \
                     FLOORPLAN_DEF=$(ECO_FINAL).def CHECKS_DIR=$(ECO_DIR)/checks PATHS_DEF=$(ECO_FINAL).def \
                     PATHS_DIR=$(ECO_DIR)/checks/paths PATHS_SPEF=$(BUILD_DIR)/signoff/$(TOP)_eco/parasitics \
                     POWER_RUNS="$(TOP)_eco $(TOP)_fast_eco" POWER_NETLIST=$(ECO_FINAL).v POWER_DIR=$(ECO_DIR)/checks/power \
                     SPARE_DEF=$(ECO_FINAL).def SPARE_NETLIST=$(ECO_FINAL).v $(ECO_VIEW_VARS)

# Release 1.4's configurations read the patched copy and its synthesis
ECO_SIGNOFF_INPUTS := $(ECO_FINAL).gds $(ECO_NETLIST) $(ECO_SRC)/applied

signoff: $(FINAL).gds views $(ECO_SIGNOFF_INPUTS) views-eco
	failed=; \
	$(MAKE) --no-print-directory signoff-runs || failed="$$failed signoff-runs"; \
	for part in $(SIGNOFF_PARTS); do \
	    $(MAKE) --no-print-directory $$part $(FINAL_INPUTS) || failed="$$failed $$part"; \
	done; \
	for part in $(ECO_SIGNOFF_PARTS); do \
	    $(MAKE) --no-print-directory $$part $(ECO_INPUTS) || failed="$$failed eco:$$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every part passed"

.PHONY: views-eco
views-eco: $(ECO_FINAL).gds
	$(MAKE) --no-print-directory views $(ECO_VIEW_VARS)

# The four configurations side by side, each with its own cores, or one
# after the other when they write the record file
.PHONY: signoff-runs signoff-run signoff-run-fast signoff-run-eco signoff-run-fast-eco
signoff-runs: $(FINAL).gds $(ECO_SIGNOFF_INPUTS)
	$(MAKE) --no-print-directory -k -j $(if $(SIGNOFF_RECORD),1,4) --output-sync=target \
	    signoff-run signoff-run-fast signoff-run-eco signoff-run-fast-eco

# SIGNOFF_RECORD=--record writes each run's figures into runs/signoff.csv,
# after a change that moves them
SIGNOFF_RECORD ?=

signoff-run: $(FINAL).gds
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) -D layout=$(FINAL) $(SIGNOFF_RECORD) --out $(BUILD_DIR)/signoff/$(TOP)

signoff-run-fast: $(FINAL).gds
	$(SIGNOFF) run $(FAST_CONFIG) -j $(SIGNOFF_CORES) -D layout=$(FINAL) $(SIGNOFF_RECORD) --out $(BUILD_DIR)/signoff/$(TOP)_fast

signoff-run-eco: $(ECO_SIGNOFF_INPUTS)
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_CORES) -D layout=$(ECO_FINAL) $(SIGNOFF_RECORD) --out $(BUILD_DIR)/signoff/$(TOP)_eco

signoff-run-fast-eco: $(ECO_SIGNOFF_INPUTS)
	$(SIGNOFF) run $(ECO_FAST_CONFIG) -j $(SIGNOFF_CORES) -D layout=$(ECO_FINAL) $(SIGNOFF_RECORD) --out $(BUILD_DIR)/signoff/$(TOP)_fast_eco

# The release bars of the four configurations on their layouts, after a
# whole sign-off run
.PHONY: release-base release-fast release-eco release-fast-eco
release: $(FINAL).gds $(ECO_SIGNOFF_INPUTS)
	$(MAKE) --no-print-directory -k -j 4 --output-sync=target release-base release-fast release-eco release-fast-eco

release-base: $(FINAL).gds
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) -D layout=$(FINAL) --release --out $(BUILD_DIR)/signoff/release

release-fast: $(FINAL).gds
	$(SIGNOFF) run $(FAST_CONFIG) -j $(SIGNOFF_CORES) -D layout=$(FINAL) --release --out $(BUILD_DIR)/signoff/release_fast

release-eco: $(ECO_SIGNOFF_INPUTS)
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_CORES) -D layout=$(ECO_FINAL) --release --out $(BUILD_DIR)/signoff/release_eco

release-fast-eco: $(ECO_SIGNOFF_INPUTS)
	$(SIGNOFF) run $(ECO_FAST_CONFIG) -j $(SIGNOFF_CORES) -D layout=$(ECO_FINAL) --release --out $(BUILD_DIR)/signoff/release_fast_eco

# Power of each grade's sign-off run by class and unit, from its instance
# table, activity and the final netlist
POWER_DIR     ?= $(BUILD_DIR)/checks/power
POWER_RUNS    ?= $(TOP) $(TOP)_fast
POWER_NETLIST ?= $(FINAL).v

.PHONY: power-breakdown
power-breakdown: $(POWER_NETLIST)
	mkdir -p $(POWER_DIR)
	status=0; for run in $(POWER_RUNS); do \
	    $(PYTHON) scripts/power_breakdown.py --run $(BUILD_DIR)/signoff/$$run --netlist $(POWER_NETLIST) --label $$run \
	        --json $(POWER_DIR)/$$run.json > $(POWER_DIR)/$$run.txt || status=1; \
	    cat $(POWER_DIR)/$$run.txt; \
	done; exit $$status

# Worst paths and port margins of mode func at each grade, setup at SS and
# hold at FF, on the sign-off command's own parasitics. Mode shift is left
# out: with scan_en held at 1 the timer passes no rising edge through a clock
# gate, so it leaves the gated registers untimed there, while the sign-off
# command times them.
PATHS_DIR  := $(BUILD_DIR)/checks/paths
PATHS_DEF  ?= $(FINAL).def
PATHS_SPEF ?= $(BUILD_DIR)/signoff/$(TOP)/parasitics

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
