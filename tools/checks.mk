# ==============================================================================
# checks.mk : project checks beyond the sign-off command
# ==============================================================================

# Included by the Makefile after tools.mk. Each input may be given on the
# command line, for example make stall-broadcast TIMING_DEF=... TIMING_SPEF=...

POPPY          ?= poppy
LAYPNR         ?= laypnr
CHECKS_DIR     := $(BUILD_DIR)/checks
KIT_CELLS      := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_OPTIONS    := --timescale 1ns/1ps --threads 4 --build-threads 4 --seed 1

XCHECK_RTL     ?= $(RTL_FILES)
XCHECK_NETLIST ?= $(NETLIST)
SCAN_NETLIST   ?= $(LAYOUT_DIR)/3_place.v
TIMING_DEF     ?= $(LAYOUT_DIR)/3_place.def
TIMING_SPEF    ?=
VT_DESIGN      ?= $(TIMING_DEF)
FLOORPLAN_DEF  ?= $(FINAL).def

# A run passes only if the tool ends cleanly and its log holds the pass line
# (log, pass pattern, lines to show)
define checked
status=$$?; grep -E "$(3)" $(1); grep -q "$(2)" $(1) && exit $$status; echo "no '$(2)' in $(1)"; exit 1
endef

.PHONY: project-checks xcheck xcheck-rtl xcheck-netlist scan-chains stall-broadcast stall-broadcast-fast vt-share \
        check-floorplan-final

project-checks: xcheck scan-chains stall-broadcast stall-broadcast-fast vt-share

# ------------------------------------------------------------------------------
# Four-state reset simulation
# ------------------------------------------------------------------------------

xcheck: xcheck-rtl xcheck-netlist

# Each design runs once with res_tready high and once low, since a stall held
# through reset must not leave a control output unknown either
xcheck-rtl: $(XCHECK_RTL)
	mkdir -p $(CHECKS_DIR)/xcheck
	$(POPPY) sim $(SIM_OPTIONS) $(MACRO_MODELS) -f tests/xcheck/prach_xcheck_rtl.f $(XCHECK_RTL) --top prach_xcheck_tb \
	    > $(CHECKS_DIR)/xcheck/rtl.log 2>&1; \
	    $(call checked,$(CHECKS_DIR)/xcheck/rtl.log,^XCHECK PASS,XCHECK|unknown|ERROR)
	$(POPPY) sim $(SIM_OPTIONS) $(MACRO_MODELS) -f tests/xcheck/prach_xcheck_rtl.f $(XCHECK_RTL) --top prach_xcheck_tb +stall \
	    > $(CHECKS_DIR)/xcheck/rtl_stall.log 2>&1; \
	    $(call checked,$(CHECKS_DIR)/xcheck/rtl_stall.log,^XCHECK PASS,XCHECK|unknown|ERROR)

# Cell models are the kit's RVT models renamed for each flavour, written here
xcheck-netlist: $(XCHECK_NETLIST)
	mkdir -p $(CHECKS_DIR)/xcheck
	$(PYTHON) scripts/cell_models.py --kit $(KIT_CELLS) --out $(CHECKS_DIR)/xcheck/cells.v $(XCHECK_NETLIST)
	$(POPPY) sim $(SIM_OPTIONS) -nospecify $(MACRO_MODELS) -f tests/xcheck/prach_xcheck_netlist.f $(CHECKS_DIR)/xcheck/cells.v \
	    $(XCHECK_NETLIST) --top prach_xcheck_tb > $(CHECKS_DIR)/xcheck/netlist.log 2>&1; \
	    $(call checked,$(CHECKS_DIR)/xcheck/netlist.log,^XCHECK PASS,XCHECK|unknown|ERROR)
	$(POPPY) sim $(SIM_OPTIONS) -nospecify $(MACRO_MODELS) -f tests/xcheck/prach_xcheck_netlist.f $(CHECKS_DIR)/xcheck/cells.v \
	    $(XCHECK_NETLIST) --top prach_xcheck_tb +stall > $(CHECKS_DIR)/xcheck/netlist_stall.log 2>&1; \
	    $(call checked,$(CHECKS_DIR)/xcheck/netlist_stall.log,^XCHECK PASS,XCHECK|unknown|ERROR)

# ------------------------------------------------------------------------------
# Clock-gate enables of an idle netlist
# ------------------------------------------------------------------------------

# Every gate's enable is sampled from X after reset, idle, armed and while an
# occasion is accumulated, for the slot duty of the gating table
GATING_NETLIST ?= $(FINAL).v
GATING_DIR     := $(CHECKS_DIR)/gating

