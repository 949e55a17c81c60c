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

.PHONY: all test check-tables function early signoff clean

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

# Lock, design rules, the bench and its mutants on the RTL
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD_DIR)/signoff/function

# Constraints and taps on the placed design
early: $(LAYOUT_DIR)/3_place.def
	$(SIGNOFF) run $(CONFIG) --early $(LAYOUT_DIR)/3_place.def --out $(BUILD_DIR)/signoff/early

test: check-tables function place check-floorplan equiv early

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

signoff:
	$(SIGNOFF) run $(CONFIG)

clean:
	rm -rf $(BUILD_DIR)/*
