# ==============================================================================
# eco.mk : cone report and metal-only stage for a later change
# ==============================================================================

# Included by the Makefile after tools.mk. A change on the released layout
# gives ECO_RTL, a folder with the patched copy of rtl/, ECO_SCOPES, the
# instances whose modules it patches, and for the metal-only stage ECO_LIST,
# its list of spare reconnections. None of these targets runs in make test
# or make signoff.

ECO_RTL       ?=
ECO_SCOPES    ?=
ECO_LIST      ?=
ECO_DIR       := $(BUILD_DIR)/eco
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL)/%,$(RTL_FILES))

.PHONY: eco-synth eco-cone eco-layout eco-inputs

eco-inputs:
	@test -n "$(ECO_RTL)" && test -d "$(ECO_RTL)" || { echo "eco: ECO_RTL must name the patched RTL folder"; exit 1; }
	@test -n "$(ECO_SCOPES)" || { echo "eco: ECO_SCOPES must name the patched instances"; exit 1; }

# ------------------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------------------

# The patched copy goes through the released script and mode file
eco-synth: eco-inputs | $(TABLES_PACKAGE)
	mkdir -p $(ECO_SYNTH_DIR)
	MACRO_LIBS="$(MACRO_LIBS)" $(GATESYN) tools/synth.tcl $(TOP) $(ECO_SYNTH_DIR) $(LAYOUT_SDC) $(ECO_RTL_FILES) \
	    > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-046|PROOF-001" $(ECO_SYNTH_DIR)/synth.log
	cat $(ECO_SYNTH_DIR)/units.txt

# ------------------------------------------------------------------------------
# Cone of the change
# ------------------------------------------------------------------------------

# The patched copy's netlist is compared with the released one at the
# changed instances. Spare cells, whose inputs sit on tie nets, are left out.
# The plan lists the changed endpoints and the logic that a cell-adding
# change would copy, from which spare reconnections are written.
ECO_PLAN_DIR  := $(ECO_DIR)/plan
ECO_PLAN      := $(ECO_PLAN_DIR)/plan.txt
ECO_CONE_ARGS := $(addprefix --liberty ,$(EQUIV_LIBS)) $(addprefix --scope ,$(ECO_SCOPES)) --skip-port scan_out

eco-cone: eco-synth $(FINAL).v scripts/eco_cone.py
	mkdir -p $(ECO_PLAN_DIR)
	$(PYTHON) scripts/eco_cone.py --new $(ECO_NETLIST) --old $(FINAL).v $(ECO_CONE_ARGS) \
	    --edits $(ECO_PLAN_DIR)/cell_edits.tcl --plan $(ECO_PLAN)
	sed -n '3,/^$$/p' $(ECO_PLAN)

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------

# Every cell stays locked, and only the touched nets are rerouted. The
# changed netlist's equivalence with ECO_RTL is then proved as equiv-final
# proves the released one.
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_FINAL_DIR  := $(ECO_DIR)/final

ECO_ENV := $(LAYOUT_ENV) RESULTS_DIR=$(abspath $(ECO_LAYOUT_DIR)) START_DB=$(abspath $(FINAL).odb) \
           ECO_LIST=$(abspath $(ECO_LIST)) FINAL_DIR=$(abspath $(ECO_FINAL_DIR)) \
           ECO_ROUTE_HOOK=$(abspath tools/hooks/eco_route.tcl)

eco-layout: $(FINAL).odb
	@test -n "$(ECO_LIST)" && test -f "$(ECO_LIST)" || { echo "eco: ECO_LIST must name the reconnection list"; exit 1; }
	mkdir -p $(ECO_LAYOUT_DIR) $(ECO_FINAL_DIR)
	$(ECO_ENV) $(LAYPNR) -exit flow/eco_metal.tcl > $(ECO_LAYOUT_DIR)/eco_metal.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT_DIR)/eco_metal.log; exit 1; }
	grep "^eco:" $(ECO_LAYOUT_DIR)/eco_metal.log

# The changed netlist must equal the patched copy's at every endpoint. A
# spare flop keeps its name, so the script pairs it with the new register
# that it holds and lists the proved pairs.
.PHONY: eco-verify
eco-verify: eco-synth
	$(PYTHON) scripts/eco_cone.py --verify --new $(ECO_NETLIST) --old $(ECO_FINAL_DIR)/$(TOP).v $(ECO_CONE_ARGS) \
	    --registers $(ECO_DIR)/registers.txt