.PHONY: gating-idle
gating-idle: $(GATING_NETLIST)
	mkdir -p $(GATING_DIR)
	$(PYTHON) scripts/gating_table.py probes --netlist $(GATING_NETLIST) --include $(GATING_DIR)/gating_probes.svh \
	    --names $(GATING_DIR)/gating_probes.txt
	$(PYTHON) scripts/cell_models.py --kit $(KIT_CELLS) --out $(GATING_DIR)/cells.v $(GATING_NETLIST)
	$(POPPY) sim $(SIM_OPTIONS) -nospecify $(MACRO_MODELS) +incdir+$(GATING_DIR) tests/gating/prach_idle_tb.sv \
	    $(GATING_DIR)/cells.v $(GATING_NETLIST) --top prach_idle_tb +samples=$(GATING_DIR)/idle_samples.txt \
	    > $(GATING_DIR)/idle.log 2>&1; \
	    $(call checked,$(GATING_DIR)/idle.log,^IDLE PASS,IDLE|ERROR)

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------

# The chains are traced in the netlist, which gives each chain's length and
# inversion to the testbench.
scan-chains: $(SCAN_NETLIST)
	mkdir -p $(CHECKS_DIR)/scan
	$(PYTHON) scripts/scan_chains.py $(SCAN_NETLIST) --plusargs $(CHECKS_DIR)/scan/chains.args \
	    --order $(CHECKS_DIR)/scan/chains.txt
	$(PYTHON) scripts/cell_models.py --kit $(KIT_CELLS) --out $(CHECKS_DIR)/scan/cells.v $(SCAN_NETLIST)
	$(POPPY) sim $(SIM_OPTIONS) -nospecify $(MACRO_MODELS) -f tests/scan/prach_scan_tb.f $(CHECKS_DIR)/scan/cells.v \
	    $(SCAN_NETLIST) --top prach_scan_tb $$(cat $(CHECKS_DIR)/scan/chains.args) > $(CHECKS_DIR)/scan/shift.log 2>&1; \
	    $(call checked,$(CHECKS_DIR)/scan/shift.log,^SCAN PASS,SCAN|wrong|ERROR)

$(LAYOUT_DIR)/3_place.v: $(LAYOUT_DIR)/3_place.odb ;

# ------------------------------------------------------------------------------
# Stall and broadcast paths
# ------------------------------------------------------------------------------

# Once at each speed grade, on the one layout
stall-broadcast:      GRADE_SDC := constraints/prach_func.sdc
stall-broadcast-fast: GRADE_SDC := constraints/prach_fast_func.sdc

stall-broadcast stall-broadcast-fast: $(TIMING_DEF)
	mkdir -p $(CHECKS_DIR)/timing
	RESULTS_DIR=$(abspath $(CHECKS_DIR)/timing) TIMING_DEF=$(abspath $(TIMING_DEF)) \
	    TIMING_SPEF=$(if $(TIMING_SPEF),$(abspath $(TIMING_SPEF))) TIMING_SDC=$(abspath $(GRADE_SDC)) \
	    $(LAYPNR) -exit scripts/stall_broadcast.tcl > $(CHECKS_DIR)/timing/$@.log 2>&1; \
	    $(call checked,$(CHECKS_DIR)/timing/$@.log,^STALL BROADCAST PASS,^(parasitics|FIGURE|FAIL|STALL)|paths)

# ------------------------------------------------------------------------------
# Threshold flavours
# ------------------------------------------------------------------------------

vt-share: $(VT_DESIGN)
	$(PYTHON) scripts/vt_share.py $(VT_DESIGN)

# ------------------------------------------------------------------------------
# Floorplan and scan targets on the routed layout
# ------------------------------------------------------------------------------

# The placed design is checked by check-floorplan. Here utilization is
# measured without growth, and the layers of the routed nets are read too.
check-floorplan-final: $(FLOORPLAN_DEF)
	mkdir -p $(CHECKS_DIR)/floorplan
	$(LAYOUT_ENV) CHECK_DEF=$(abspath $(FLOORPLAN_DEF)) CHECK_ROUTED=1 $(LAYPNR) -exit scripts/check_floorplan.tcl \
	    > $(CHECKS_DIR)/floorplan/routed.log 2>&1; \
	    $(call checked,$(CHECKS_DIR)/floorplan/routed.log,^FLOORPLAN PASS,^(pass|FAIL) |^[0-9]+ checks|^FLOORPLAN|ERROR)

# The placed layout's copy with two spectrum bits swapped must fail the
# check on the edge order and the bus order, and on nothing else
.PHONY: check-floorplan-selftest
SWAPPED_DIR := $(CHECKS_DIR)/floorplan_swapped

