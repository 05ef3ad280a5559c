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

# A speed grade runs the core clock at its own period (ns)
SIM_CORE_PERIOD ?=
SIM_PERIOD   = $(if $(SIM_CORE_PERIOD),+period_ns=$(SIM_CORE_PERIOD))

SIM_DESIGN   = $(or $(NETLIST),$(RTL_LIST))
SIM_LEVEL    = $(if $(NETLIST),netlist,rtl)
GATE_NETLIST = $(or $(NETLIST),$(SIM_NETLIST))

export SIM_RUN SIM_TOP SIM_DEFINE SIM_FILELIST SIM_GATES SIM_SDF_COMPLETE SIM_CHECK_ROWS

.PHONY: switch-sim reset-sim scan-sim switch-sim-bad reset-sim-bad scan-sim-bad sim-checks sim-checks-sdf \
        switch-sim-sdf switch-sim-sdf-SS switch-sim-sdf-FF switch-sim-sdf-bad switch-trace-SS switch-trace-FF \
        switch-sim-inject switch-sim-inject-bad switch-sim-handover-bad

# The mux of these ECOs and of every derivative hands its inputs over, and a
# joint reset in a switch is judged by item resets_handover in place of
# resets_direct
HANDOVER_ECOS := eco4 eco5 eco6

switch-sim switch-sim-sdf-SS switch-sim-sdf-FF switch-sim-sdf-bad switch-sim-inject switch-sim-inject-bad \
    switch-trace-SS switch-trace-FF: \
    SIM_PERIOD += $(if $(or $(filter $(ECO),$(HANDOVER_ECOS)),$(DERIVATIVE)),+handover_mux)

switch-sim: $(NETLIST)
	sim/run.sh switch_sim $(SIM_DIR)/switch_$(SIM_LEVEL) $(SIM_DESIGN) $(SIM_PERIOD)

reset-sim: $(NETLIST)
	sim/run.sh reset_sim $(SIM_DIR)/reset_$(SIM_LEVEL) $(SIM_DESIGN) $(SIM_PERIOD)

scan-sim: $(GATE_NETLIST)
	sim/run.sh scan_sim $(SIM_DIR)/scan $(GATE_NETLIST) +chains=$(SCAN_CHAINS) \
	    +polarity=$(SIM_DIR)/scan/chain_polarity.txt

# ------------------------------------------------------------------------------
# Switch runs with back-annotated delays
# ------------------------------------------------------------------------------
# The final netlist timed from the sign-off's parasitics: SS at the maximum of
# each triple and FF at the minimum, with timing checks on.
SDF_NETLIST  ?= $(or $(NETLIST),$(RUN)/final.v)
SDF_SPEF_SS  ?= $(SIGNOFF_OUT)/parasitics/SS.spef
SDF_SPEF_FF  ?= $(SIGNOFF_OUT)/parasitics/FF.spef
SDF_DIR       = $(SIM_DIR)/sdf
SDF_SIDE_SS   = max
SDF_SIDE_FF   = min
SDF_CORNER_SS = slow
SDF_CORNER_FF = fast
SDF_SCOPE     = switch_sim.dut
SDF_SCRIPTS   = flow/write_sdf.tcl flow/settings.tcl constraints/environment.sdc sim/sdf_without_checks.sh

# The source holds its blank over each switch, and the resets are asserted
# before the clocks start, so that no check trips on the bench's own timing.
# The AXI memory samples on core_clk delayed by the core insertion limit,
# 350 ps, as the interconnect's port registers are clocked.
SDF_PLUSARGS  = +hold_blank_data +reset_before_clocks +axi_clock_delay_ns=0.35

