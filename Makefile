# ==============================================================================
# Makefile : build, test and sign-off of prach
# ==============================================================================

SHELL      := /bin/bash
PYTHON     ?= python3
BUILD_DIR  ?= build
SIGNOFF    ?= signoff
CONFIG     := signoff/prach.toml

include tools/tools.mk
include tools/sim.mk
include tools/checks.mk

.PHONY: all test check-tables function early signoff signoff-timing clean

all: place

# ------------------------------------------------------------------------------
# Generated tables
# ------------------------------------------------------------------------------

rtl/prach_tables_pkg.sv: scripts/gen_tables.py
	$(PYTHON) scripts/gen_tables.py

check-tables:
	$(PYTHON) scripts/gen_tables.py --check

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Lock, design rules, the bench, its coverage and its mutants on the RTL
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/function

# Constraints and taps on the placed design
early: $(LAYOUT_DIR)/3_place.def
	$(SIGNOFF) run $(CONFIG) --early $(LAYOUT_DIR)/3_place.def --out $(BUILD_DIR)/signoff/early

test: check-tables function place check-floorplan equiv early

# ------------------------------------------------------------------------------
# GDS and picture
# ------------------------------------------------------------------------------

.PHONY: gds picture

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT      ?= klayout
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavour,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_GDS     := $(foreach flavour,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# The technology file names its LEFs relative to the DEF's folder, so it is
# written there. The SRAMs have no layout and stay empty cells.
$(FINAL).gds: $(FINAL).def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(FINAL_DIR)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FINAL_DIR)
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(abspath $<) \
	    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(abspath $@) \
	    -rd tech_file=$(abspath $(FINAL_DIR))/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	    > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }

gds: $(FINAL).gds

# Picture of the final layout for the README, about 1,000 pixels wide
picture: $(FINAL).def
	DEF_FILE=$(abspath $<) PNG_FILE=runs/layout.png MICRONS_PER_PIXEL=0.3 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init scripts/layout_picture.tcl > $(FINAL_DIR)/picture.log 2>&1 || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole run, from synthesis to GDS, then the project's own checks on the
# final layout. Both always run, and the target fails if either does.
signoff: $(FINAL).gds views
	status=0; \
	$(SIGNOFF) run $(CONFIG) -D layout=$(FINAL) || status=1; \
	$(MAKE) project-checks XCHECK_NETLIST=$(FINAL).v SCAN_NETLIST=$(FINAL).v TIMING_DEF=$(FINAL).def \
	    TIMING_SPEF=$(VIEWS_DIR)/$(TOP)_ss.spef VT_DESIGN=$(FINAL).def || status=1; \
	exit $$status

# Timing groups only, between layouts
signoff-timing: $(FINAL).def
	$(SIGNOFF) run $(CONFIG) -D layout=$(FINAL) --only slack,electrical,clocks --out $(BUILD_DIR)/signoff/timing

clean:
	rm -rf $(BUILD_DIR)/*
