# ==============================================================================
# eco.mk : release 1.2 change on the routed prach
# ==============================================================================

# Included by the Makefile after the release 1.2 sources, whose copy and key
# it takes. The layout of release 1.1 is rebuilt unchanged from its own
# stages, and every step here starts from its final database.

ifndef KEY_eco_src
$(error eco.mk needs the release 1.2 sources of the Makefile, so it is included after them)
endif

ECO_DIR        := $(BUILD_DIR)/eco
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_PLAN_DIR   := $(ECO_DIR)/plan
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_FINAL_DIR  := $(ECO_DIR)/final
ECO_FINAL      := $(ECO_FINAL_DIR)/$(TOP)
ECO_NETLIST    := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_EDITS      := $(ECO_PLAN_DIR)/edits.tcl
ECO_PLAN       := $(ECO_PLAN_DIR)/plan.txt
ECO_RTL_FILES  := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_EQUIV_DIR  := $(BUILD_DIR)/equiv_eco

.PHONY: eco-synth eco-plan eco-layout eco-gds equiv-eco

# ------------------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------------------

# The patched copy goes through release 1.1's script and mode file. Note that
# gatesyn then restructures every unit a little, so the cone is found by proof
# rather than by comparing structure alone.
# The key takes the RTL patch and the released RTL alone, so that a change of
# the test patches leaves the layout change as it is.
KEY_eco_synth := $(call stage_key,eco_synth,$(GATESYN_VERSION), \
                     eco/rtl.patch $(filter-out $(TABLES_PACKAGE),$(RTL_FILES)) tools/synth.tcl $(TABLES_GENERATOR) \
                     $(FUNC_CONSTRAINTS))

$(ECO_NETLIST): $(KEY_DIR)/eco_synth.key | $(ECO_SRC)/applied
	mkdir -p $(ECO_SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(TOP) $(ECO_SYNTH_DIR) $(LAYOUT_SDC) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-046|PROOF-001" $(ECO_SYNTH_DIR)/synth.log
	cat $(ECO_SYNTH_DIR)/units.txt

eco-synth: $(ECO_NETLIST)

# ------------------------------------------------------------------------------
# Cone and plan
# ------------------------------------------------------------------------------

# Instance of the module that the patch changes. Endpoints whose logic reaches
# it are compared by proof, and every other endpoint must simulate the same.
ECO_SCOPE := u_ctrl.u_ahb_regs

KEY_eco_plan := $(call stage_key,eco_plan,$(KEY_eco_synth) $(KEY_final) $(ECO_SCOPE),scripts/eco_cone.py)

$(ECO_EDITS) $(ECO_PLAN) &: $(KEY_DIR)/eco_plan.key $(ECO_NETLIST) $(FINAL).v
	mkdir -p $(ECO_PLAN_DIR)
	$(PYTHON) scripts/eco_cone.py --new $(ECO_NETLIST) --old $(FINAL).v $(addprefix --liberty ,$(EQUIV_LIBS)) \
	    --scope $(ECO_SCOPE) --skip-port scan_out --edits $(ECO_EDITS) --plan $(ECO_PLAN)
	sed -n '3,/^$$/p' $(ECO_PLAN)

eco-plan: $(ECO_PLAN)

# ------------------------------------------------------------------------------
# Layout change
# ------------------------------------------------------------------------------

KEY_eco_layout := $(call stage_key,eco_layout,$(KEY_eco_plan) $(LAYPNR_VERSION), \
                      flow/eco_change.tcl flow/settings.tcl flow/scan.tcl $(FUNC_CONSTRAINTS))

ECO_ENV := RESULTS_DIR=$(abspath $(ECO_LAYOUT_DIR)) START_DB=$(abspath $(FINAL).odb) \
           ECO_EDITS=$(abspath $(ECO_EDITS)) ECO_PLAN=$(abspath $(ECO_PLAN)) FINAL_DIR=$(abspath $(ECO_FINAL_DIR))

$(ECO_FINAL).odb: $(KEY_DIR)/eco_layout.key $(FINAL).odb $(ECO_EDITS) $(ECO_PLAN)
	mkdir -p $(ECO_LAYOUT_DIR) $(ECO_FINAL_DIR)
	$(ECO_ENV) $(LAYPNR) -exit flow/eco_change.tcl > $(ECO_LAYOUT_DIR)/eco_change.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT_DIR)/eco_change.log; exit 1; }
	grep "^eco:" $(ECO_LAYOUT_DIR)/eco_change.log

$(ECO_FINAL).def $(ECO_FINAL).v: $(ECO_FINAL).odb ;

eco-layout: $(ECO_FINAL).odb

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

KEY_eco_gds := $(call stage_key,eco_gds,$(KEY_eco_layout) $(KLAYOUT_VERSION),)

$(ECO_FINAL).gds: $(KEY_DIR)/eco_gds.key $(ECO_FINAL).def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(ECO_FINAL_DIR)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(ECO_FINAL_DIR)
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(abspath $(ECO_FINAL).def) \
	    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(abspath $@) \
	    -rd tech_file=$(abspath $(ECO_FINAL_DIR))/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	    > $(ECO_FINAL_DIR)/gds.log 2>&1 || { tail -20 $(ECO_FINAL_DIR)/gds.log; exit 1; }

eco-gds: $(ECO_FINAL).gds

# ------------------------------------------------------------------------------
# Equivalence of the changed netlist with the patched RTL
# ------------------------------------------------------------------------------

# As equiv-final, with the patched copy as reference and the hints of its
# own synthesis
equiv-eco: $(ECO_FINAL).v tools/eqcheck.yaml $(ECO_NETLIST)
	rm -rf $(ECO_EQUIV_DIR)/inputs
	mkdir -p $(ECO_EQUIV_DIR)/inputs
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    -o $(ECO_EQUIV_DIR)/inputs/reference.v --findings $(ECO_EQUIV_DIR)/findings.txt $(ECO_RTL_FILES) \
	    > $(ECO_EQUIV_DIR)/reference.log 2>&1
	cp -r $(ECO_SYNTH_DIR)/hints $(ECO_EQUIV_DIR)/inputs/hints
	sed $(NO_SCAN_OUT) $(ECO_FINAL).v > $(ECO_EQUIV_DIR)/inputs/netlist.v
	sed $(EQUIV_FILL) -e 's|@NETLIST@|inputs/netlist.v|' tools/eqcheck.yaml > $(ECO_EQUIV_DIR)/job.yaml
	cd -P $(ECO_EQUIV_DIR) && $(EQCHECK) --config job.yaml > equiv.log 2>&1; status=$$?; grep "Verdict" equiv.log; exit $$status
