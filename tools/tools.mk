# ==============================================================================
# tools.mk : synthesis, layout and equivalence recipes of prach
# ==============================================================================

# Included by the Makefile from the project root, which sets LEVEL, its
# design file and its build folder. BUILD_DIR, RTL_FILES and the unit
# variables may be given on the command line.

PYTHON      ?= python3
GATESYN     ?= gatesyn
LAYPNR      ?= laypnr
EQCHECK     ?= eqcheck
BUILD_DIR   ?= build
TOP         ?= prach
LEVEL       ?= prach
DESIGN_FILE ?= design.json
RTL_FILES   ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['files']))")
ASAP7_LIB   := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Macro masters of the level, from its settings
LEVEL_SETTINGS := flow/levels/$(LEVEL).tcl
MACRO_MASTERS  := $(shell echo 'source $(LEVEL_SETTINGS); puts [lsort -unique [lmap {role spec} $$macro_roles {dict get $$spec master}]]' | tclsh)
ifeq ($(strip $(MACRO_MASTERS)),)
$(error no macro masters in $(LEVEL_SETTINGS))
endif
MACRO_LIBS     := $(foreach master,$(MACRO_MASTERS),$(ASAP7_LIB)/$(master).lib)

SYNTH_DIR   := $(BUILD_DIR)/synth
LAYOUT_DIR  := $(BUILD_DIR)/layout
EQUIV_DIR   := $(BUILD_DIR)/equiv
KEY_DIR     := $(BUILD_DIR)/keys
NETLIST     := $(SYNTH_DIR)/$(TOP).v

FUNC_CONSTRAINTS := $(LAYOUT_SDC) constraints/func.tcl constraints/clocks.tcl constraints/ports.tcl \
                    constraints/derates.tcl constraints/crossings.tcl

# ------------------------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------------------------

# A stage is redone when its key file is newer than its result. The key is
# taken at parse time from the content of the stage's inputs, its tool's
# version and the key of the stage before it, and its file is rewritten only
# when it changes, so the dates of sources never decide. Versions are asked
# once and handed to sub-makes.
ifndef GATESYN_VERSION
GATESYN_VERSION := $(shell $(GATESYN) --version)
endif
ifndef LAYPNR_VERSION
LAYPNR_VERSION := $(shell $(LAYPNR) --version)
endif
export GATESYN_VERSION LAYPNR_VERSION

# $(call stage_key,stage,texts,input files)
stage_key = $(or $(shell bash scripts/stage_key.sh $(KEY_DIR)/$(1).key '$(strip $(2))' $(3)),$(error no key for stage $(1)))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

.PHONY: synth unit-synth

synth: $(NETLIST)

# The tables package is keyed by its generator, because make rewrites the
# package only after the keys have been taken.
KEY_synth := $(call stage_key,synth,$(GATESYN_VERSION), \
                 tools/synth.tcl $(filter-out $(TABLES_PACKAGE),$(RTL_FILES)) $(TABLES_GENERATOR) $(FUNC_CONSTRAINTS) \
                 $(LEVEL_SETTINGS))

$(NETLIST): $(KEY_DIR)/synth.key | $(TABLES_PACKAGE)
	mkdir -p $(SYNTH_DIR)
	MACRO_LIBS="$(MACRO_LIBS)" $(GATESYN) tools/synth.tcl $(TOP) $(SYNTH_DIR) $(LAYOUT_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-046|PROOF-001" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/units.txt

# One unit alone, for its author: make unit-synth UNIT=prach_peak
# UNIT_FILES defaults to the package files and every RTL file.
UNIT        ?= prach_peak
UNIT_FILES  ?= $(RTL_FILES)
UNIT_DIR    := $(BUILD_DIR)/units/$(UNIT)

unit-synth:
	mkdir -p $(UNIT_DIR)
	MACRO_LIBS="$(MACRO_LIBS)" $(GATESYN) tools/synth.tcl $(UNIT) $(UNIT_DIR) constraints/unit.sdc $(UNIT_FILES) > $(UNIT_DIR)/synth.log 2>&1 || { tail -20 $(UNIT_DIR)/synth.log; exit 1; }
	grep -E "Warning|FLOW-040|FLOW-046" $(UNIT_DIR)/synth.log
	cat $(UNIT_DIR)/units.txt

# ------------------------------------------------------------------------------
# Layout through placement
# ------------------------------------------------------------------------------

.PHONY: floorplan place check-floorplan

LAYOUT_ENV := LEVEL=$(LEVEL) RESULTS_DIR=$(abspath $(LAYOUT_DIR)) NETLIST=$(abspath $(NETLIST)) \
              PLACE_HOOK=$(abspath tools/hooks/place.tcl) CTS_HOOK=$(abspath tools/hooks/cts.tcl)

# (stage, stage before, flow script, further inputs)
define layout_stage
KEY_$(1) := $$(call stage_key,$(1),$$(KEY_$(2)) $$(LAYPNR_VERSION),flow/$(3).tcl flow/settings.tcl $(LEVEL_SETTINGS) $(4))
RESULT_$(1) := $(LAYOUT_DIR)/$(1).odb

$(LAYOUT_DIR)/$(1).odb: $(KEY_DIR)/$(1).key $$(RESULT_$(2))
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) $(LAYPNR) -exit flow/$(3).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(1).log; exit 1; }
endef

RESULT_synth := $(NETLIST)

$(eval $(call layout_stage,2_1_floorplan,synth,floorplan,flow/macros.tcl flow/scan.tcl $(FUNC_CONSTRAINTS)))
$(eval $(call layout_stage,2_2_pdn,2_1_floorplan,pdn,))
$(eval $(call layout_stage,2_3_pins,2_2_pdn,pins,flow/pin_groups.tcl $(FUNC_CONSTRAINTS)))
$(eval $(call layout_stage,3_place,2_3_pins,place,flow/scan.tcl flow/spares.tcl tools/hooks/place.tcl $(FUNC_CONSTRAINTS)))