check-floorplan-selftest: $(LAYOUT_DIR)/3_place.def
	mkdir -p $(SWAPPED_DIR)
	$(PYTHON) tests/floorplan/swap_pins.py $< $(SWAPPED_DIR)/3_place.def 'spec_tdata[5]' 'spec_tdata[6]'
	$(LAYOUT_ENV) CHECK_DEF=$(abspath $(SWAPPED_DIR))/3_place.def $(LAYPNR) -exit scripts/check_floorplan.tcl \
	    > $(SWAPPED_DIR)/check.log 2>&1; status=$$?; grep -E "^FAIL |checks," $(SWAPPED_DIR)/check.log; \
	    failures=$$(grep -c "^FAIL " $(SWAPPED_DIR)/check.log); \
	    if [ $$status -ne 0 ] && [ "$$failures" = 2 ] && grep -q "^FAIL .* ports of the north edge in order" $(SWAPPED_DIR)/check.log \
	        && grep -q "^FAIL .*every bus in ascending bit order" $(SWAPPED_DIR)/check.log; then \
	        echo "check-floorplan-selftest: the swapped copy fails on the pin order alone"; \
	    else echo "check-floorplan-selftest: the swapped copy was not caught as expected (exit $$status, $$failures failures)"; exit 1; fi

# ------------------------------------------------------------------------------
# Spare checks on copies with used and misused spares
# ------------------------------------------------------------------------------

# Each copy goes through the scan trace, the share and the floorplan check,
# and the script then holds every outcome to the one that its copy expects.
# A status file keeps each exit status, so that every run is judged.
SPARES_DIR    := $(CHECKS_DIR)/spares
SPARE_DEF     ?= $(FINAL).def
SPARE_NETLIST ?= $(FINAL).v
SPARE_CASES   := tied_gate_load flop_data unchained_flop hclk_chain_flop undriven_input used_gate

.PHONY: spare-checks-selftest

spare-checks-selftest: $(SPARE_DEF) $(SPARE_NETLIST)
	rm -rf $(SPARES_DIR)
	$(PYTHON) tests/spares/spare_copies.py --out $(SPARES_DIR) write --def $(SPARE_DEF) --netlist $(SPARE_NETLIST)
	for case in $(SPARE_CASES); do \
	    folder=$(abspath $(SPARES_DIR))/$$case; \
	    $(PYTHON) scripts/scan_chains.py $$folder/prach.v > $$folder/scan.log 2>&1; echo $$? > $$folder/scan.status; \
	    $(PYTHON) scripts/vt_share.py $$folder/prach.def > $$folder/vt.log 2>&1; echo $$? > $$folder/vt.status; \
	    $(LAYOUT_ENV) CHECK_DEF=$$folder/prach.def CHECK_ROUTED=1 $(LAYPNR) -exit scripts/check_floorplan.tcl \
	        > $$folder/floorplan.log 2>&1; echo $$? > $$folder/floorplan.status; \
	done
	$(PYTHON) tests/spares/spare_copies.py --out $(SPARES_DIR) judge

# ------------------------------------------------------------------------------
# Lane netlist out of reset
# ------------------------------------------------------------------------------

# The lane is synthesized alone and run from X with the sequencer's stage
# registers deposited in a running state in reset. No valid and no enable of
# the working store may follow the release before the lane is started.
# LANE_RESET_RTL may name another RTL folder.
LANE_RESET_DIR       := $(CHECKS_DIR)/lane_reset
LANE_RESET_RTL       ?= rtl
LANE_RESET_PATCH     ?= tests/faults/lane_gate_reset.patch
LANE_RESET_REGISTERS := transform_q reading_q stage_q count_q read_enable_q
LANE_RESET_CASES     := power_up_last_stage reset_stage_0 reset_stage_0_stalled reset_last_stage_stalled

# $(call lane_reset_run,FOLDER,RTL FOLDER) leaves the bench's exit status in
# FOLDER/run.status
define lane_reset_run
$(MAKE) --no-print-directory unit-synth UNIT=prach_lane UNIT_DIR=$(1)/synth \
    UNIT_FILES="$(patsubst rtl/%,$(2)/%,$(RTL_FILES))" > $(1)/synth.out 2>&1 || { tail -20 $(1)/synth.out; exit 1; }
$(PYTHON) scripts/cell_models.py --kit $(KIT_CELLS) --out $(1)/cells.v $(1)/synth/prach_lane.v
$(PYTHON) tests/lane_reset/power_up_state.py --netlist $(1)/synth/prach_lane.v --prefix u_sequencer \
    --out $(1)/power_up_state.svh $(LANE_RESET_REGISTERS)
