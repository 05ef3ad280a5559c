# ------------------------------------------------------------------------------
# axi_reset.mk  Annotated runs of the AXI VALIDs at core resets
# ------------------------------------------------------------------------------
# The runs share the switch runs' SDF files, so this file is included after
# the SDF rules of sim/sim.mk.

# The VALID pins must be low within the core period less the interconnect's
# 650 ps after rst_core_n falls: 350 ps at 1.0 GHz, 302 ps in the 1.05 GHz grade
AXI_OUTPUT_DELAY_PS = 650
AXI_RESET_PERIOD_PS = $(if $(SIM_CORE_PERIOD),$(shell awk 'BEGIN { print $(SIM_CORE_PERIOD) * 1000 }'),1000)
AXI_RESET_BOUND_PS  = $(shell awk 'BEGIN { print $(AXI_RESET_PERIOD_PS) - $(AXI_OUTPUT_DELAY_PS) }')

AXI_RESET_SCOPE     = axi_reset_sim.dut
AXI_RESET_PLUSARGS  = +reset_before_clocks +axi_clock_delay_ns=0.35 +bound_ps=$(AXI_RESET_BOUND_PS)
AXI_RESET_RUNS      = axi-reset-sim-SS axi-reset-sim-FF

.PHONY: axi-reset-sim $(AXI_RESET_RUNS) axi-reset-sim-bad

$(AXI_RESET_RUNS) axi-reset-sim-bad: SIM_PRECISION = 100fs

$(AXI_RESET_RUNS): AXI_RESET_CORNER = $(subst axi-reset-sim-,,$@)
$(AXI_RESET_RUNS): AXI_RESET_SDF = $(SDF_DIR)/$(AXI_RESET_CORNER).sdf
$(AXI_RESET_RUNS): export SIM_CHECK_REPORT = $(SIM_DIR)/axi_reset_$(AXI_RESET_CORNER)/checks.tsv
$(AXI_RESET_RUNS): export SIM_GATES = $(call SIM_ANNOTATE,$(SDF_SIDE_$(AXI_RESET_CORNER)),$(AXI_RESET_SCOPE),$(AXI_RESET_SDF),$(SIM_CHECK_REPORT))
$(AXI_RESET_RUNS): axi-reset-sim-%: $(SDF_DIR)/%.sdf
	sim/run.sh axi_reset_sim $(SIM_DIR)/axi_reset_$* $(SDF_NETLIST) $(AXI_RESET_PLUSARGS) $(SIM_PERIOD)

# Both corners, the second also when the first fails
axi-reset-sim:
	@failed=0; \
	for corner in SS FF; do $(MAKE) --no-print-directory axi-reset-sim-$$corner || failed=$$((failed + 1)); done; \
	[ $$failed -eq 0 ] || { echo "axi-reset-sim: $$failed corners failed"; exit 1; }

# ------------------------------------------------------------------------------
# Layout before the change
# ------------------------------------------------------------------------------
# The base layout's netlist and parasitics at SS. Its VALIDs clear only at the
# second core edge after the fall, so the run must fail on item bound, with
# every case placed and covered. A derivative takes release 1.0's layout
# with the flow's parasitics, since release 1.0 is no longer signed off.
AXI_RESET_BAD_NETLIST ?= $(BASE_RUN)/final.v
AXI_RESET_BAD_SIGNOFF ?= $(BUILD)/signoff/$(notdir $(BASE_RUN))
AXI_RESET_BAD_SPEF    ?= $(if $(DERIVATIVE),$(BASE_RUN)/final.spef,$(AXI_RESET_BAD_SIGNOFF)/parasitics/SS.spef)
AXI_RESET_BAD_DIR      = $(SIM_DIR)/axi_reset_bad

axi-reset-sim-bad: export SIM_CHECK_REPORT = $(AXI_RESET_BAD_DIR)/checks.tsv
axi-reset-sim-bad: export SIM_GATES = $(call SIM_ANNOTATE,$(SDF_SIDE_SS),$(AXI_RESET_SCOPE),$(AXI_RESET_BAD_DIR)/SS.sdf,$(SIM_CHECK_REPORT))
axi-reset-sim-bad: $(AXI_RESET_BAD_NETLIST) $(AXI_RESET_BAD_SPEF) $(SDF_SCRIPTS)
	@rm -rf $(AXI_RESET_BAD_DIR) && mkdir -p $(AXI_RESET_BAD_DIR)
	$(call write_sdf,$(AXI_RESET_BAD_DIR)/SS.sdf,$(SDF_CORNER_SS),$(AXI_RESET_BAD_NETLIST),$(AXI_RESET_BAD_SPEF))
	@if sim/run.sh axi_reset_sim $(AXI_RESET_BAD_DIR) $(AXI_RESET_BAD_NETLIST) $(AXI_RESET_PLUSARGS) $(SIM_PERIOD) \
	    > $(AXI_RESET_BAD_DIR)/items.txt; then \
	    cat $(AXI_RESET_BAD_DIR)/items.txt; echo "FAIL $@: axi_reset_sim passed on $(AXI_RESET_BAD_NETLIST)"; exit 1; fi
	@for expected in 'FAIL bound' 'PASS cases' 'PASS coverage'; do \
	    grep -q "^$$expected:" $(AXI_RESET_BAD_DIR)/items.txt || \
	    { cat $(AXI_RESET_BAD_DIR)/items.txt; echo "FAIL $@: no '$$expected' item"; exit 1; }; done
	@grep '^FAIL ' $(AXI_RESET_BAD_DIR)/items.txt | sed 's/^FAIL /  rejected: /'
	@echo "PASS $@: axi_reset_sim rejected $(AXI_RESET_BAD_NETLIST)"