# Each stage writes its DEF beside its database
$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb ;

floorplan: $(LAYOUT_DIR)/2_3_pins.odb

place: $(LAYOUT_DIR)/3_place.odb
	head -2 $(LAYOUT_DIR)/3_place_timing.rpt

check-floorplan: $(LAYOUT_DIR)/3_place.odb
	$(LAYOUT_ENV) CHECK_DEF=$(abspath $(LAYOUT_DIR))/3_place.def $(LAYPNR) -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E "^(pass|FAIL) |checks," $(LAYOUT_DIR)/check_floorplan.log; exit $$status

# ------------------------------------------------------------------------------
# Clock trees, routing and ECO
# ------------------------------------------------------------------------------

.PHONY: cts route final views

FINAL_DIR   := $(BUILD_DIR)/final
VIEWS_DIR   := $(BUILD_DIR)/views
FINAL       := $(FINAL_DIR)/$(TOP)

$(eval $(call layout_stage,4_cts,3_place,cts,flow/scan.tcl flow/spares.tcl tools/hooks/cts.tcl $(FUNC_CONSTRAINTS)))
$(eval $(call layout_stage,5_route,4_cts,route,flow/spares.tcl $(FUNC_CONSTRAINTS)))

KEY_final := $(call stage_key,final,$(KEY_5_route) $(LAYPNR_VERSION),flow/eco.tcl flow/settings.tcl $(LEVEL_SETTINGS) flow/spares.tcl $(FUNC_CONSTRAINTS))

$(FINAL).odb: $(KEY_DIR)/final.key $(LAYOUT_DIR)/5_route.odb
	mkdir -p $(FINAL_DIR)
	$(LAYOUT_ENV) FINAL_DIR=$(abspath $(FINAL_DIR)) $(LAYPNR) -exit flow/eco.tcl > $(LAYOUT_DIR)/6_eco.log 2>&1 || { tail -20 $(LAYOUT_DIR)/6_eco.log; exit 1; }
	grep "^eco:" $(LAYOUT_DIR)/6_eco.log

$(FINAL).def $(FINAL).v: $(FINAL).odb ;

cts: $(LAYOUT_DIR)/4_cts.odb
	head -3 $(LAYOUT_DIR)/4_cts_timing.rpt

route: $(LAYOUT_DIR)/5_route.odb
	grep "^route:" $(LAYOUT_DIR)/5_route.log

final: $(FINAL).odb

# ------------------------------------------------------------------------------
# Equivalence of the placed and final netlists with the RTL
# ------------------------------------------------------------------------------

.PHONY: equiv equiv-final

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real equivalence folder with its inputs one folder below.
# Scan is compared in functional mode, with scan_out taken off both designs.
# The tree builder's copies of clock gates in the final netlist are merged
# into their gates first, each shown to take its gate's enable, test enable
# and clock, since eqcheck had not paired them after 30 minutes.
comma      := ,
space      := $(subst ,, )
EQUIV_LIBS := $(foreach flavour,LVT SLVT,$(foreach group,AO_$(flavour)_SS_nldm_211120.lib.gz INVBUF_$(flavour)_SS_nldm_220122.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz SIMPLE_$(flavour)_SS_nldm_211120.lib.gz SEQ_$(flavour)_SS_nldm_220123.lib,$(ASAP7_LIB)/asap7sc7p5t_$(group))) \
              $(MACRO_LIBS)
EQUIV_FILL := -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' \
              -e 's|@REFERENCE@|inputs/reference.v|; s|@BOXES@|inputs/reference.v.boxes|; s|@HINTS@|inputs/hints|'
NO_SCAN_OUT := -e 's/^\(\s*\)output \(\[15:0\] \)\?scan_out\b/\1wire \2scan_out/' -e 's/\bscan_out,\s*//; s/,\s*scan_out\s*)/)/'

equiv:       PROOF_NETLIST := $(LAYOUT_DIR)/3_place.v
equiv:       PROOF_DIR     := $(EQUIV_DIR)
equiv-final: PROOF_NETLIST := $(FINAL).v
equiv-final: PROOF_DIR     := $(BUILD_DIR)/equiv_final

equiv: $(LAYOUT_DIR)/3_place.v
equiv-final: $(FINAL).v

equiv equiv-final: tools/eqcheck.yaml
	rm -rf $(PROOF_DIR)/inputs
	mkdir -p $(PROOF_DIR)/inputs
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    -o $(PROOF_DIR)/inputs/reference.v --findings $(PROOF_DIR)/findings.txt $(RTL_FILES) > $(PROOF_DIR)/reference.log 2>&1
	cp -r $(SYNTH_DIR)/hints $(PROOF_DIR)/inputs/hints
	$(if $(filter equiv-final,$@),$(PYTHON) scripts/merge_gate_copies.py --netlist $(PROOF_NETLIST) --out $(PROOF_DIR)/merged.v)
	sed $(NO_SCAN_OUT) $(if $(filter equiv-final,$@),$(PROOF_DIR)/merged.v,$(PROOF_NETLIST)) > $(PROOF_DIR)/inputs/netlist.v
	sed $(EQUIV_FILL) -e 's|@NETLIST@|inputs/netlist.v|' tools/eqcheck.yaml > $(PROOF_DIR)/job.yaml
	cd -P $(PROOF_DIR) && $(EQCHECK) --config job.yaml > equiv.log 2>&1; status=$$?; grep "Verdict" equiv.log; exit $$status