# SDF, layout corner, netlist and SPEF. The checks of the synchronizers' first
# stages are left out, because their data comes from another clock, and so
# are those of every reset synchronizer register, whose data the reset
# clears in mid-cycle.
define write_sdf
	@mkdir -p $(dir $(1))
	@env SDF_CORNER=$(2) SDF_NETLIST=$(3) SDF_SPEF=$(4) SDF_FILE=$(1:.sdf=.raw.sdf) \
	    SDF_FIRST_STAGES=$(1:.sdf=_first_stages.txt) SDF_CONSTANT_OUTPUTS=$(1:.sdf=_constant_outputs.txt) \
	    SDF_THREADS=$(SIM_THREADS) \
	    $(LAYOUT_RUN) flow/write_sdf.tcl > $(1:.sdf=.log) 2>&1 || { tail -20 $(1:.sdf=.log); exit 1; }
	@grep '^write_sdf:' $(1:.sdf=.log)
	@sim/sdf_without_checks.sh $(1:.sdf=.raw.sdf) $(1:.sdf=_first_stages.txt) $(1) $(1:.sdf=_constant_outputs.txt)
	@rm -f $(1:.sdf=.raw.sdf)
endef

$(SDF_DIR)/SS.sdf: $(SDF_NETLIST) $(SDF_SPEF_SS) $(SDF_SCRIPTS)
	$(call write_sdf,$@,$(SDF_CORNER_SS),$(SDF_NETLIST),$(SDF_SPEF_SS))

$(SDF_DIR)/FF.sdf: $(SDF_NETLIST) $(SDF_SPEF_FF) $(SDF_SCRIPTS)
	$(call write_sdf,$@,$(SDF_CORNER_FF),$(SDF_NETLIST),$(SDF_SPEF_FF))

SDF_RUNS = switch-sim-sdf-SS switch-sim-sdf-FF

# The SDF gives delays to 0.1 ps. At a 1 ps precision each cell and wire
# delay of the clock path is rounded on its own, which moved the mux output
# phases by up to 2 ps, more than the distortion that they measure.
$(SDF_RUNS) switch-sim-sdf-bad: SIM_PRECISION = 100fs

$(SDF_RUNS): SWITCH_CORNER = $(subst switch-sim-sdf-,,$@)
$(SDF_RUNS): SWITCH_SDF = $(SDF_DIR)/$(SWITCH_CORNER).sdf
$(SDF_RUNS): export SIM_CHECK_REPORT = $(SIM_DIR)/switch_sdf_$(SWITCH_CORNER)/checks.tsv
$(SDF_RUNS): export SIM_GATES = $(call SIM_ANNOTATE,$(SDF_SIDE_$(SWITCH_CORNER)),$(SDF_SCOPE),$(SWITCH_SDF),$(SIM_CHECK_REPORT))
$(SDF_RUNS): switch-sim-sdf-%: $(SDF_DIR)/%.sdf
	sim/run.sh switch_sim $(SIM_DIR)/switch_sdf_$* $(SDF_NETLIST) $(SDF_PLUSARGS) $(SIM_PERIOD)

# ------------------------------------------------------------------------------
# Edge traces of the annotated runs
# ------------------------------------------------------------------------------
# Every change at the pins of the chosen cells (sim/trace_cells.py) between
# TRACE_FROM_NS and TRACE_TO_NS, written to trace.txt beside the run's log.
# The default takes the pixel clock path: both test muxes, the glitch-free
# mux with its enable registers and drivers, the cones of its select and
# reset term, and the reset synchronizers. TRACE_EXTRA adds selections.
TRACE_FROM_NS ?= 0
TRACE_TO_NS   ?= 1e12
TRACE_SELECT  ?= 'u_clocks\.u_pix(120|90)_tmux\..*' 'u_clocks\.u_pix_gfmux\..*' \
                 driver:u_clocks.u_pix_gfmux.u_gate0/B driver:u_clocks.u_pix_gfmux.u_gate1/B \
                 'cone:u_clocks.u_pix_gfmux.enable0_sync_q$$_DFF_N_/D:6' \
                 'cone:u_clocks.u_pix_gfmux.enable1_sync_q$$_DFF_N_/D:6' 'u_clocks\.u_\w+_reset_sync\..*'
TRACE_EXTRA   ?=
TRACE_RUNS     = switch-trace-SS switch-trace-FF

