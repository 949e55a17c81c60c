# ==============================================================================
# clocks.mk : clock-tree slew and clock arrival checks
# ==============================================================================

# Included by the Makefile after checks.mk, whose check folder and pass rule
# it uses. Each input may be given on the command line, for example
# make clock-slew CLOCK_LAYOUT=... CLOCK_SPEF_DIR=...

CLOCKS_DIR       := $(CHECKS_DIR)/clocks
CLOCK_LAYOUT     ?= $(FINAL).def
CLOCK_SPEF_DIR   ?= $(BUILD_DIR)/signoff/$(LEVEL)/parasitics
# The limit that the constraints set on clock paths
CLOCK_SLEW_LIMIT ?= $(shell awk '$$1 == "set" && $$2 == "clock_slew_limit" { print $$3 }' constraints/clocks.tcl)
CLOCK_CORNERS    := ss ff
CLOCK_MODES      := func fast_func shift

CLOCK_ENV := LEVEL=$(LEVEL) RESULTS_DIR=$(abspath $(CLOCKS_DIR))

# SS or FF from ss or ff
upper_corner = $(subst s,S,$(subst f,F,$(1)))

.PHONY: clock-slew clock-slew-selftest clock-arrivals clock-arrivals-selftest

# ------------------------------------------------------------------------------
# Clock-tree slew
# ------------------------------------------------------------------------------

# One session a corner and mode on the final layout with the sign-off's
# parasitics of that corner. The two functional modes differ in period
# alone, which moves no slew, and both run since a session takes seconds.
# (corner, mode)
define slew_session
	$(CLOCK_ENV) CLOCK_LAYOUT=$(abspath $(CLOCK_LAYOUT)) CLOCK_CORNER=$(1) CLOCK_SPEF=$(abspath $(CLOCK_SPEF_DIR))/$(1).spef \
	    CLOCK_SDC=$(abspath constraints)/prach_$(2).sdc CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	    REPORT_FILE=$(abspath $(CLOCKS_DIR))/slew_$(1)_$(2).txt \
	    $(LAYPNR) -exit scripts/clock_slew.tcl > $(CLOCKS_DIR)/slew_$(1)_$(2).log 2>&1
endef

# (lower-case corner, mode)
define clock_slew_target
.PHONY: clock-slew-$(1)-$(2)
clock-slew-$(1)-$(2): $$(CLOCK_LAYOUT)
	mkdir -p $(CLOCKS_DIR)
	$$(call slew_session,$(call upper_corner,$(1)),$(2)); \
	    $$(call checked,$(CLOCKS_DIR)/slew_$(call upper_corner,$(1))_$(2).log,^CLOCK SLEW PASS,^CLOCK SLEW|^worst pin|^Pins over)
endef

$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(eval $(call clock_slew_target,$(corner),$(mode)))))

# Every corner and mode runs even when another has failed
clock-slew: $(CLOCK_LAYOUT)
	mkdir -p $(CLOCKS_DIR)
	failed=; \
	for corner in $(call upper_corner,$(CLOCK_CORNERS)); do for mode in $(CLOCK_MODES); do \
	    $(call slew_session,$${corner},$${mode}); \
	    status=$$?; log=$(CLOCKS_DIR)/slew_$${corner}_$$mode.log; \
	    echo "$$corner $$mode: $$(grep -h -e '^worst pin' -e '^CLOCK SLEW' $$log | tr '\n' ' ')"; \
	    [ $$status -eq 0 ] && grep -q "^CLOCK SLEW PASS" $$log || failed="$$failed $$corner-$$mode"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "clock-slew: failed:$$failed"; exit 1; fi; \
	echo "clock-slew: every corner and mode under $(CLOCK_SLEW_LIMIT) ps"

# Four inputs that must each fail: a limit 0.5 ps below the worst pin of the
# slow functional run, no parasitics, a missing layout, and a clock on a port
# that reaches no clock pin. Each must end with the failure line that names
# its cause.
SLEW_SELFTEST_DIR := $(CLOCKS_DIR)/selftest

# (case, log pattern of its cause, inputs)
define slew_selftest_case
	$(CLOCK_ENV) CLOCK_CORNER=SS CLOCK_SDC=$(abspath constraints/prach_func.sdc) \
	    REPORT_FILE=$(abspath $(SLEW_SELFTEST_DIR))/$(1).txt $(3) \
	    $(LAYPNR) -exit scripts/clock_slew.tcl > $(SLEW_SELFTEST_DIR)/$(1).log 2>&1; \
	    status=$$?; grep -h "^CLOCK SLEW" $(SLEW_SELFTEST_DIR)/$(1).log; \
	    if [ $$status -ne 0 ] && grep -q "^CLOCK SLEW FAIL: .*$(2)" $(SLEW_SELFTEST_DIR)/$(1).log; then \
	        echo "clock-slew-selftest: $(1) failed as it must"; \
	    else \
	        echo "clock-slew-selftest: $(1) did not fail on its cause"; exit 1; \
	    fi
endef

SS_SPEF := $(abspath $(CLOCK_SPEF_DIR))/SS.spef

