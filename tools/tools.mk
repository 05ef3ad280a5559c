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

# Equivalence of the placed netlist with the RTL: eqcheck against gatesyn's
# word-level reference. eqcheck refuses inputs behind a symbolic link or in
# its working folder, so it runs in the build folder's real path with its
# inputs one folder below.
EQUIV_DIR    = $(realpath $(RUN))/equiv
EQUIV_WALL  ?= 3000
EQUIV_RESET_CYCLES ?= 8
EQUIV_LIBS   = $(shell echo 'source flow/settings.tcl; puts [join $$lib_files(slow)]' | tclsh)
comma       := ,
space       := $(subst ,, )

$(RUN)/equiv/result.txt: $(RUN)/6_placed.v $(RUN)/synth.v tools/tools.mk $(RTL_FILES)
	@rm -rf $(RUN)/equiv && mkdir -p $(RUN)/equiv/in
	gatesyn ref --top $(DESIGN) -G BLOCK_PIXELS=$(BLOCK_PIXELS) --remove-port scan_out \
	    $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	    -o $(RUN)/equiv/in/ref.v $(RTL_FILES) > $(RUN)/logs/equiv_ref.log 2>&1
	cp $(RUN)/6_placed_functional.v $(RUN)/equiv/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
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
	} > $(RUN)/equiv/job.yaml
	cp -r $(RUN)/synth/stages $(RUN)/equiv/in/stages
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > result.txt 2>&1; \
	    status=$$?; echo "exit $$status" >> result.txt; tail -5 result.txt; exit $$status
