# ------------------------------------------------------------------------------
# tools.mk  Tool commands of the flow
# ------------------------------------------------------------------------------
# The root Makefile names only the variables set here.

SYNTH_EFFORT ?= medium

# Synthesis: gatesyn running tools/synth.tcl
SYNTH_RUN    = gatesyn --run-record $(RUN)/logs/synth.record.json tools/synth.tcl
SYNTH_TOOL   = tools/synth.tcl

# Layout: laypnr takes OpenROAD's command line and Tcl
LAYOUT_RUN   = laypnr -exit
LAYOUT_HOOK  = tools/layout_hook.tcl

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# eqcheck proves the placed netlist against gatesyn's word-level reference of
# the RTL. It refuses inputs behind a symbolic link or in its working folder,
# so each job runs in the real path of its folder with its inputs one folder
# below.
EQUIV_WALL         ?= 600
EQUIV_RESET_CYCLES ?= 8
EQUIV_LIBS          = $(shell echo 'source flow/settings.tcl; puts [join $$lib_files(slow)]' | tclsh)
EQUIV_REF           = $(RUN)/equiv_ref
comma              := ,
space              := $(subst ,, )

# Reference and its findings
$(EQUIV_REF)/ref.v: $(RUN)/synth.stamp tools/tools.mk
	@mkdir -p $(@D) $(RUN)/logs
	gatesyn ref --top $(DESIGN) -G BLOCK_PIXELS=$(BLOCK_PIXELS) --remove-port scan_out \
	    $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --findings $(@D)/findings.txt \
	    -o $@ $(RTL_FILES) > $(RUN)/logs/equiv_ref.log 2>&1
	@if grep -E '^(undriven|z|full_case|parallel_case) ' $(@D)/findings.txt; then \
	    echo "the reference holds values that golden_x: dont_care would let pass"; rm -f $@; exit 1; fi

# One job: folder $(1), netlist $(2), exit code on the last line of result.txt.
# The output delay lines of rtc_pixel_out are read past their end when
# OUT_DELAY lies below its supported range, which gives x in the reference.
# The language leaves that value open, so golden_x is dont_care; under free
# the search found no answer in 600 s. An undriven net or a z would pass the
# same way, so the reference is refused above if its findings name one. The
# stages of the same synthesis run are needed as hints too: without them the
# search also found no answer in 600 s.
define equiv_job
	@rm -rf $(1) && mkdir -p $(1)/in
	cp $(EQUIV_REF)/ref.v $(EQUIV_REF)/ref.v.boxes $(1)/in/
	cp $(2) $(1)/in/net.v
	cp -r $(RUN)/synth/stages $(1)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, pix_120, pix_90, ring_clk, scan_clk]"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "reset: {rst_core_n: 0, rst_pix_n: 0, rst_ring_n: 0}"; \
	  echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; \
	} > $(1)/job.yaml
	cd "$$(realpath $(1))" || exit 1; \
	    /usr/bin/time -f 'equiv: %e s wall, %M KB peak' -o time.txt eqcheck --config job.yaml > result.txt 2>&1; \
	    echo "exit $$?" >> result.txt; cat time.txt; grep -E 'Verdict|^exit' result.txt
endef

$(RUN)/equiv/result.txt: $(RUN)/6_placed.v $(EQUIV_REF)/ref.v $(RUN)/synth.v
	$(call equiv_job,$(RUN)/equiv,$(RUN)/6_placed_functional.v)
	@grep -qx 'exit 0' $@

# ------------------------------------------------------------------------------
# Equivalence failing case
# ------------------------------------------------------------------------------
# The placed netlist with one gate swapped for its dual must be found
# different (exit 1), not left without an answer (exit 2).
.PHONY: equiv-bad
$(RUN)/equiv_bad.v: $(RUN)/6_placed.odb tests/cases/equiv_bad/break_netlist.tcl $(FLOW_COMMON)
	$(LAYOUT_RUN) tests/cases/equiv_bad/break_netlist.tcl > $(RUN)/logs/equiv_bad.log 2>&1 \
	    || { tail -20 $(RUN)/logs/equiv_bad.log; exit 1; }
	@grep '^equiv_bad:' $(RUN)/logs/equiv_bad.log

equiv-bad: $(RUN)/equiv_bad.v $(EQUIV_REF)/ref.v
	$(call equiv_job,$(RUN)/equiv_bad,$(RUN)/equiv_bad.v)
	@if ! grep -qx 'exit 1' $(RUN)/equiv_bad/result.txt; then \
	    echo "equivalence did not reject the netlist with a changed gate"; exit 1; fi
	@echo "equivalence rejected the netlist with a changed gate as expected"

# The root Makefile includes this file ahead of its own rules, so none of the
# rules above may stand as its default goal
.DEFAULT_GOAL :=

# Clock tree, routing, ECO and final stages: laypnr with its own hook
ROUTE_HOOK   = tools/route_hook.tcl