clock-slew-selftest: clock-slew-ss-func
	rm -rf $(SLEW_SELFTEST_DIR)
	mkdir -p $(SLEW_SELFTEST_DIR)
	worst=$$(awk '/^worst pin/ { print $$3 }' $(CLOCKS_DIR)/slew_SS_func.txt); \
	    test -n "$$worst" || { echo "clock-slew-selftest: no worst pin in $(CLOCKS_DIR)/slew_SS_func.txt"; exit 1; }; \
	    limit=$$(awk -v worst=$$worst 'BEGIN { printf "%.1f", worst - 0.5 }'); \
	    echo "clock-slew-selftest: worst pin $$worst ps, limit $$limit ps"; \
	$(call slew_selftest_case,below_worst,pins over,CLOCK_LAYOUT=$(abspath $(CLOCK_LAYOUT)) CLOCK_SPEF=$(SS_SPEF) CLOCK_SLEW_LIMIT=$$limit)
	$(call slew_selftest_case,no_parasitics,no parasitics,CLOCK_LAYOUT=$(abspath $(CLOCK_LAYOUT)) CLOCK_SPEF= CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT))
	$(call slew_selftest_case,missing_layout,missing,CLOCK_LAYOUT=$(abspath $(SLEW_SELFTEST_DIR))/none.def CLOCK_SPEF=$(SS_SPEF) CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT))
	$(call slew_selftest_case,empty_clock,reaches no register,CLOCK_LAYOUT=$(abspath $(CLOCK_LAYOUT)) CLOCK_SPEF=$(SS_SPEF) CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CLOCK_SDC=$(abspath tests/cases/empty_clock.sdc))
	@echo "clock-slew-selftest: every bad input failed"

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# Each SDC view at each corner, with the views' own parasitics, against the
# published arrivals. The rows of the functional view at both corners make
# the table of a new release.
CLOCK_ARRIVAL_TABLE ?= doc/clock_arrivals.csv
CLOCK_VIEWS_DIR     ?= $(VIEWS_DIR)
ARRIVALS_DIR        := $(CLOCKS_DIR)/arrivals
ARRIVAL_MOVED_DIR   := $(CLOCKS_DIR)/arrivals_selftest

# (corner, view, table, folder, name of the run)
define arrival_session
	$(CLOCK_ENV) ARRIVAL_VIEWS_DIR=$(abspath $(CLOCK_VIEWS_DIR)) ARRIVAL_VIEW=$(2) ARRIVAL_CORNER=$(1) \
	    ARRIVAL_TABLE=$(abspath $(3)) ARRIVAL_ROWS=$(abspath $(4))/$(5).csv REPORT_FILE=$(abspath $(4))/$(5).txt \
	    $(LAYPNR) -exit scripts/clock_arrivals.tcl > $(4)/$(5).log 2>&1
endef

ARRIVAL_VIEWS := $(addprefix $(CLOCK_VIEWS_DIR)/$(TOP),_logic.v _ss.spef _ff.spef _func.sdc _fast_func.sdc _shift.sdc)

clock-arrivals: $(ARRIVAL_VIEWS) $(CLOCK_ARRIVAL_TABLE)
	rm -rf $(ARRIVALS_DIR)
	mkdir -p $(ARRIVALS_DIR)
	status=0; for corner in $(CLOCK_CORNERS); do for view in $(CLOCK_MODES); do \
	    $(call arrival_session,$$corner,$$view,$(CLOCK_ARRIVAL_TABLE),$(ARRIVALS_DIR),$${corner}_$$view) || status=1; \
	    echo "$$corner $$view: $$(grep -h "^CLOCK ARRIVALS" $(ARRIVALS_DIR)/$${corner}_$$view.log)"; \
	done; done; \
	cat $(ARRIVALS_DIR)/ss_func.csv $(ARRIVALS_DIR)/ff_func.csv > $(ARRIVALS_DIR)/rows_$(LEVEL).csv || status=1; \
	exit $$status

# The published table with the first clk figure of this level at SS moved
# by 21 ps, once with the derates and once without, against which the
# functional view must fail on the moved figure. A view may stand up to
# 10 ps from the table on either side, so only a move of more than twice
# the bound fails every view that passes. (case, field, cause)
define arrival_selftest_case
	awk -F, -v OFS=, -v level=$(LEVEL) -v field=$(2) \
	    '$$1 == level && $$2 == "clk" && $$3 == "SS" && !moved { $$field = sprintf("%.1f", $$field + 21); moved = 1 } \
	    { print } END { if (!moved) exit 1 }' $(CLOCK_ARRIVAL_TABLE) > $(ARRIVAL_MOVED_DIR)/$(1)_table.csv \
	    || { echo "clock-arrivals-selftest: no clk row of $(LEVEL) at SS in $(CLOCK_ARRIVAL_TABLE)"; exit 1; }
	$(call arrival_session,ss,func,$(ARRIVAL_MOVED_DIR)/$(1)_table.csv,$(ARRIVAL_MOVED_DIR),$(1)); \
	    status=$$?; grep -h "^CLOCK ARRIVALS" $(ARRIVAL_MOVED_DIR)/$(1).log; \
	    if [ $$status -ne 0 ] && grep -q "^CLOCK ARRIVALS FAIL: .*$(3)" $(ARRIVAL_MOVED_DIR)/$(1).log; then \
	        echo "clock-arrivals-selftest: $(1) failed as it must"; \
	    else \
	        echo "clock-arrivals-selftest: $(1) did not fail"; exit 1; \
	    fi
endef

clock-arrivals-selftest: $(ARRIVAL_VIEWS) $(CLOCK_ARRIVAL_TABLE)
	rm -rf $(ARRIVAL_MOVED_DIR)
	mkdir -p $(ARRIVAL_MOVED_DIR)
	$(call arrival_selftest_case,moved_late,6,clk at SS moved)
	$(call arrival_selftest_case,moved_late_underated,8,clk at SS without derate moved)