$(TRACE_RUNS): SIM_PRECISION = 100fs
$(TRACE_RUNS): SWITCH_CORNER = $(subst switch-trace-,,$@)
$(TRACE_RUNS): SWITCH_SDF = $(SDF_DIR)/$(SWITCH_CORNER).sdf
$(TRACE_RUNS): export SIM_CHECK_REPORT = $(SIM_DIR)/switch_trace_$(SWITCH_CORNER)/checks.tsv
$(TRACE_RUNS): export SIM_GATES = $(call SIM_ANNOTATE,$(SDF_SIDE_$(SWITCH_CORNER)),$(SDF_SCOPE),$(SWITCH_SDF),$(SIM_CHECK_REPORT))
$(TRACE_RUNS): export SIM_EXTRA_SOURCES = $(SIM_DIR)/switch_trace_$(SWITCH_CORNER)/trace_cells.sv
$(TRACE_RUNS): switch-trace-%: $(SDF_DIR)/%.sdf sim/trace_cells.py
	@mkdir -p $(SIM_DIR)/switch_trace_$*
	python3 sim/trace_cells.py $(SDF_NETLIST) $(SIM_EXTRA_SOURCES) $(TRACE_SELECT) $(TRACE_EXTRA)
	-sim/run.sh switch_sim $(SIM_DIR)/switch_trace_$* $(SDF_NETLIST) $(SDF_PLUSARGS) $(SIM_PERIOD) \
	    $(SIM_DEFINE)TRACE_CELLS +trace_file=$(SIM_DIR)/switch_trace_$*/trace.txt \
	    +trace_from_ns=$(TRACE_FROM_NS) +trace_to_ns=$(TRACE_TO_NS)
	@wc -l $(SIM_DIR)/switch_trace_$*/trace.txt

# Both corners, the second also when the first fails
switch-sim-sdf:
	@failed=0; \
	for corner in SS FF; do $(MAKE) --no-print-directory switch-sim-sdf-$$corner || failed=$$((failed + 1)); done; \
	[ $$failed -eq 0 ] || { echo "switch-sim-sdf: $$failed corners failed"; exit 1; }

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

# The release RTL judged by the hand-over rule. Its mux lets both enables
# rise in a joint reset while the 90 Hz enable is in its synchronizer, so
# item resets_handover must fail.
HANDOVER_BAD_DIR = $(SIM_DIR)/switch_handover_bad

switch-sim-handover-bad:
	@rm -rf $(HANDOVER_BAD_DIR) && mkdir -p $(HANDOVER_BAD_DIR)
	@if sim/run.sh switch_sim $(HANDOVER_BAD_DIR) rtl/files.f +handover_mux > $(HANDOVER_BAD_DIR)/items.txt; then \
	    cat $(HANDOVER_BAD_DIR)/items.txt; echo "FAIL $@: switch_sim passed on the release RTL"; exit 1; fi
	@grep -q '^FAIL resets_handover:' $(HANDOVER_BAD_DIR)/items.txt || \
	    { cat $(HANDOVER_BAD_DIR)/items.txt; echo "FAIL $@: resets_handover was not reported"; exit 1; }
	@grep '^FAIL ' $(HANDOVER_BAD_DIR)/items.txt | sed 's/^FAIL /  rejected: /'
	@echo "PASS $@: switch_sim rejected the release RTL with +handover_mux"

reset-sim-bad:
	@rm -rf $(SIM_DIR)/reset_bad && mkdir -p $(SIM_DIR)/reset_bad/src
	@cp -r rtl $(SIM_DIR)/reset_bad/src/
	@patch -s -d $(SIM_DIR)/reset_bad/src -p1 < tests/cases/reset_bad/arvalid_no_reset.patch
	$(call expect_failure,reset_sim,reset_bad,$(SIM_DIR)/reset_bad/src/rtl/files.f)

scan-sim-bad: $(GATE_NETLIST)
	@rm -rf $(SIM_DIR)/scan_bad && mkdir -p $(SIM_DIR)/scan_bad
	@python3 tests/cases/scan_bad/skip_stage.py $(GATE_NETLIST) $(SCAN_CHAINS) $(SIM_DIR)/scan_bad/broken.v
	$(call expect_failure,scan_sim,scan_bad,$(SIM_DIR)/scan_bad/broken.v,+chains=$(SCAN_CHAINS))

# The glitch-free mux with its enables uncoupled, in the annotated run at SS.
# Its SDF also names a cell that the netlist lacks, which the annotation
# check must refuse.
SDF_BAD_DIR = $(SIM_DIR)/switch_sdf_bad
SDF_STRAY   = (CELL (CELLTYPE "BUFx2_ASAP7_75t_R") (INSTANCE no_such_instance) (DELAY (ABSOLUTE (IOPATH A Y (10::10) (10::10)))))

