# ==============================================================================
# tools.mk : synthesis, layout and equivalence recipes of prach
# ==============================================================================

# Included by the Makefile from the project root. BUILD_DIR, RTL_FILES and
# the unit variables may be given on the command line.

PYTHON      ?= python3
GATESYN     ?= gatesyn
LAYPNR      ?= laypnr
EQCHECK     ?= eqcheck
BUILD_DIR   ?= build
TOP         ?= prach
RTL_FILES   ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ASAP7_LIB   := $(FLOW_HOME)/platforms/asap7/lib/NLDM

SYNTH_DIR   := $(BUILD_DIR)/synth
LAYOUT_DIR  := $(BUILD_DIR)/layout
EQUIV_DIR   := $(BUILD_DIR)/equiv
NETLIST     := $(SYNTH_DIR)/$(TOP).v

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

.PHONY: synth unit-synth

synth: $(NETLIST)

$(NETLIST): tools/synth.tcl $(RTL_FILES) constraints/prach_func.sdc constraints/clocks.tcl constraints/ports.tcl constraints/derates.tcl constraints/crossings.tcl
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(TOP) $(SYNTH_DIR) constraints/prach_func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-046|PROOF-001" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/units.txt

# One unit alone, for its author: make unit-synth UNIT=prach_peak
# UNIT_FILES defaults to the package files and every RTL file.
UNIT        ?= prach_peak
UNIT_FILES  ?= $(RTL_FILES)
UNIT_DIR    := $(BUILD_DIR)/units/$(UNIT)

unit-synth:
	mkdir -p $(UNIT_DIR)
	$(GATESYN) tools/synth.tcl $(UNIT) $(UNIT_DIR) constraints/unit.sdc $(UNIT_FILES) > $(UNIT_DIR)/synth.log 2>&1 || { tail -20 $(UNIT_DIR)/synth.log; exit 1; }
	grep -E "Warning|FLOW-040|FLOW-046" $(UNIT_DIR)/synth.log
	cat $(UNIT_DIR)/units.txt

# ------------------------------------------------------------------------------
# Layout through placement
# ------------------------------------------------------------------------------

.PHONY: floorplan place check-floorplan

LAYOUT_ENV := RESULTS_DIR=$(abspath $(LAYOUT_DIR)) NETLIST=$(abspath $(NETLIST)) \
              PLACE_HOOK=$(abspath tools/hooks/place.tcl)

define layout_stage
$(LAYOUT_DIR)/$(1).odb: $(2) flow/$(3).tcl flow/settings.tcl $(4)
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) $(LAYPNR) -exit flow/$(3).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,2_1_floorplan,$(NETLIST),floorplan,flow/macros.tcl flow/scan.tcl))
$(eval $(call layout_stage,2_2_pdn,$(LAYOUT_DIR)/2_1_floorplan.odb,pdn,))
$(eval $(call layout_stage,2_3_pins,$(LAYOUT_DIR)/2_2_pdn.odb,pins,))
$(eval $(call layout_stage,3_place,$(LAYOUT_DIR)/2_3_pins.odb,place,flow/scan.tcl tools/hooks/place.tcl))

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

$(eval $(call layout_stage,4_cts,$(LAYOUT_DIR)/3_place.odb,cts,))
$(eval $(call layout_stage,5_route,$(LAYOUT_DIR)/4_cts.odb,route,))

$(FINAL).odb: $(LAYOUT_DIR)/5_route.odb flow/eco.tcl flow/settings.tcl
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
# Hand-off views
# ------------------------------------------------------------------------------

# Constraints of both modes, then each corner in a session of its own
VIEW_ENV := $(LAYOUT_ENV) FINAL_DIR=$(abspath $(FINAL_DIR)) VIEWS_DIR=$(abspath $(VIEWS_DIR))

define view_session
$(VIEWS_DIR)/$(1): $(FINAL).odb flow/views.tcl flow/settings.tcl
	mkdir -p $(VIEWS_DIR)
	VIEW=$(2) $(VIEW_ENV) $(LAYPNR) -exit flow/views.tcl > $(VIEWS_DIR)/$(2).log 2>&1 || { tail -20 $(VIEWS_DIR)/$(2).log; exit 1; }
endef

$(eval $(call view_session,$(TOP)_ss.lib,slow))
$(eval $(call view_session,$(TOP)_ff.lib,fast))
$(eval $(call view_session,$(TOP)_func.sdc,func))
$(eval $(call view_session,$(TOP)_shift.sdc,shift))

$(VIEWS_DIR)/$(TOP).gds: $(FINAL).gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

views: $(addprefix $(VIEWS_DIR)/$(TOP),_ss.lib _ff.lib _func.sdc _shift.sdc .gds)
	ls -l $(VIEWS_DIR)

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------

.PHONY: equiv

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real equivalence folder with its inputs one folder below.
# Scan is compared in functional mode, with scan_out taken off both designs.
comma      := ,
space      := $(subst ,, )
EQUIV_LIBS := $(foreach flavour,LVT SLVT,$(foreach group,AO_$(flavour)_SS_nldm_211120.lib.gz INVBUF_$(flavour)_SS_nldm_220122.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz SIMPLE_$(flavour)_SS_nldm_211120.lib.gz SEQ_$(flavour)_SS_nldm_220123.lib,$(ASAP7_LIB)/asap7sc7p5t_$(group))) \
              $(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeregfile_128x64.lib
EQUIV_FILL := -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' \
              -e 's|@REFERENCE@|inputs/reference.v|; s|@BOXES@|inputs/reference.v.boxes|; s|@HINTS@|inputs/hints|'
NO_SCAN_OUT := -e 's/^\(\s*\)output \(\[15:0\] \)\?scan_out\b/\1wire \2scan_out/' -e 's/\bscan_out,\s*//; s/,\s*scan_out\s*)/)/'

equiv: $(LAYOUT_DIR)/3_place.odb tools/eqcheck.yaml
	rm -rf $(EQUIV_DIR)/inputs
	mkdir -p $(EQUIV_DIR)/inputs
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    -o $(EQUIV_DIR)/inputs/reference.v --findings $(EQUIV_DIR)/findings.txt $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/inputs/hints
	sed $(NO_SCAN_OUT) $(LAYOUT_DIR)/3_place.v > $(EQUIV_DIR)/inputs/placed.v
	sed $(EQUIV_FILL) -e 's|@NETLIST@|inputs/placed.v|' tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml > equiv.log 2>&1; status=$$?; grep "Verdict" equiv.log; exit $$status
