# ------------------------------------------------------------------------------
# sim.mk  Switch, reset and scan simulations
# ------------------------------------------------------------------------------

include tools/sim_tools.mk

SIM_DIR      = $(RUN)/sim

# The latest netlist of the flow, and its chains
SIM_NETLIST ?= $(RUN)/6_placed.v
SCAN_CHAINS ?= $(RUN)/scan_chains.txt

# A netlist given here replaces the RTL in switch-sim and reset-sim
NETLIST     ?=

SIM_DESIGN   = $(or $(NETLIST),$(RTL_LIST))
SIM_LEVEL    = $(if $(NETLIST),netlist,rtl)
GATE_NETLIST = $(or $(NETLIST),$(SIM_NETLIST))

export SIM_RUN SIM_TOP SIM_DEFINE SIM_FILELIST SIM_GATES

.PHONY: switch-sim reset-sim scan-sim switch-sim-bad reset-sim-bad scan-sim-bad sim-checks

switch-sim: $(NETLIST)
	sim/run.sh switch_sim $(SIM_DIR)/switch_$(SIM_LEVEL) $(SIM_DESIGN)

reset-sim: $(NETLIST)
	sim/run.sh reset_sim $(SIM_DIR)/reset_$(SIM_LEVEL) $(SIM_DESIGN)

scan-sim: $(GATE_NETLIST)
	sim/run.sh scan_sim $(SIM_DIR)/scan $(GATE_NETLIST) +chains=$(SCAN_CHAINS) \
	    +polarity=$(SIM_DIR)/scan/chain_polarity.txt

# ------------------------------------------------------------------------------
# Deliberate faults
# ------------------------------------------------------------------------------
# Each run must fail, and fail at least on the items that its case lists.

# Harness, case folder, design and plusargs
define expect_failure
	@if sim/run.sh $(1) $(SIM_DIR)/$(2) $(3) $(4) > $(SIM_DIR)/$(2)/items.txt; then \
	    cat $(SIM_DIR)/$(2)/items.txt; echo "FAIL $@: $(1) passed on tests/cases/$(2)"; exit 1; fi
	@for item in $$(grep -v '^#' tests/cases/$(2)/expected_failures.txt); do \
	    grep -q "^FAIL $$item:" $(SIM_DIR)/$(2)/items.txt || \
	    { cat $(SIM_DIR)/$(2)/items.txt; echo "FAIL $@: $$item was not reported"; exit 1; }; done
	@grep '^FAIL ' $(SIM_DIR)/$(2)/items.txt | sed 's/^FAIL /  rejected: /'
	@echo "PASS $@: $(1) rejected tests/cases/$(2)"
endef

switch-sim-bad:
	@rm -rf $(SIM_DIR)/switch_bad && mkdir -p $(SIM_DIR)/switch_bad/src
	@cp -r rtl $(SIM_DIR)/switch_bad/src/
	@patch -s -d $(SIM_DIR)/switch_bad/src -p1 < tests/cases/switch_bad/uncoupled_mux.patch
	$(call expect_failure,switch_sim,switch_bad,$(SIM_DIR)/switch_bad/src/rtl/files.f)

reset-sim-bad:
	@rm -rf $(SIM_DIR)/reset_bad && mkdir -p $(SIM_DIR)/reset_bad/src
	@cp -r rtl $(SIM_DIR)/reset_bad/src/
	@patch -s -d $(SIM_DIR)/reset_bad/src -p1 < tests/cases/reset_bad/arvalid_no_reset.patch
	$(call expect_failure,reset_sim,reset_bad,$(SIM_DIR)/reset_bad/src/rtl/files.f)

scan-sim-bad: $(GATE_NETLIST)
	@rm -rf $(SIM_DIR)/scan_bad && mkdir -p $(SIM_DIR)/scan_bad
	@python3 tests/cases/scan_bad/skip_stage.py $(GATE_NETLIST) $(SCAN_CHAINS) $(SIM_DIR)/scan_bad/broken.v
	$(call expect_failure,scan_sim,scan_bad,$(SIM_DIR)/scan_bad/broken.v,+chains=$(SCAN_CHAINS))

# ------------------------------------------------------------------------------
# All of them
# ------------------------------------------------------------------------------
sim-checks: $(GATE_NETLIST)
	@failed=0; \
	for target in "switch-sim NETLIST=" "switch-sim NETLIST=$(GATE_NETLIST)" "reset-sim NETLIST=" \
	              "reset-sim NETLIST=$(GATE_NETLIST)" "scan-sim NETLIST=$(GATE_NETLIST)" "switch-sim-bad" \
	              "reset-sim-bad" "scan-sim-bad NETLIST=$(GATE_NETLIST)"; do \
	    $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); done; \
	[ $$failed -eq 0 ] || { echo "sim-checks: $$failed targets failed"; exit 1; }