switch-sim-sdf-bad: export SIM_CHECK_REPORT = $(SDF_BAD_DIR)/checks.tsv
switch-sim-sdf-bad: SWITCH_SDF = $(SDF_BAD_DIR)/SS.sdf
switch-sim-sdf-bad: export SIM_GATES = $(call SIM_ANNOTATE,$(SDF_SIDE_SS),$(SDF_SCOPE),$(SWITCH_SDF),$(SIM_CHECK_REPORT))
switch-sim-sdf-bad: $(SDF_NETLIST) $(SDF_SPEF_SS) $(SDF_SCRIPTS)
	@rm -rf $(SDF_BAD_DIR) && mkdir -p $(SDF_BAD_DIR)
	@python3 tests/cases/switch_sdf_bad/uncouple_mux.py $(SDF_NETLIST) $(SDF_BAD_DIR)/uncoupled.v
	$(call write_sdf,$(SDF_BAD_DIR)/SS.sdf,$(SDF_CORNER_SS),$(SDF_BAD_DIR)/uncoupled.v,$(SDF_SPEF_SS))
	@sed -i '$$i\ $(SDF_STRAY)' $(SDF_BAD_DIR)/SS.sdf
	$(call expect_failure,switch_sim,switch_sdf_bad,$(SDF_BAD_DIR)/uncoupled.v,$(SDF_PLUSARGS) $(SIM_PERIOD))

# The core's copy of the pixel set is replaced by unknown or random values
# whenever it is taken in a reset, and the ports must stay clean (item
# port_values; the other items are switch-sim's). Replaced at a real frame
# start instead, the run must fail on the ports.
INJECT_MODES = unknown random

switch-sim-inject:
	@failed=0; \
	for mode in $(INJECT_MODES); do \
	    mkdir -p $(SIM_DIR)/switch_inject_$$mode; \
	    sim/run.sh switch_sim $(SIM_DIR)/switch_inject_$$mode $(RTL_LIST) +inject_set=$$mode $(SIM_PERIOD) \
	        > $(SIM_DIR)/switch_inject_$$mode/items.txt; \
	    grep -E '^(PASS|FAIL) (port_values|switch_sim)' $(SIM_DIR)/switch_inject_$$mode/items.txt; \
	    grep -q '^PASS port_values:' $(SIM_DIR)/switch_inject_$$mode/items.txt || failed=1; done; \
	exit $$failed

switch-sim-inject-bad:
	@rm -rf $(SIM_DIR)/switch_inject_bad && mkdir -p $(SIM_DIR)/switch_inject_bad
	$(call expect_failure,switch_sim,switch_inject_bad,$(RTL_LIST),+inject_set=start $(SIM_PERIOD))

# ------------------------------------------------------------------------------
# All of them
# ------------------------------------------------------------------------------
# The zero-delay runs need only a netlist; CI runs them on the placed one
sim-checks: $(GATE_NETLIST)
	@failed=0; \
	for target in "switch-sim NETLIST=" "switch-sim NETLIST=$(GATE_NETLIST)" "reset-sim NETLIST=" \
	              "reset-sim NETLIST=$(GATE_NETLIST)" "scan-sim NETLIST=$(GATE_NETLIST)" "switch-sim-bad" \
	              "reset-sim-bad" "scan-sim-bad NETLIST=$(GATE_NETLIST)"; do \
	    $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); done; \
	[ $$failed -eq 0 ] || { echo "sim-checks: $$failed targets failed"; exit 1; }

# The annotated runs need the final netlist and the sign-off's parasitics,
# so they run after a whole sign-off run
sim-checks-sdf: $(SDF_NETLIST)
	@failed=0; \
	for target in "switch-sim-sdf" "switch-sim-sdf-bad"; do \
	    $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); done; \
	[ $$failed -eq 0 ] || { echo "sim-checks-sdf: $$failed targets failed"; exit 1; }

# ------------------------------------------------------------------------------
# AXI VALIDs at core resets
# ------------------------------------------------------------------------------
include sim/axi_reset.mk