$(POPPY) sim $(SIM_OPTIONS) -nospecify model/macros/fakeregfile_128x64.sv $(1)/cells.v $(1)/synth/prach_lane.v \
    -I $(1) tests/lane_reset/prach_lane_reset_tb.sv --top prach_lane_reset_tb > $(1)/run.log 2>&1; \
    echo $$? > $(1)/run.status; grep -E "LANE RESET|ERROR" $(1)/run.log
endef

.PHONY: lane-reset-gates lane-reset-gates-fault

lane-reset-gates:
	rm -rf $(LANE_RESET_DIR)/netlist
	mkdir -p $(LANE_RESET_DIR)/netlist
	$(call lane_reset_run,$(LANE_RESET_DIR)/netlist,$(LANE_RESET_RTL))
	status=$$(cat $(LANE_RESET_DIR)/netlist/run.status); \
	if [ $$status -ne 0 ] || ! grep -q "^LANE RESET PASS: no valid" $(LANE_RESET_DIR)/netlist/run.log; then \
	    echo "LANE RESET GATES FAIL: the bench ended with exit $$status on the lane netlist of $(LANE_RESET_RTL)"; exit 1; fi; \
	echo "LANE RESET GATES PASS: the lane netlist of $(LANE_RESET_RTL) stays quiet after each reset until started"

# The copy whose sequencer gate lacks rst must fail in each of the four
# resets, with every deposit made
lane-reset-gates-fault:
	rm -rf $(LANE_RESET_DIR)/fault
	mkdir -p $(LANE_RESET_DIR)/fault
	cp -r $(LANE_RESET_RTL) $(LANE_RESET_DIR)/fault/rtl
	patch --batch --forward --quiet -p1 -d $(LANE_RESET_DIR)/fault < $(LANE_RESET_PATCH)
	$(call lane_reset_run,$(LANE_RESET_DIR)/fault,$(LANE_RESET_DIR)/fault/rtl)
	status=$$(cat $(LANE_RESET_DIR)/fault/run.status); log=$(LANE_RESET_DIR)/fault/run.log; \
	if [ $$status -ne 1 ]; then echo "LANE RESET FAULT FAIL: the bench ended with exit $$status on the faulty copy"; exit 1; fi; \
	if grep -q "not deposited" $$log; then echo "LANE RESET FAULT FAIL: a deposit did not take"; exit 1; fi; \
	for case in $(LANE_RESET_CASES); do \
	    grep -q "^LANE RESET FAIL: $$case: " $$log || { echo "LANE RESET FAULT FAIL: $$case passed on the faulty copy"; exit 1; }; \
	done; \
	echo "LANE RESET FAULT PASS: the copy whose sequencer gate lacks rst fails in each of $(LANE_RESET_CASES)"

# ------------------------------------------------------------------------------
# Clock gate faults in reset
# ------------------------------------------------------------------------------

# Each fault patch is applied to a copy of rtl/, which the released script
# synthesizes whole, so that the gate reset check sees its gate under the
# name it has in the block. Each key takes the level's synthesis key, so a
# copy is made again when the RTL, the script or the tool changes.
GATE_FAULT_DIR      := $(CHECKS_DIR)/gate_reset
GATE_FAULTS         := lane_gate_reset peak_issuing_gate
GATE_FAULT_NETLISTS := $(foreach fault,$(GATE_FAULTS),$(GATE_FAULT_DIR)/$(fault)/synth/$(TOP).v)

# (fault)
define gate_fault
KEY_gate_fault_$(1) := $$(call stage_key,gate_fault_$(1),$$(KEY_synth),tests/faults/$(1).patch)

$(GATE_FAULT_DIR)/$(1)/synth/$(TOP).v: $(KEY_DIR)/gate_fault_$(1).key | $(TABLES_PACKAGE)
	rm -rf $(GATE_FAULT_DIR)/$(1)
	mkdir -p $(GATE_FAULT_DIR)/$(1)/synth
	cp -r rtl $(GATE_FAULT_DIR)/$(1)/rtl
	patch --batch --forward --quiet -p1 -d $(GATE_FAULT_DIR)/$(1) < tests/faults/$(1).patch
	MACRO_LIBS="$(MACRO_LIBS)" $(GATESYN) tools/synth.tcl $(TOP) $(GATE_FAULT_DIR)/$(1)/synth $(LAYOUT_SDC) \
	    $(patsubst rtl/%,$(GATE_FAULT_DIR)/$(1)/rtl/%,$(RTL_FILES)) > $(GATE_FAULT_DIR)/$(1)/synth/synth.log 2>&1 \
	    || { tail -20 $(GATE_FAULT_DIR)/$(1)/synth/synth.log; exit 1; }
endef

$(foreach fault,$(GATE_FAULTS),$(eval $(call gate_fault,$(fault))))

.PHONY: gate-reset-faults

gate-reset-faults: $(GATE_FAULT_NETLISTS)
