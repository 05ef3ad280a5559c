# ------------------------------------------------------------------------------
# Makefile  Synthesis, layout stages and their checks
# ------------------------------------------------------------------------------

BUILD        ?= build
THREADS      ?= 8
BLOCK_PIXELS ?= 16
DESIGN       := whewellite_rtc
RUN          := $(BUILD)/$(DESIGN)

RTL_LIST     := rtl/files.f
RTL_FILES     = $(addprefix $(dir $(RTL_LIST)),$(shell sed -e 's|//.*||' $(RTL_LIST)))
SDC_DIR      := constraints
SDC_FILES    := $(wildcard constraints/*.sdc)
FLOW_COMMON  := flow/common.tcl flow/settings.tcl
MODES        := func120 func90 shift

# ------------------------------------------------------------------------------
# Functional ECOs
# ------------------------------------------------------------------------------
# Each ECO edits the final database of the build before it by its own
# script and builds in a folder of its own, from a copy of the RTL with its
# patches applied in order. ECO=name selects one; the builds before it stay
# as they are. No ECO adds a scan register, so each keeps the release's
# chains.
ECOS               := eco1 eco2 eco3 eco4 eco5 eco6
ECO_PATCHES_eco1   := eco/pixel_clock_mux.patch
ECO_SCRIPT_eco1    := eco_pixel_clock
ECO_BASE_eco1      :=
ECO_PATCHES_eco2   := eco/pixel_clock_mux.patch eco/ring_reset.patch
ECO_SCRIPT_eco2    := eco_ring_reset
ECO_BASE_eco2      := eco1
ECO_SCRIPTS_eco2   := reset-reach reset-reach-bad mux-enable-timing mux-enable-timing-bad
ECO_PATCHES_eco3   := eco/pixel_clock_mux.patch eco/ring_reset.patch eco/macro_clock_gate.patch
ECO_SCRIPT_eco3    := eco_power
ECO_BASE_eco3      := eco2
ECO_SCRIPTS_eco3   := $(ECO_SCRIPTS_eco2) leakage leakage-bad
ECO_PATCHES_eco4   := $(ECO_PATCHES_eco3) eco/mux_handover.patch
ECO_SCRIPT_eco4    := eco_mux_handover
ECO_BASE_eco4      := eco3
ECO_SCRIPTS_eco4   := $(ECO_SCRIPTS_eco3) mux-handover-timing mux-handover-timing-bad
ECO_PATCHES_eco5   := $(ECO_PATCHES_eco4)
ECO_SCRIPT_eco5    := eco_spares
ECO_BASE_eco5      := eco4
ECO_INPUTS_eco5    := flow/spare_plan.txt
ECO_SCRIPTS_eco5   := $(ECO_SCRIPTS_eco4) spare-check spare-check-bad mux-slew-table mux-slew-table-bad
ECO_PATCHES_eco6   := $(ECO_PATCHES_eco5) eco/axi_valid_reset.patch
ECO_SCRIPT_eco6    := eco_axi_valid
ECO_BASE_eco6      := eco5
ECO_INPUTS_eco6    := flow/spare_plan.txt
ECO_SCRIPTS_eco6   := $(ECO_SCRIPTS_eco5) axi-reset-sim axi-reset-sim-bad
ECO                ?=
ECO_SCRIPT          = $(ECO_SCRIPT_$(ECO))

# The hand-off RTL: release 1.0's RTL with every ECO patch, the port fixes,
# the frame numbers and the configuration hold, in order. The ECO layouts
# keep their own patches, so that make still rebuilds them as released.
HANDOFF_PATCHES    := $(ECO_PATCHES_eco6) eco/port_fixes.patch eco/frame_numbers.patch eco/config_hold.patch
RELEASE_RUN        := $(RUN)
BASE_RUN           := $(RUN)

ifneq ($(ECO),)
RUN                := $(BUILD)/$(DESIGN)_$(ECO)
BASE_RUN           := $(BUILD)/$(DESIGN)$(if $(ECO_BASE_$(ECO)),_$(ECO_BASE_$(ECO)))
RTL_LIST           := $(RUN)/rtl/files.f
SIGNOFF_OUT        ?= $(BUILD)/signoff/$(DESIGN)_$(ECO)
VIEWS_DIR          ?= views/$(ECO)
SCAN_CHAINS        ?= $(RELEASE_RUN)/scan_chains.txt
endif

# ------------------------------------------------------------------------------
# Speed grades
# ------------------------------------------------------------------------------
# A speed grade is release 1.3's function, the RTL with all three ECO patches,
# synthesized and laid out afresh by the same stage scripts, with its own
# constraints folder and settings and in a build folder of its own.
# GRADE=number selects one. A functional ECO of the grade (GRADE=number
# ECO=name) edits the grade's final database with that ECO's script and
# patch, in a folder of its own.
GRADES             := 1050
GRADE_PATCHES_1050 := $(ECO_PATCHES_eco3)
GRADE_SCRIPTS      := clock-duty-bad $(ECO_SCRIPTS_eco3)
GRADE_ECOS         := eco4 eco5 eco6
GRADE_SETTINGS     :=

# A derivative at a speed grade's period takes that grade's constraints and
# settings
DERIVATIVE_GRADE_full1050 := 1050
ifneq ($(DERIVATIVE_GRADE_$(DERIVATIVE)),)
GRADE              := $(DERIVATIVE_GRADE_$(DERIVATIVE))
endif
GRADE              ?=

# ENABLE_DRIVER=flavour (L or R) gives the driver of the 120 Hz gate's enable
# a NAND2x2 of that flavour, as the first ECO drove it, in a build folder of
# its own. It is a trial of the grade's clock path, not a release.
ENABLE_DRIVER      ?=
GRADE_VARIANT       = $(if $(ENABLE_DRIVER),_driver_$(ENABLE_DRIVER))

ifneq ($(GRADE),)
GRADE_RUN          := $(BUILD)/$(DESIGN)_$(GRADE)
RUN                := $(GRADE_RUN)$(GRADE_VARIANT)$(if $(ECO),_$(ECO))
RELEASE_RUN        := $(GRADE_RUN)$(GRADE_VARIANT)
BASE_RUN           := $(RELEASE_RUN)$(if $(filter $(ECO_BASE_$(ECO)),$(GRADE_ECOS)),_$(ECO_BASE_$(ECO)))
RTL_LIST           := $(if $(ECO),$(RUN),$(GRADE_RUN))/rtl/files.f
SCAN_CHAINS        := $(RELEASE_RUN)/scan_chains.txt
SDC_DIR            := constraints/grade$(GRADE)
SDC_FILES          += $(wildcard $(SDC_DIR)/*.sdc)
GRADE_SETTINGS     := flow/grade$(GRADE).tcl $(if $(ENABLE_DRIVER),flow/grade$(GRADE)_driver.tcl)
FLOW_COMMON        += $(GRADE_SETTINGS)
SIGNOFF_OUT        := $(BUILD)/signoff/$(DESIGN)_$(GRADE)$(GRADE_VARIANT)$(if $(ECO),_$(ECO))
SIGNOFF_VARS       := $(if $(ENABLE_DRIVER),-D run=$(RUN))
VIEWS_DIR          := views/grade$(GRADE)$(if $(ECO),_$(ECO))
PIN_TEMPLATE       := $(BUILD)/$(DESIGN)/1_floorplan.def
SIM_CORE_PERIOD    := $(shell awk '$$1 == "set" && $$2 == "rtc_core_period" { print $$3 / 1000 }' $(SDC_DIR)/grade.sdc)
endif

# ------------------------------------------------------------------------------
# Derivatives
# ------------------------------------------------------------------------------
# A derivative is the hand-off RTL laid out afresh by the same stage
# scripts, with derivative.tcl and its own settings and spare plan, in a
# build folder of its own: full at 1.0 GHz and full1050 at 1.05 GHz on
# release 1.0's outline, and compact at 1.0 GHz on an outline of its own.
# DERIVATIVE=name selects one. OUTLINE=name builds one of the compact's
# candidate outlines in a folder of its own, for the outline study.
# Release 1.0's layout stands beside them as the reference of their ports
# and pin order and as the bad input of several checks.
DERIVATIVES          := full full1050 compact
DERIVATIVE_PATCHES   := $(HANDOFF_PATCHES)
# mux-sites-bad needs ECO 6's layout (make eco6), so make signoff leaves it
# out; it failed as required in runs S19 and W17.
DERIVATIVE_SCRIPTS   := check-floorplan-bad mux-sites $(ECO_SCRIPTS_eco6)
DERIVATIVE_SCRIPTS_compact := check-floorplan-die-bad
DERIVATIVE_SPARES_full     := flow/full_spare_plan.txt
DERIVATIVE_SPARES_full1050 := flow/full_spare_plan.txt
DERIVATIVE_SPARES_compact  := flow/compact_spare_plan.txt
# The full-size layouts take every pin from release 1.0's floorplan
DERIVATIVE_PINS_full       := release
DERIVATIVE_PINS_full1050   := release
DERIVATIVE           ?=
OUTLINE              ?=

ifneq ($(DERIVATIVE),)
DERIVATIVE_RUN     := $(BUILD)/$(DESIGN)_$(DERIVATIVE)
RUN                := $(DERIVATIVE_RUN)$(if $(OUTLINE),_outline_$(OUTLINE))
RELEASE_RUN        := $(RUN)
BASE_RUN           := $(BUILD)/$(DESIGN)
RTL_LIST           := $(DERIVATIVE_RUN)/rtl/files.f
SCAN_CHAINS        := $(RUN)/scan_chains.txt
GRADE_SETTINGS     := $(if $(GRADE),flow/grade$(GRADE).tcl) flow/derivative.tcl flow/$(DERIVATIVE).tcl
FLOW_COMMON        := flow/common.tcl flow/settings.tcl $(GRADE_SETTINGS)
SIGNOFF_OUT        := $(BUILD)/signoff/$(DESIGN)_$(DERIVATIVE)
SIGNOFF_VARS       :=
VIEWS_DIR          := views/$(DERIVATIVE)
SPARE_PLAN         := $(DERIVATIVE_SPARES_$(DERIVATIVE))
PIN_TEMPLATE       := $(if $(DERIVATIVE_PINS_$(DERIVATIVE)),$(BUILD)/$(DESIGN)/1_floorplan.def)
export OUTLINE
endif

PIN_TEMPLATE       ?=
export SDC_DIR GRADE_SETTINGS PIN_TEMPLATE ENABLE_DRIVER

include tools/tools.mk

LAYOUT_COMMON = $(FLOW_COMMON) $(wildcard $(LAYOUT_HOOK))

export FLOW_DIR    := flow
export RUN_DIR      = $(RUN)
export THREADS

# A target whose recipe fails is removed, so that make runs it again
.DELETE_ON_ERROR:

.PHONY: all synth floorplan place placed-def check-constraints check-floorplan \
        check-floorplan-bad check-floorplan-die-bad ci-flow equiv picture early clean FORCE
all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stage reruns only when the content of its inputs changes: each stamp holds
# their hashes and settings, and is rewritten only when these differ.
define stamp
	@mkdir -p $(@D) $(RUN)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# One layout stage: script, log, wall time and peak memory
define layout_stage
	@echo "stage $(1)"
	@/usr/bin/time -f '$(1): %e s wall, %M KB peak' -o $(RUN)/logs/$(1).time \
	    env LAYOUT_HOOK=$(wildcard $(LAYOUT_HOOK)) $(LAYOUT_RUN) flow/$(1).tcl \
	    > $(RUN)/logs/$(1).log 2>&1 || { tail -20 $(RUN)/logs/$(1).log; exit 1; }
	@cat $(RUN)/logs/$(1).time
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(RUN)/synth.stamp: $(RTL_LIST) $(RTL_FILES) $(SDC_FILES) $(SYNTH_TOOL) $(FLOW_COMMON) FORCE
	$(call stamp,BLOCK_PIXELS=$(BLOCK_PIXELS) SYNTH_EFFORT=$(SYNTH_EFFORT))

$(RUN)/synth.v: $(RUN)/synth.stamp
	@echo "stage synth"
	@rm -rf $(RUN)/synth
	@/usr/bin/time -f 'synth: %e s wall, %M KB peak' -o $(RUN)/logs/synth.time \
	    env SYNTH_DIR=$(RUN)/synth RTL_FILES="$(RTL_FILES)" RTL_PARAMETERS="BLOCK_PIXELS=$(BLOCK_PIXELS)" \
	    SYNTH_SDC=$(SDC_DIR)/func120.sdc SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH_RUN) \
	    > $(RUN)/logs/synth.log 2>&1 || { tail -20 $(RUN)/logs/synth.log; exit 1; }
	@cat $(RUN)/logs/synth.time
	cp $(RUN)/synth/synth.v $@

synth: $(RUN)/synth.v

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
$(RUN)/floorplan.stamp: $(RUN)/synth.v flow/floorplan.tcl $(LAYOUT_COMMON) $(PIN_TEMPLATE) FORCE
	$(call stamp)
$(RUN)/1_floorplan.odb: $(RUN)/floorplan.stamp
	$(call layout_stage,floorplan)

$(RUN)/scan_swap.stamp: $(RUN)/1_floorplan.odb flow/scan_swap.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp)
$(RUN)/2_scan_swap.odb: $(RUN)/scan_swap.stamp
	$(call layout_stage,scan_swap)

$(RUN)/power_grid.stamp: $(RUN)/2_scan_swap.odb flow/power_grid.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp)
$(RUN)/3_power_grid.odb: $(RUN)/power_grid.stamp
	$(call layout_stage,power_grid)

$(RUN)/global_place.stamp: $(RUN)/3_power_grid.odb flow/global_place.tcl $(LAYOUT_COMMON) $(SDC_FILES) FORCE
	$(call stamp)
$(RUN)/4_global_place.odb: $(RUN)/global_place.stamp
	$(call layout_stage,global_place)

$(RUN)/scan_stitch.stamp: $(RUN)/4_global_place.odb flow/scan_stitch.tcl $(LAYOUT_COMMON) $(SDC_FILES) FORCE
	$(call stamp)
$(RUN)/5_scan_stitch.odb: $(RUN)/scan_stitch.stamp
	$(call layout_stage,scan_stitch)

# A derivative places its spare cells at the end of this stage
PLACE_SPARES = $(if $(DERIVATIVE),flow/place_spares.tcl $(SPARE_PLAN))

$(RUN)/place_repair.stamp: $(RUN)/5_scan_stitch.odb flow/place_repair.tcl $(PLACE_SPARES) $(LAYOUT_COMMON) $(SDC_FILES) FORCE
	$(call stamp)
$(RUN)/6_placed.odb: $(RUN)/place_repair.stamp
	$(call layout_stage,place_repair)

$(RUN)/6_placed.v: $(RUN)/6_placed.odb flow/export_netlist.tcl $(LAYOUT_COMMON)
	$(call layout_stage,export_netlist)

floorplan: $(RUN)/1_floorplan.odb
place: $(RUN)/6_placed.odb

# The placed DEF for the early sign-off run
$(RUN)/placed.def: $(RUN)/6_placed.odb
	cp $(RUN)/6_placed.def $@
placed-def: $(RUN)/placed.def

# ------------------------------------------------------------------------------
# Clock trees, routing and ECO
# ------------------------------------------------------------------------------
.PHONY: cts global-route route eco final routed-picture handoff clock-report \
        clock-report-bad signoff

ROUTE_COMMON = $(FLOW_COMMON) $(wildcard $(ROUTE_HOOK))

# One stage after placement, with the hook of these stages
define route_stage
	@echo "stage $(1)"
	@/usr/bin/time -f '$(1): %e s wall, %M KB peak' -o $(RUN)/logs/$(1).time \
	    env LAYOUT_HOOK=$(wildcard $(ROUTE_HOOK)) $(LAYOUT_RUN) flow/$(1).tcl \
	    > $(RUN)/logs/$(1).log 2>&1 || { tail -20 $(RUN)/logs/$(1).log; exit 1; }
	@cat $(RUN)/logs/$(1).time
endef

$(RUN)/cts.stamp: $(RUN)/6_placed.odb flow/cts.tcl $(ROUTE_COMMON) $(SDC_FILES) FORCE
	$(call stamp)
$(RUN)/7_cts.odb: $(RUN)/cts.stamp
	$(call route_stage,cts)

$(RUN)/global_route.stamp: $(RUN)/7_cts.odb flow/global_route.tcl $(ROUTE_COMMON) $(SDC_FILES) FORCE
	$(call stamp)
$(RUN)/8_global_route.odb: $(RUN)/global_route.stamp
	$(call route_stage,global_route)

$(RUN)/detail_route.stamp: $(RUN)/8_global_route.odb flow/detail_route.tcl $(ROUTE_COMMON) $(SDC_FILES) FORCE
	$(call stamp)
$(RUN)/9_route.odb: $(RUN)/detail_route.stamp
	$(call route_stage,detail_route)

# A functional ECO (ECO=name) replaces this stage by its own script, which
# edits the release's final database; every later stage is shared.
ifeq ($(ECO),)
$(RUN)/eco.stamp: $(RUN)/9_route.odb flow/eco.tcl $(ROUTE_COMMON) $(SDC_FILES) FORCE
	$(call stamp)
$(RUN)/10_eco.odb: $(RUN)/eco.stamp
	$(call route_stage,eco)
else
export ECO_BASE_DIR = $(BASE_RUN)
export ECO_NETLIST  = $(RUN)/synth.v
$(RUN)/eco.stamp: $(BASE_RUN)/final.odb $(RUN)/synth.v flow/$(ECO_SCRIPT).tcl $(ECO_INPUTS_$(ECO)) $(ROUTE_COMMON) $(SDC_FILES) FORCE
	$(call stamp,ECO=$(ECO))
$(RUN)/10_eco.odb: $(RUN)/eco.stamp
	$(call route_stage,$(ECO_SCRIPT))
endif

cts: $(RUN)/7_cts.odb
global-route: $(RUN)/8_global_route.odb
route: $(RUN)/9_route.odb
eco: $(RUN)/10_eco.odb

# ------------------------------------------------------------------------------
# Final layout
# ------------------------------------------------------------------------------
# The final database, DEF, netlist and parasitics come from the ECO's result;
# the GDS is streamed from the DEF with the platform's layer map.
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
GDS_CELLS     = $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(RUN)/final.stamp: $(RUN)/10_eco.odb flow/final.tcl $(ROUTE_COMMON) FORCE
	$(call stamp)
$(RUN)/final.odb: $(RUN)/final.stamp
	$(call route_stage,final)

$(RUN)/final.gds: $(RUN)/final.odb scripts/stream_gds.py
	@echo "stage gds"
	@/usr/bin/time -f 'gds: %e s wall, %M KB peak' -o $(RUN)/logs/gds.time \
	    klayout -zz -r scripts/stream_gds.py -rd def_file=$(RUN)/final.def -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd settings_file=flow/settings.tcl \
	    -rd cell_files="$(GDS_CELLS)" > $(RUN)/logs/gds.log 2>&1 || { tail -20 $(RUN)/logs/gds.log; exit 1; }
	@cat $(RUN)/logs/gds.time

final: $(RUN)/final.gds

# Picture of the routed layout, drawn by OpenROAD
$(RUN)/reports/routed.png: $(RUN)/final.odb flow/picture.tcl
	@mkdir -p $(@D)
	env PICTURE_DEF=$(RUN)/final.def PICTURE_PNG=$@ PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl > $(RUN)/logs/picture_routed.log 2>&1
routed-picture: $(RUN)/reports/routed.png

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Abstract, netlist, GDS, SPEF and SDC in one session; each timing view in a
# session of its own with one corner loaded. Views and hand-off SDC are read
# from constraints without the port driver, whose delay would otherwise count
# into every arc, and without the output load, which belongs to the top.
HANDOFF      := $(RUN)/handoff
VIEW_MODES   := func120 func90
VIEW_CORNERS := slow typical fast
VIEW_NAMES    = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_LIBS     = $(foreach view,$(VIEW_NAMES),$(HANDOFF)/$(DESIGN)_$(view).lib)
VIEW_SDC_DIR  = $(HANDOFF)/view_constraints$(if $(GRADE),/grade$(GRADE))
VIEW_SDC      = $(VIEW_SDC_DIR)/func120.sdc
HANDOFF_SDC   = $(foreach mode,$(MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)

$(HANDOFF)/$(DESIGN).lef: $(RUN)/final.odb $(RUN)/final.gds flow/handoff.tcl $(LAYOUT_COMMON)
	@mkdir -p $(HANDOFF)
	$(call layout_stage,handoff)
	cp $(RUN)/final.gds $(HANDOFF)/$(DESIGN).gds

$(HANDOFF)/$(DESIGN)_%.sdc: $(RUN)/final.odb $(VIEW_SDC) flow/handoff_sdc.tcl $(LAYOUT_COMMON)
	@mkdir -p $(HANDOFF)
	env HANDOFF_MODE=$* VIEW_SDC_DIR=$(VIEW_SDC_DIR) $(LAYOUT_RUN) flow/handoff_sdc.tcl \
	    > $(RUN)/logs/handoff_sdc_$*.log 2>&1 || { tail -20 $(RUN)/logs/handoff_sdc_$*.log; exit 1; }

$(VIEW_SDC): $(SDC_FILES)
	@rm -rf $(HANDOFF)/view_constraints && mkdir -p $(HANDOFF)/view_constraints $(@D)
	for file in $(wildcard constraints/*.sdc); do \
	    sed -e '/set_driving_cell/d' -e '/set_load/d' $$file > $(HANDOFF)/view_constraints/$$(basename $$file); done
	$(if $(GRADE),for file in $(wildcard $(SDC_DIR)/*.sdc); do \
	    sed -e '/set_driving_cell/d' -e '/set_load/d' $$file > $(@D)/$$(basename $$file); done)

$(HANDOFF)/$(DESIGN)_%.lib: $(RUN)/final.odb $(VIEW_SDC) flow/timing_view.tcl $(LAYOUT_COMMON)
	@echo "view $*"
	@/usr/bin/time -f 'view $*: %e s wall, %M KB peak' -o $(RUN)/logs/view_$*.time \
	    env VIEW=$* VIEW_SDC_DIR=$(VIEW_SDC_DIR) VIEW_LIB=$@ \
	    $(LAYOUT_RUN) flow/timing_view.tcl > $(RUN)/logs/view_$*.log 2>&1 || { tail -20 $(RUN)/logs/view_$*.log; exit 1; }
	@cat $(RUN)/logs/view_$*.time

handoff: $(HANDOFF)/$(DESIGN).lef $(HANDOFF_SDC) $(VIEW_LIBS)

# The abstract and timing views for the committed folder views/, as the
# sign-off configuration's [[rebuilt]] entries compare them
VIEWS_DIR ?= views

views: $(HANDOFF)/$(DESIGN).lef $(VIEW_LIBS)
	@mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/

# ------------------------------------------------------------------------------
# Checks of the hand-off views
# ------------------------------------------------------------------------------
# Abstract against the final DEF; each timing view in a wrapper with the
# block's budgets against the routed block's own port timing in the same
# mode and corner; each mode's SDC against the block's constraints.
.PHONY: views check-views check-views-bad check-lef check-liberty check-handoff-sdc
VIEW_CHECK   := $(RUN)/view_check
VIEW_REPORTS  = $(foreach view,$(VIEW_NAMES),$(VIEW_CHECK)/block_$(view).rpt)

# Prints the verdicts of log $(1) and fails unless every item of $(2) failed
define expect_failures
	@grep -E '^FAIL' $(1) || true
	@for item in $$(grep -v '^#' $(2)); do \
	    grep -q "^FAIL $$item " $(1) || { echo "expected failure $$item not reported"; exit 1; }; done
endef

# Port timing of the routed block, view name as stem (func120_slow)
$(VIEW_CHECK)/block_%.rpt: $(RUN)/final.odb scripts/port_timing.tcl $(SDC_FILES) $(FLOW_COMMON)
	@mkdir -p $(@D)
	view=$*; env PORT_MODE=$${view%_*} PORT_CORNER=$${view##*_} PORT_NETLIST=$(RUN)/final.v \
	    PORT_SPEF=$(RUN)/final.spef PORT_REPORT=$@ $(LAYOUT_RUN) scripts/port_timing.tcl \
	    > $(RUN)/logs/port_timing_$*.log 2>&1 || { tail -20 $(RUN)/logs/port_timing_$*.log; exit 1; }

# Timing view $(1) checked in mode and corner $(2) (func120_slow), log $(3)
define check_view
	view=$(2); env VIEW_LIB=$(1) sta -no_splash -exit scripts/load_liberty.tcl > $(3) 2>&1 && \
	env VIEW_LIB=$(1) VIEW_MODE=$${view%_*} VIEW_CORNER=$${view##*_} PORT_REPORT=$(VIEW_CHECK)/block_$(2).rpt \
	    VIEW_NETLIST=$(RUN)/final.v VIEW_WORK=$(VIEW_CHECK)/work_$(2) \
	    $(LAYOUT_RUN) scripts/check_liberty.tcl >> $(3) 2>&1
endef

check-lef: $(HANDOFF)/$(DESIGN).lef
	@python3 scripts/check_lef.py $< $(RUN)/final.def > $(RUN)/logs/check_lef.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL)' $(RUN)/logs/check_lef.log || tail -5 $(RUN)/logs/check_lef.log; exit $$status

check-liberty: $(VIEW_LIBS) $(VIEW_REPORTS)
	@for view in $(VIEW_NAMES); do \
	    $(call check_view,$(HANDOFF)/$(DESIGN)_$$view.lib,$$view,$(RUN)/logs/check_liberty_$$view.log); \
	    status=$$?; grep -E '^(PASS|FAIL)' $(RUN)/logs/check_liberty_$$view.log || tail -5 $(RUN)/logs/check_liberty_$$view.log; \
	    [ $$status -eq 0 ] || failed=1; done; exit $${failed:-0}

check-handoff-sdc: $(HANDOFF_SDC) $(RUN)/final.odb
	@for mode in $(MODES); do \
	    env SDC_MODE=$$mode HANDOFF_SDC=$(HANDOFF)/$(DESIGN)_$$mode.sdc SDC_NETLIST=$(RUN)/final.v \
	    SDC_WORK=$(VIEW_CHECK)/sdc $(LAYOUT_RUN) scripts/check_handoff_sdc.tcl > $(RUN)/logs/check_sdc_$$mode.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)' $(RUN)/logs/check_sdc_$$mode.log || tail -5 $(RUN)/logs/check_sdc_$$mode.log; \
	    [ $$status -eq 0 ] || failed=1; done; exit $${failed:-0}

check-views: check-lef check-liberty check-handoff-sdc

# Each check must reject its broken input: an abstract with a moved pin, a
# supply on M8, no M3 obstruction and M5 obstructed over its pins; the func90
# view at SS checked as func120; a func120 SDC with the top's driver and
# load, one exception and one budget fewer.
BAD_VIEWS := tests/cases/views_bad

check-views-bad: $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_func90_slow.lib $(VIEW_CHECK)/block_func120_slow.rpt \
                 $(HANDOFF)/$(DESIGN)_func120.sdc
	python3 $(BAD_VIEWS)/break_lef.py $(HANDOFF)/$(DESIGN).lef $(VIEW_CHECK)/bad.lef
	@if python3 scripts/check_lef.py $(VIEW_CHECK)/bad.lef $(RUN)/final.def > $(RUN)/logs/check_lef_bad.log 2>&1; then \
	    echo "check_lef passed a broken abstract"; exit 1; fi
	$(call expect_failures,$(RUN)/logs/check_lef_bad.log,$(BAD_VIEWS)/lef_failures.txt)
	@if $(call check_view,$(HANDOFF)/$(DESIGN)_func90_slow.lib,func120_slow,$(RUN)/logs/check_liberty_bad.log); then \
	    echo "check_liberty passed the func90 view as func120"; exit 1; fi
	$(call expect_failures,$(RUN)/logs/check_liberty_bad.log,$(BAD_VIEWS)/liberty_failures.txt)
	python3 $(BAD_VIEWS)/break_sdc.py $(HANDOFF)/$(DESIGN)_func120.sdc $(VIEW_CHECK)/bad_func120.sdc
	@if env SDC_MODE=func120 HANDOFF_SDC=$(VIEW_CHECK)/bad_func120.sdc SDC_NETLIST=$(RUN)/final.v \
	    SDC_WORK=$(VIEW_CHECK)/sdc $(LAYOUT_RUN) scripts/check_handoff_sdc.tcl > $(RUN)/logs/check_sdc_bad.log 2>&1; then \
	    echo "check_handoff_sdc passed a broken SDC"; exit 1; fi
	$(call expect_failures,$(RUN)/logs/check_sdc_bad.log,$(BAD_VIEWS)/sdc_failures.txt)
	@echo "the view checks rejected the broken abstract, view and SDC as expected"

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------
# Skew and insertion per domain and mode on the routed database
CLOCK_MODES := func120 func90

clock-report: $(RUN)/final.odb
	@for mode in $(CLOCK_MODES); do \
	    env CLOCK_DB=$(RUN)/final.odb CLOCK_SPEF=$(RUN)/final.spef CLOCK_MODE=$$mode \
	    $(LAYOUT_RUN) scripts/clock_report.tcl > $(RUN)/logs/clock_report_$$mode.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)' $(RUN)/logs/clock_report_$$mode.log; \
	    [ $$status -eq 0 ] || failed=1; done; exit $${failed:-0}

# The report must fail the same database against tightened limits
clock-report-bad: $(RUN)/final.odb
	@if env CLOCK_DB=$(RUN)/final.odb CLOCK_SPEF=$(RUN)/final.spef CLOCK_MODE=func120 \
	    CLOCK_LIMITS=tests/cases/clock_report_bad/limits.tcl $(LAYOUT_RUN) scripts/clock_report.tcl \
	    > $(RUN)/logs/clock_report_bad.log 2>&1; then \
	    echo "clock_report passed limits that the layout cannot meet"; exit 1; fi
	@grep -E '^FAIL' $(RUN)/logs/clock_report_bad.log
	@for item in $$(grep -v '^#' tests/cases/clock_report_bad/expected_failures.txt); do \
	    grep -q "^FAIL $$item" $(RUN)/logs/clock_report_bad.log || \
	    { echo "expected failure $$item not reported"; exit 1; }; done
	@echo "clock_report rejected the tightened limits as expected"

# Duty-cycle distortion of each pixel clock from its port to the mux output,
# by the timer at each corner, from the final netlist and parasitics. The
# report measures and fails only where it cannot; the phase limit is held by
# the annotated switch runs.
.PHONY: clock-duty clock-duty-bad
DUTY_CORNERS := slow typical fast
DUTY_TIMER   ?= sta -no_splash -exit

clock-duty: $(RUN)/final.odb scripts/clock_duty.tcl
	@mkdir -p $(RUN)/reports $(RUN)/logs
	@for corner in $(DUTY_CORNERS); do \
	    env DUTY_CORNER=$$corner DUTY_NETLIST=$(RUN)/final.v DUTY_SPEF=$(RUN)/final.spef \
	        DUTY_REPORT=$(RUN)/reports/clock_duty_$$corner.txt $(DUTY_TIMER) scripts/clock_duty.tcl \
	        > $(RUN)/logs/clock_duty_$$corner.log 2>&1; status=$$?; \
	    grep -E '^(mux_output|FAIL)' $(RUN)/logs/clock_duty_$$corner.log; \
	    [ $$status -eq 0 ] || { echo "FAIL clock_duty $$corner, see $(RUN)/logs/clock_duty_$$corner.log"; failed=1; }; \
	done; exit $${failed:-0}

# The report must fail on a netlist whose mux output cell is missing
clock-duty-bad: $(RUN)/final.odb scripts/clock_duty.tcl
	@mkdir -p $(RUN)/logs
	sed -e 's/u_pix_gfmux\.u_combine /u_pix_gfmux.u_missing /' $(RUN)/final.v > $(RUN)/clock_duty_bad.v
	@if env DUTY_CORNER=slow DUTY_NETLIST=$(RUN)/clock_duty_bad.v DUTY_SPEF=$(RUN)/final.spef \
	    DUTY_REPORT=$(RUN)/logs/clock_duty_bad.txt $(DUTY_TIMER) scripts/clock_duty.tcl \
	    > $(RUN)/logs/clock_duty_bad.log 2>&1; then \
	    echo "clock_duty passed a netlist without the mux output"; exit 1; fi
	@grep -E '^FAIL' $(RUN)/logs/clock_duty_bad.log
	@grep -q '^FAIL pix_120/slow: no path' $(RUN)/logs/clock_duty_bad.log || \
	    { echo "clock_duty failed for another reason"; exit 1; }
	@echo "clock_duty rejected the netlist without the mux output as expected"

# Clock gating checks at the enables of the pixel mux's NAND gates, by the
# timer at the slow and fast corner with the enable registers left free.
# The netlist and parasitics are read as they stand, so that no layout stage
# is started.
.PHONY: mux-enable-timing mux-enable-timing-bad
MUX_ENABLE_CORNERS := slow fast
MUX_ENABLE_TIMER   ?= sta -no_splash -exit

mux-enable-timing: $(RUN)/final.v $(RUN)/final.spef scripts/mux_enable_timing.tcl
	@mkdir -p $(RUN)/reports $(RUN)/logs
	@for corner in $(MUX_ENABLE_CORNERS); do \
	    env MUX_CORNER=$$corner MUX_NETLIST=$(RUN)/final.v MUX_SPEF=$(RUN)/final.spef \
	        MUX_REPORT=$(RUN)/reports/mux_enable_timing_$$corner.txt $(MUX_ENABLE_TIMER) \
	        scripts/mux_enable_timing.tcl > $(RUN)/logs/mux_enable_timing_$$corner.log 2>&1; status=$$?; \
	    grep -E '^(gate|FAIL) ' $(RUN)/logs/mux_enable_timing_$$corner.log; \
	    [ $$status -eq 0 ] || { echo "FAIL mux_enable_timing $$corner, see $(RUN)/logs/mux_enable_timing_$$corner.log"; failed=1; }; \
	done; exit $${failed:-0}

# Registers and clock gate enables that each synchronized reset reaches
# within one cycle, classed against the state that the specification keeps
# across that reset. A kept group reached in mid-cycle fails.
.PHONY: reset-reach reset-reach-bad
REACH_CLASSES := tests/cases/reset_reach/classes.txt

reset-reach: $(RUN)/final.v scripts/reset_reach.tcl $(REACH_CLASSES)
	@mkdir -p $(RUN)/reports $(RUN)/logs
	@env REACH_NETLIST=$(RUN)/final.v REACH_CLASSES=$(REACH_CLASSES) REACH_REPORT=$(RUN)/reports/reset_reach.txt \
	    $(DUTY_TIMER) scripts/reset_reach.tcl > $(RUN)/logs/reset_reach.log 2>&1; status=$$?; \
	    grep -E '^(held|sources|FAIL)' $(RUN)/logs/reset_reach.log; exit $$status

# The check must fail on the netlist with its held registers renamed, which
# leaves every synchronizer's fall free to reach the kept state
reset-reach-bad: $(RUN)/final.v scripts/reset_reach.tcl $(REACH_CLASSES)
	@mkdir -p $(RUN)/logs
	sed -e 's/\.held_q/.loose_q/g' $(RUN)/final.v > $(RUN)/reset_reach_bad.v
	@if env REACH_NETLIST=$(RUN)/reset_reach_bad.v REACH_CLASSES=$(REACH_CLASSES) \
	    REACH_REPORT=$(RUN)/logs/reset_reach_bad.txt $(DUTY_TIMER) scripts/reset_reach.tcl \
	    > $(RUN)/logs/reset_reach_bad.log 2>&1; then \
	    echo "reset_reach passed a netlist without held registers"; exit 1; fi
	@grep -q '^held registers 0$$' $(RUN)/logs/reset_reach_bad.log && \
	    grep -q '^FAIL [0-9]* register groups that keep state' $(RUN)/logs/reset_reach_bad.log && \
	    ! grep '^FAIL' $(RUN)/logs/reset_reach_bad.log | grep -v 'register groups that keep state' || \
	    { echo "reset_reach failed for another reason"; exit 1; }
	@grep -c FAULT $(RUN)/logs/reset_reach_bad.txt | sed 's/^/reset_reach: kept groups reached without held registers: /'
	@echo "reset_reach rejected the netlist without held registers as expected"

# The busy crossings of the fourth ECO's mux hand-over against their bound,
# in each refresh mode at SS and FF. The layout before the fourth ECO,
# whose mux has no hand-over, must fail; for a derivative that is release
# 1.0's layout.
.PHONY: mux-handover-timing mux-handover-timing-bad
HANDOVER_BAD_RUN = $(if $(DERIVATIVE),$(BUILD)/$(DESIGN),$(if $(GRADE),$(RELEASE_RUN),$(BUILD)/$(DESIGN)_eco3))
HANDOVER_RUNS = $(foreach mode,func120 func90,$(foreach corner,slow fast,$(mode)_$(corner)))

define mux_handover_timing
	@mkdir -p $(RUN)/logs
	@failed=0; for run in $(HANDOVER_RUNS); do \
	    env HANDOVER_MODE=$${run%_*} HANDOVER_CORNER=$${run##*_} HANDOVER_NETLIST=$(1)/final.v \
	        HANDOVER_SPEF=$(1)/final.spef $(LAYOUT_RUN) scripts/mux_handover_timing.tcl \
	        > $(RUN)/logs/mux_handover_$(2)$$run.log 2>&1 || failed=1; \
	    grep -E '^(handover|FAIL) ' $(RUN)/logs/mux_handover_$(2)$$run.log || \
	        { echo "FAIL handover $$run: no result, see $(RUN)/logs/mux_handover_$(2)$$run.log"; failed=1; }; \
	done; exit $$failed
endef

mux-handover-timing: $(RUN)/final.v $(RUN)/final.spef scripts/mux_handover_timing.tcl
	$(call mux_handover_timing,$(RUN),)

mux-handover-timing-bad: $(HANDOVER_BAD_RUN)/final.v $(HANDOVER_BAD_RUN)/final.spef scripts/mux_handover_timing.tcl
	@if $(MAKE) --no-print-directory mux-handover-timing-base > $(RUN)/logs/mux_handover_bad.log 2>&1; then \
	    cat $(RUN)/logs/mux_handover_bad.log; echo "mux_handover_timing passed $(HANDOVER_BAD_RUN)/final.v"; exit 1; fi
	@grep -E '^FAIL handover' $(RUN)/logs/mux_handover_bad.log
	@grep -Eq '^FAIL handover [a-z0-9]+ [a-z]+: 0 busy registers' $(RUN)/logs/mux_handover_bad.log || \
	    { echo "mux_handover_timing failed for another reason on $(HANDOVER_BAD_RUN)/final.v"; exit 1; }
	@echo "mux_handover_timing rejected the base layout's mux as expected"

mux-handover-timing-base:
	$(call mux_handover_timing,$(HANDOVER_BAD_RUN),base_)

# Spare cells of the layout against the spare plan: every planned cluster
# with its mix, each near its anchor, every register within reach of one,
# spare inputs on their tie nets and outputs open, but for those that a
# metal-only ECO took. The fourth ECO's layout has no spares and must fail;
# for a derivative release 1.0's layout serves.
.PHONY: spare-check spare-check-bad
SPARE_PLAN ?= flow/spare_plan.txt
SPARE_BAD  := tests/cases/spare_check_bad
SPARE_BAD_RUN = $(if $(DERIVATIVE),$(BUILD)/$(DESIGN),$(if $(GRADE),$(RELEASE_RUN)_eco4,$(BUILD)/$(DESIGN)_eco4))
# A metal-only ECO names the spares that it took in its record
SPARE_USED    = $(if $(filter eco6,$(ECO)),--used $(RUN)/reports/eco_changes.txt)

spare-check: $(RUN)/final.def scripts/spare_check.py $(SPARE_PLAN)
	@mkdir -p $(RUN)/reports $(RUN)/logs
	@python3 scripts/spare_check.py --plan $(SPARE_PLAN) --def $(RUN)/final.def $(SPARE_USED) \
	    --report $(RUN)/reports/spare_check.txt > $(RUN)/logs/spare_check.log 2>&1; status=$$?; \
	    grep -E '^(spares|largest|PASS|FAIL)' $(RUN)/logs/spare_check.log || tail -5 $(RUN)/logs/spare_check.log; \
	    exit $$status

spare-check-bad: $(SPARE_BAD_RUN)/final.def scripts/spare_check.py $(SPARE_PLAN) $(SPARE_BAD)/expected_failures.txt
	@mkdir -p $(RUN)/logs
	@if python3 scripts/spare_check.py --plan $(SPARE_PLAN) --def $(SPARE_BAD_RUN)/final.def \
	    --report $(RUN)/logs/spare_check_bad.txt > $(RUN)/logs/spare_check_bad.log 2>&1; then \
	    echo "spare_check passed a layout without spares"; exit 1; fi
	@grep -E '^FAIL' $(RUN)/logs/spare_check_bad.log
	@for item in $$(grep -v '^#' $(SPARE_BAD)/expected_failures.txt); do \
	    grep -q "^FAIL $$item:" $(RUN)/logs/spare_check_bad.log || \
	    { echo "expected failure $$item not reported"; exit 1; }; done
	@sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(RUN)/logs/spare_check_bad.log | \
	    grep -vxF "$$(grep -v '^#' $(SPARE_BAD)/expected_failures.txt)" && \
	    { echo "spare_check failed for another reason"; exit 1; } || true
	@echo "spare_check rejected the layout without spares as expected"

# Free sites beside the pixel mux's gates, enable drivers and combine cell,
# at least the four that a NAND2x1 needs to become a NAND2x2. ECO 6's
# layout, placed without room for them, must fail.
.PHONY: mux-sites mux-sites-bad
MUX_SITES_NEEDED := 4
MUX_SITES_BAD_RUN = $(BUILD)/$(DESIGN)_eco6

mux-sites: $(RUN)/final.def scripts/mux_sites.tcl
	@mkdir -p $(RUN)/logs
	@env SITES_DEF=$(RUN)/final.def SITES_NEEDED=$(MUX_SITES_NEEDED) $(LAYOUT_RUN) scripts/mux_sites.tcl \
	    > $(RUN)/logs/mux_sites.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL)' $(RUN)/logs/mux_sites.log || tail -5 $(RUN)/logs/mux_sites.log; exit $$status

mux-sites-bad: $(MUX_SITES_BAD_RUN)/final.def scripts/mux_sites.tcl
	@mkdir -p $(RUN)/logs
	@if env SITES_DEF=$(MUX_SITES_BAD_RUN)/final.def SITES_NEEDED=$(MUX_SITES_NEEDED) $(LAYOUT_RUN) \
	    scripts/mux_sites.tcl > $(RUN)/logs/mux_sites_bad.log 2>&1; then \
	    echo "mux_sites passed $(MUX_SITES_BAD_RUN)/final.def"; exit 1; fi
	@grep -E '^FAIL' $(RUN)/logs/mux_sites_bad.log
	@grep -q '^FAIL u_clocks.u_pix_gfmux.u_combine: 0 free sites left, 0 right' $(RUN)/logs/mux_sites_bad.log || \
	    { echo "mux_sites failed for another reason"; exit 1; }
	@echo "mux_sites rejected ECO 6's mux as expected"

# One broken netlist (case $(1)) must fail, and every failure must match $(2)
define mux_enable_bad
	@if env MUX_CORNER=slow MUX_NETLIST=$(RUN)/mux_enable_$(1).v MUX_SPEF=$(RUN)/final.spef \
	    MUX_REPORT=$(RUN)/logs/mux_enable_$(1).txt $(MUX_ENABLE_TIMER) scripts/mux_enable_timing.tcl \
	    > $(RUN)/logs/mux_enable_$(1).log 2>&1; then \
	    echo "mux_enable_timing passed $(RUN)/mux_enable_$(1).v"; exit 1; fi
	@grep -E '^FAIL' $(RUN)/logs/mux_enable_$(1).log || true
	@grep -Eq '$(2)' $(RUN)/logs/mux_enable_$(1).log && \
	    ! grep -E '^FAIL' $(RUN)/logs/mux_enable_$(1).log | grep -Evq '$(2)' || \
	    { echo "mux_enable_timing failed for another reason on mux_enable_$(1).v"; exit 1; }
endef

# The checks must fail with gate 0's enable pin left open (no check found)
# and with enable 0's register on the rising edge (negative hold slack)
mux-enable-timing-bad: $(RUN)/final.v $(RUN)/final.spef scripts/mux_enable_timing.tcl
	@mkdir -p $(RUN)/logs
	sed -e '/u_pix_gfmux\.u_gate0 /{n;s/\.B([^)]*)/.B()/}' $(RUN)/final.v > $(RUN)/mux_enable_open.v
	sed -e '/u_pix_gfmux\.enable0_q\$$_DFF_N_ /s/DFFLQN/DFFHQN/' $(RUN)/final.v > $(RUN)/mux_enable_rise.v
	$(call mux_enable_bad,open,^FAIL u_gate0 slow: no clock gating (setup|hold) check$$)
	$(call mux_enable_bad,rise,^FAIL u_gate0 slow: hold slack -[0-9.]+ ps is negative$$)
	@echo "mux_enable_timing rejected the open enable and the rising-edge enable register as expected"

# Worst setup and hold slack at every cell of the final netlist, in each mode
# at SS and FF, with the sign-off's parasitics and register libraries
.PHONY: cell-slack power-breakdown power-breakdown-bad
SLACK_DIR     = $(RUN)/slack
SLACK_TABLES  = $(foreach mode,$(MODES),$(foreach corner,SS FF,$(SLACK_DIR)/$(mode)_$(corner).tsv))
SLACK_TIMER  ?= sta -no_splash -exit

$(SLACK_DIR)/%.tsv: $(RUN)/final.v scripts/cell_slack.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	@view=$*; corner=$${view##*_}; env SLACK_MODE=$${view%_*} SLACK_CORNER=$$([ $$corner = SS ] && echo slow || echo fast) \
	    SLACK_SIGNOFF=$(SIGNOFF_OUT) SLACK_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef SLACK_NETLIST=$(RUN)/final.v \
	    SLACK_TABLE=$@ $(SLACK_TIMER) scripts/cell_slack.tcl > $(@:.tsv=.log) 2>&1 || { tail -5 $(@:.tsv=.log); exit 1; }
	@grep '^cell_slack:' $(@:.tsv=.log)

cell-slack: $(SLACK_TABLES)

# Sign-off power of the final layout by cell class, unit and flavour, with
# the slack of each class. The stage databases tell which repair added a
# cell, and the release's synthesized netlist which cells repair sized up.
BREAKDOWN_ECOS_eco1 := eco1
BREAKDOWN_ECOS_eco2 := eco1 eco2
BREAKDOWN_ECOS_eco3 := eco1 eco2 eco3
BREAKDOWN_STAGES     = global_place=$(RELEASE_RUN)/4_global_place.def place_repair=$(RELEASE_RUN)/6_placed.def \
                       cts=$(RELEASE_RUN)/7_cts.def global_route=$(RELEASE_RUN)/8_global_route.def \
                       route=$(RELEASE_RUN)/9_route.def eco=$(RELEASE_RUN)/10_eco.def \
                       $(foreach eco,$(BREAKDOWN_ECOS_$(ECO)),$(eco)=$(BUILD)/$(DESIGN)_$(eco)/10_eco.def)
BREAKDOWN_MACROS    := fakeram_256x128=2.5 fakeregfile_64x64=0.8
BREAKDOWN_DESIGN     = $(if $(ECO),eco/design_$(ECO).json,design.json)
BREAKDOWN_ARGS       = --report $(SIGNOFF_OUT)/report.json --netlist $(RUN)/final.v --synth $(RELEASE_RUN)/synth.v \
                       --design $(BREAKDOWN_DESIGN) $(addprefix --stage-def ,$(BREAKDOWN_STAGES)) \
                       $(foreach table,$(SLACK_TABLES),--slack $(basename $(notdir $(table)))=$(table)) \
                       $(addprefix --macro-mw ,$(BREAKDOWN_MACROS))

BREAKDOWN_OUTPUT    ?= $(RUN)/reports/power_breakdown.rst

power-breakdown: $(SLACK_TABLES) scripts/power_breakdown.py
	@mkdir -p $(dir $(BREAKDOWN_OUTPUT))
	python3 scripts/power_breakdown.py --power $(SIGNOFF_OUT)/power/instances.tsv $(BREAKDOWN_ARGS) \
	    --output $(BREAKDOWN_OUTPUT)

# The breakdown must stop on a power table with an unparsed line
power-breakdown-bad: $(SLACK_TABLES) scripts/power_breakdown.py
	@mkdir -p $(RUN)/logs
	sed -e '100s/\t[^\t]*$$/\tnot_a_number/' $(SIGNOFF_OUT)/power/instances.tsv > $(RUN)/power_breakdown_bad.tsv
	@if python3 scripts/power_breakdown.py --power $(RUN)/power_breakdown_bad.tsv $(BREAKDOWN_ARGS) \
	    --output $(RUN)/logs/power_breakdown_bad.rst > $(RUN)/logs/power_breakdown_bad.log 2>&1; then \
	    echo "power_breakdown passed a power table with an unparsed line"; exit 1; fi
	@cat $(RUN)/logs/power_breakdown_bad.log
	@grep -qF -- "$$(grep -v '^#' tests/cases/power_breakdown_bad/expected_failure.txt)" $(RUN)/logs/power_breakdown_bad.log || \
	    { echo "power_breakdown failed for another reason"; exit 1; }
	@echo "power_breakdown rejected the power table with an unparsed line as expected"

# Setup and hold by path group of the data flow (ports, crossings, macro
# reads and inputs, the encoder, registers by clock) in each mode at SS and
# FF: the final netlist with the sign-off's parasitics, or with GROUPS_DB a
# placed database with ideal clocks and estimated wires.
.PHONY: path-groups path-groups-bad
GROUPS_DB      ?=
GROUPS_NAME    ?= $(if $(GROUPS_DB),$(basename $(notdir $(GROUPS_DB))),final)
GROUPS_OUT     ?= $(RUN)/reports/path_groups
GROUPS_SIGNOFF ?= $(SIGNOFF_OUT)

# One report: database, mode, corner (slow or fast), report file
define path_groups
	env LAYOUT_HOOK=$(wildcard $(LAYOUT_HOOK)) GROUPS_MODE=$(2) GROUPS_CORNER=$(3) GROUPS_REPORT=$(4) \
	    $(if $(1),GROUPS_DB=$(1),GROUPS_NETLIST=$(RUN)/final.v GROUPS_SIGNOFF=$(GROUPS_SIGNOFF) GROUPS_PROPAGATED=1 \
	    GROUPS_SPEF=$(GROUPS_SIGNOFF)/parasitics/$(if $(filter slow,$(3)),SS,FF).spef) \
	    $(LAYOUT_RUN) scripts/path_groups.tcl > $(4:.txt=.log) 2>&1
endef

path-groups:
	@mkdir -p $(GROUPS_OUT)
	@for mode in $(MODES); do for corner in slow fast; do \
	    report=$(GROUPS_OUT)/$(GROUPS_NAME)_$${mode}_$$corner.txt; \
	    $(call path_groups,$(GROUPS_DB),$$mode,$$corner,$$report) || { tail -5 $${report%.txt}.log; failed=1; continue; }; \
	    cat $$report; done; done; exit $${failed:-0}

# The report must stop where no constrained path is left: constraints that
# define no clock
path-groups-bad: $(RUN)/final.v
	@mkdir -p $(RUN)/logs $(RUN)/path_groups_bad
	echo 'set_load 5 [all_outputs]' > $(RUN)/path_groups_bad/func120.sdc
	@if env SDC_DIR=$(RUN)/path_groups_bad GROUPS_MODE=func120 GROUPS_CORNER=slow \
	    GROUPS_REPORT=$(RUN)/logs/path_groups_bad.txt GROUPS_NETLIST=$(RUN)/final.v \
	    GROUPS_SPEF=$(GROUPS_SIGNOFF)/parasitics/SS.spef \
	    $(LAYOUT_RUN) scripts/path_groups.tcl > $(RUN)/logs/path_groups_bad.log 2>&1; then \
	    echo "path_groups passed constraints without clocks"; exit 1; fi
	@grep -q 'path_groups: no timed setup path in func120 at slow' $(RUN)/logs/path_groups_bad.log || \
	    { tail -5 $(RUN)/logs/path_groups_bad.log; echo "path_groups failed for another reason"; exit 1; }
	@echo "path_groups rejected constraints without clocks as expected"

# Leakage of the final netlist at SS, 100 C, by the timer's power report,
# as an estimate beside the sign-off's power at TT
.PHONY: leakage leakage-bad
LEAKAGE_TIMER ?= sta -no_splash -exit

leakage: $(RUN)/final.v scripts/leakage.tcl
	@mkdir -p $(RUN)/reports $(RUN)/logs
	@env LEAKAGE_CORNER=slow LEAKAGE_NETLIST=$(RUN)/final.v LEAKAGE_REPORT=$(RUN)/reports/leakage_SS.txt \
	    $(LEAKAGE_TIMER) scripts/leakage.tcl > $(RUN)/logs/leakage.log 2>&1 || \
	    { tail -5 $(RUN)/logs/leakage.log; echo "FAIL leakage, see $(RUN)/logs/leakage.log"; exit 1; }
	@cat $(RUN)/reports/leakage_SS.txt

# The report must fail on a netlist with a cell that no library holds
leakage-bad: $(RUN)/final.v scripts/leakage.tcl
	@mkdir -p $(RUN)/logs
	sed -e '0,/ INVx2_ASAP7_75t_R /s// INVx2_MISSING /' $(RUN)/final.v > $(RUN)/leakage_bad.v
	@if env LEAKAGE_CORNER=slow LEAKAGE_NETLIST=$(RUN)/leakage_bad.v LEAKAGE_REPORT=$(RUN)/logs/leakage_bad.txt \
	    $(LEAKAGE_TIMER) scripts/leakage.tcl > $(RUN)/logs/leakage_bad.log 2>&1; then \
	    echo "leakage passed a netlist with an unknown cell"; exit 1; fi
	@grep -q 'INVx2_MISSING' $(RUN)/logs/leakage_bad.log || { echo "leakage failed for another reason"; exit 1; }
	@echo "leakage rejected the netlist with an unknown cell as expected"

# Clock arrival per clock, mode and corner for the integration notes, from a
# routed database and its parasitics
.PHONY: clock-insertion clock-insertion-bad
INSERTION_DB      ?= $(RUN)/final.odb
INSERTION_SPEF    ?= $(basename $(INSERTION_DB)).spef
INSERTION_CORNERS := slow typical fast
INSERTION_REPORT   = $(RUN)/reports/clock_insertion.txt

clock-insertion: $(INSERTION_DB)
	@mkdir -p $(RUN)/logs $(RUN)/reports
	@rm -f $(INSERTION_REPORT)
	@for mode in $(MODES); do for corner in $(INSERTION_CORNERS); do \
	    log=$(RUN)/logs/clock_insertion_$${mode}_$$corner.log; \
	    env INSERTION_DB=$(INSERTION_DB) INSERTION_SPEF=$(INSERTION_SPEF) INSERTION_MODE=$$mode \
	        INSERTION_CORNER=$$corner INSERTION_CONSTRAINTS=constraints \
	        $(LAYOUT_RUN) scripts/clock_insertion.tcl > $$log 2>&1 || failed=1; \
	    sed -n '/^clock_insertion /,/^end /p' $$log >> $(INSERTION_REPORT); \
	    grep -q "^end $$mode " $$log || { echo "FAIL $$mode/$$corner report incomplete, see $$log"; failed=1; }; \
	done; done; cat $(INSERTION_REPORT); exit $${failed:-0}

# The report must fail on constraints that have lost a clock
clock-insertion-bad: $(INSERTION_DB)
	@mkdir -p $(RUN)/logs
	@if env INSERTION_DB=$(INSERTION_DB) INSERTION_SPEF=$(INSERTION_SPEF) INSERTION_MODE=func120 \
	    INSERTION_CORNER=slow INSERTION_CONSTRAINTS=tests/cases/clock_insertion_bad \
	    $(LAYOUT_RUN) scripts/clock_insertion.tcl > $(RUN)/logs/clock_insertion_bad.log 2>&1; then \
	    echo "clock_insertion passed constraints without the ring clock"; exit 1; fi
	@grep -E '^FAIL' $(RUN)/logs/clock_insertion_bad.log
	@for item in $$(grep -v '^#' tests/cases/clock_insertion_bad/expected_failures.txt); do \
	    grep -q "^FAIL $$item " $(RUN)/logs/clock_insertion_bad.log || \
	    { echo "expected failure $$item not reported"; exit 1; }; done
	@echo "clock_insertion rejected the constraints without the ring clock as expected"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# A clean build to GDS and the hand-off views, the sign-off command on it,
# then the project's own scripts on the final layout and netlist. Every step
# runs even if one before failed. The configuration reads its files under
# build/, so BUILD must be that folder.
SIGNOFF_OUT     ?= $(BUILD)/signoff/$(DESIGN)
SIGNOFF_CONFIG  := signoff/$(DESIGN)$(if $(DERIVATIVE),_$(DERIVATIVE),$(if $(GRADE),_$(GRADE))$(if $(ECO),_$(ECO))).toml
SIGNOFF_FLAGS   ?=

# The ECO leaves floorplan, pins and chains as they are, so its layout skips
# the floorplan check, which reads the placed database.
ifneq ($(DERIVATIVE),)
SIGNOFF_SCRIPTS := clock-report clock-report-bad clock-duty clock-duty-bad check-floorplan "sim-checks NETLIST=$(RUN)/final.v" \
                   switch-sim-inject switch-sim-inject-bad sim-checks-sdf check-views check-views-bad \
                   $(DERIVATIVE_SCRIPTS) $(DERIVATIVE_SCRIPTS_$(DERIVATIVE))
else ifeq ($(ECO),)
SIGNOFF_SCRIPTS := clock-report clock-report-bad clock-duty check-floorplan "sim-checks NETLIST=$(RUN)/final.v" \
                   switch-sim-inject switch-sim-inject-bad sim-checks-sdf check-views check-views-bad \
                   $(if $(GRADE),$(GRADE_SCRIPTS))
else
SIGNOFF_SCRIPTS := clock-report clock-report-bad clock-duty clock-duty-bad "sim-checks NETLIST=$(RUN)/final.v" \
                   switch-sim-inject switch-sim-inject-bad sim-checks-sdf check-views check-views-bad \
                   $(ECO_SCRIPTS_$(ECO))
endif

GRADE_BUILDS    := $(addprefix grade,$(GRADES))
GRADE_ECO_BUILDS := $(foreach grade,$(GRADES),$(foreach eco,$(GRADE_ECOS),grade$(grade)_$(eco)))
# Release 1.8 hands off the three derivatives. Release 1.0 and the layouts
# of releases 1.1 to 1.7 (ECO 1 to ECO 6, the speed grade and its ECOs)
# keep their rules and sign-off configurations, so that make still rebuilds
# them, but make signoff builds only release 1.0, the reference of the
# derivatives' ports and pin order.
SIGNOFF_CONFIGS := $(DERIVATIVES)

# The configurations' runs come from a pattern rule, which make applies to
# no phony target, so they are not listed here.
.PHONY: signoff-run signoff-scripts $(ECOS) $(GRADE_BUILDS) $(GRADE_ECO_BUILDS) $(DERIVATIVES)

# The sign-off runs take about 12 GB each, so they go two at a time, each
# with its own scripts after it and with half the threads. Three at a time
# ran out of memory in run S14.
SIGNOFF_JOBS    ?= 2
SIGNOFF_THREADS ?= 7

signoff:
	@[ "$$(realpath -m $(BUILD))" = "$$(realpath -m build)" ] || \
	    { echo "make signoff needs BUILD=build, which the sign-off configuration reads"; exit 1; }
	rm -rf $(RUN) $(foreach derivative,$(DERIVATIVES),$(BUILD)/$(DESIGN)_$(derivative)) $(BUILD)/signoff/status
	$(MAKE) BUILD=$(BUILD) final $(DERIVATIVES)
	@mkdir -p $(BUILD)/signoff/status
	-@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) BUILD=$(BUILD) THREADS=$(SIGNOFF_THREADS) \
	    $(addprefix signoff-config-,$(SIGNOFF_CONFIGS))
	@status=0; for config in $(SIGNOFF_CONFIGS); do \
	    cat $(BUILD)/signoff/status/$$config.log 2>/dev/null || echo "no log of $$config"; \
	    grep -qx 0 $(BUILD)/signoff/status/$$config.status 2>/dev/null || status=1; done; \
	exit $$status

# One configuration's sign-off run and scripts, its log and its status
signoff-config-%:
	@case $* in release) build=;; full|full1050|compact) build=DERIVATIVE=$*;; grade*_*) grade=$(patsubst grade%,%,$*); build="GRADE=$${grade%%_*} ECO=$${grade#*_}";; \
	    grade*) build=GRADE=$(patsubst grade%,%,$*);; *) build=ECO=$*;; esac; status=0; \
	{ $(MAKE) --no-print-directory BUILD=$(BUILD) $$build signoff-run || status=1; \
	  $(MAKE) --no-print-directory BUILD=$(BUILD) $$build signoff-scripts || status=1; \
	} > $(BUILD)/signoff/status/$*.log 2>&1; \
	echo $$status > $(BUILD)/signoff/status/$*.status; echo "sign-off of $* ended with status $$status"

# The sign-off command on the release or on ECO=name, and the project's own
# scripts on the same layout. Every script runs even if one before failed.
signoff-run:
	@mkdir -p $(RUN)/logs
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_VARS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(RUN)/logs/signoff.log 2>&1 || status=1; \
	tail -40 $(RUN)/logs/signoff.log; exit $$status

signoff-scripts:
	@status=0; \
	for target in $(SIGNOFF_SCRIPTS); do \
	    $(MAKE) --no-print-directory BUILD=$(BUILD) $$target || { echo "FAIL $$target"; status=1; }; done; \
	exit $$status

# ------------------------------------------------------------------------------
# ECO builds
# ------------------------------------------------------------------------------
# The patched RTL copy, then the ECO's synthesis (the reference of its
# equivalence), its layout from the release's final database and its
# hand-off views
define eco_rules
$(BUILD)/$(DESIGN)_$(1)/rtl/files.f: $(RTL_LIST) $(RTL_FILES) $(ECO_PATCHES_$(1))
	rm -rf $$(@D) && mkdir -p $$(dir $$(@D)) && cp -r rtl $$(@D)
	for patch in $(ECO_PATCHES_$(1)); do patch -s -p1 -d $$(dir $$(@D)) < $$$$patch || exit 1; done

$(1): final $(ECO_BASE_$(1)) $(BUILD)/$(DESIGN)_$(1)/rtl/files.f
	$$(MAKE) --no-print-directory ECO=$(1) synth final handoff
endef

# The grade's RTL copy, then its whole flow and hand-off views
define grade_rules
$(BUILD)/$(DESIGN)_$(1)/rtl/files.f: $(RTL_LIST) $(RTL_FILES) $(GRADE_PATCHES_$(1))
	rm -rf $$(@D) && mkdir -p $$(dir $$(@D)) && cp -r rtl $$(@D)
	for patch in $(GRADE_PATCHES_$(1)); do patch -s -p1 -d $$(dir $$(@D)) < $$$$patch || exit 1; done

grade$(1): $(BUILD)/$(DESIGN)_$(1)/rtl/files.f $(RUN)/1_floorplan.odb
	$$(MAKE) --no-print-directory GRADE=$(1) final handoff
endef

# The grade's ECO: its RTL copy with the ECO's patches, then the ECO's
# synthesis at the grade's period and its layout from the grade's final
# database
define grade_eco_rules
$(BUILD)/$(DESIGN)_$(1)_$(2)/rtl/files.f: $(RTL_LIST) $(RTL_FILES) $(ECO_PATCHES_$(2))
	rm -rf $$(@D) && mkdir -p $$(dir $$(@D)) && cp -r rtl $$(@D)
	for patch in $(ECO_PATCHES_$(2)); do patch -s -p1 -d $$(dir $$(@D)) < $$$$patch || exit 1; done

grade$(1)_$(2): grade$(1) $(if $(filter $(ECO_BASE_$(2)),$(GRADE_ECOS)),grade$(1)_$(ECO_BASE_$(2))) $(BUILD)/$(DESIGN)_$(1)_$(2)/rtl/files.f
	$$(MAKE) --no-print-directory GRADE=$(1) ECO=$(2) synth final handoff
endef

# A derivative's RTL copy, then its whole flow and hand-off views
define derivative_rules
$(BUILD)/$(DESIGN)_$(1)/rtl/files.f: $(RTL_LIST) $(RTL_FILES) $(DERIVATIVE_PATCHES)
	rm -rf $$(@D) && mkdir -p $$(dir $$(@D)) && cp -r rtl $$(@D)
	for patch in $(DERIVATIVE_PATCHES); do patch -s -p1 -d $$(dir $$(@D)) < $$$$patch || exit 1; done

$(1): $(BUILD)/$(DESIGN)_$(1)/rtl/files.f $(if $(DERIVATIVE_PINS_$(1)),$(RUN)/1_floorplan.odb)
	$$(MAKE) --no-print-directory DERIVATIVE=$(1) final handoff
endef

ifeq ($(ECO)$(GRADE)$(DERIVATIVE),)
$(foreach derivative,$(DERIVATIVES),$(eval $(call derivative_rules,$(derivative))))
$(foreach eco,$(ECOS),$(eval $(call eco_rules,$(eco))))
$(foreach grade,$(GRADES),$(eval $(call grade_rules,$(grade))))
$(foreach grade,$(GRADES),$(foreach eco,$(GRADE_ECOS),$(eval $(call grade_eco_rules,$(grade),$(eco)))))
endif

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies, in every mode
check-constraints: $(RUN)/6_placed.odb
	@for mode in $(MODES); do \
	    env CHECK_MODE=$$mode $(LAYOUT_RUN) flow/check_placed.tcl > $(RUN)/logs/check_placed_$$mode.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|INFO)' $(RUN)/logs/check_placed_$$mode.log; \
	    [ $$status -eq 0 ] || failed=1; done; exit $${failed:-0}

check-floorplan: $(RUN)/6_placed.odb
	env CHECK_DEF=$(RUN)/6_placed.def $(LAYOUT_RUN) scripts/check_floorplan.tcl \
	    > $(RUN)/logs/check_floorplan.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL)' $(RUN)/logs/check_floorplan.log; exit $$status

# The check must reject a placement with a turned macro and a pin on the
# wrong side
check-floorplan-bad: $(RUN)/6_placed.odb
	$(LAYOUT_RUN) tests/cases/floorplan_bad/break_floorplan.tcl \
	    > $(RUN)/logs/floorplan_bad.log 2>&1 || { tail -20 $(RUN)/logs/floorplan_bad.log; exit 1; }
	@if env CHECK_DEF=$(RUN)/floorplan_bad.def $(LAYOUT_RUN) scripts/check_floorplan.tcl \
	    > $(RUN)/logs/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a broken floorplan"; exit 1; fi
	@grep -E '^FAIL' $(RUN)/logs/check_floorplan_bad.log
	@for item in $$(grep -v '^#' tests/cases/floorplan_bad/expected_failures.txt); do \
	    grep -q "^FAIL $$item" $(RUN)/logs/check_floorplan_bad.log || \
	    { echo "expected failure $$item not reported"; exit 1; }; done
	@echo "check_floorplan rejected the broken floorplan as expected"

# A derivative's floorplan must stop on its core written as a utilization,
# which the floorplan rounds up to a die over the goal
DIE_BAD := tests/cases/floorplan_die_bad

check-floorplan-die-bad: $(RUN)/synth.v $(DIE_BAD)/utilization.tcl
	@rm -rf $(RUN)/floorplan_die_bad && mkdir -p $(RUN)/floorplan_die_bad
	cp $(RUN)/synth.v $(RUN)/floorplan_die_bad/synth.v
	@if env GRADE_SETTINGS="$(GRADE_SETTINGS) $(DIE_BAD)/utilization.tcl" RUN_DIR=$(RUN)/floorplan_die_bad \
	    $(LAYOUT_RUN) flow/floorplan.tcl > $(RUN)/logs/floorplan_die_bad.log 2>&1; then \
	    echo "the floorplan passed a core written as a utilization"; exit 1; fi
	@grep -E 'floorplan: (cells|die)' $(RUN)/logs/floorplan_die_bad.log
	@grep -qE "floorplan: die of [0-9]+ um2 is over the goal of [0-9]+ um2" $(RUN)/logs/floorplan_die_bad.log || \
	    { tail -5 $(RUN)/logs/floorplan_die_bad.log; echo "the floorplan failed for another reason"; exit 1; }
	@echo "the floorplan stopped the core written as a utilization as expected"

# Outline study of a derivative: each candidate outline placed and routed
# globally in a folder of its own, with its floorplan check. A candidate
# that stops on the way is reported with the stage's last words.
.PHONY: outline-study outline-study-bad
STUDY_OUTLINES = $(shell echo 'source flow/settings.tcl; puts [dict keys $$compact_outlines]' | \
                 env GRADE_SETTINGS=$(GRADE_SETTINGS) tclsh)
STUDY_REPORT   = $(DERIVATIVE_RUN)_outline_study.txt

outline-study:
	@[ -n "$(DERIVATIVE)" ] || { echo "outline-study needs DERIVATIVE"; exit 1; }
	@for outline in $(STUDY_OUTLINES); do \
	    folder=$(DERIVATIVE_RUN)_outline_$$outline; mkdir -p $$folder; rm -f $$folder/study_stop.txt; \
	    echo "outline $$outline"; \
	    $(MAKE) --no-print-directory DERIVATIVE=$(DERIVATIVE) OUTLINE=$$outline global-route > $$folder/study.log 2>&1 || \
	        { grep -ohE '(floorplan|place_spares|detail route): .*' $$folder/logs/*.log | tail -1 > $$folder/study_stop.txt; \
	          [ -s $$folder/study_stop.txt ] || tail -1 $$folder/study.log > $$folder/study_stop.txt; continue; }; \
	    $(MAKE) --no-print-directory DERIVATIVE=$(DERIVATIVE) OUTLINE=$$outline check-floorplan \
	        > $$folder/study_floorplan.txt 2>&1 || true; \
	done
	python3 scripts/outline_study.py $(foreach outline,$(STUDY_OUTLINES),--outline $(outline)=$(DERIVATIVE_RUN)_outline_$(outline)) \
	    | tee $(STUDY_REPORT)

# The study must stop on a folder that holds neither a route nor a stop
outline-study-bad:
	@mkdir -p $(RUN)/logs $(RUN)/outline_study_bad
	@if python3 scripts/outline_study.py --outline empty=$(RUN)/outline_study_bad > $(RUN)/logs/outline_study_bad.log 2>&1; then \
	    echo "outline_study passed an empty folder"; exit 1; fi
	@grep -q '^FAIL outline_study: .*outline_study_bad/6_placed.def' $(RUN)/logs/outline_study_bad.log || \
	    { cat $(RUN)/logs/outline_study_bad.log; echo "outline_study failed for another reason"; exit 1; }
	@echo "outline_study rejected the empty folder as expected"

ci-flow: check-constraints check-floorplan check-floorplan-bad placed-def

equiv: $(RUN)/equiv/result.txt

# Picture of the placement, drawn by OpenROAD
$(RUN)/reports/placed.png: $(RUN)/6_placed.odb flow/picture.tcl
	@mkdir -p $(@D)
	env PICTURE_DEF=$(RUN)/6_placed.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl > $(RUN)/logs/picture.log 2>&1
picture: $(RUN)/reports/placed.png

early: $(RUN)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(RUN)/placed.def

clean:
	rm -rf $(RUN)

# ------------------------------------------------------------------------------
# Timer correlation
# ------------------------------------------------------------------------------
# The flow's timer on one routed layout, under each timer setting, against
# the sign-off's setup and hold of the same layout. A setting names the hook
# sourced after the constraints.
.PHONY: timer-compare timer-compare-bad
TIMER_DB       ?= $(RUN)/final.odb
TIMER_SIGNOFF  ?= $(SIGNOFF_OUT)
TIMER_OUT      ?= $(RUN)/timer
TIMER_SETTINGS ?= off placed plain placement
TIMER_MODES    ?= $(MODES)
TIMER_CORNERS  ?= SS TT FF
TIMER_THREADS  ?= 4
TIMER_WORST    ?= 100
TIMER_HOOK_off       = $(ROUTE_HOOK)
TIMER_HOOK_placed    = tools/timer_aim_placed.tcl
TIMER_HOOK_plain     = tools/timer_aim_plain.tcl
TIMER_HOOK_placement = $(LAYOUT_HOOK)
TIMER_MARGINS   = $(shell echo 'source flow/settings.tcl; puts "$$route_setup_margin $$route_hold_margin"' | tclsh)
TIMER_TABLES    = $(foreach setting,$(TIMER_SETTINGS),$(foreach mode,$(TIMER_MODES),\
                  $(foreach corner,$(TIMER_CORNERS),$(TIMER_OUT)/$(setting)/$(mode)_$(corner).tsv)))

# One table: the mode and corner come from the file name (func120_SS.tsv)
define timer_table
$(TIMER_OUT)/$(1)/%.tsv: $(TIMER_DB) scripts/timer_compare.tcl $(FLOW_COMMON) $(SDC_FILES) $(TIMER_HOOK_$(1))
	@mkdir -p $$(@D)
	@env TIMER_DB=$(TIMER_DB) TIMER_MODE=$$(word 1,$$(subst _, ,$$*)) TIMER_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	    TIMER_HOOK=$(TIMER_HOOK_$(1)) TIMER_OUT=$$@ THREADS=$(TIMER_THREADS) \
	    $(LAYOUT_RUN) scripts/timer_compare.tcl > $$(@:.tsv=.log) 2>&1 || { tail -20 $$(@:.tsv=.log); exit 1; }
	@grep '^timer_compare:' $$(@:.tsv=.log)
endef
$(foreach setting,$(TIMER_SETTINGS),$(eval $(call timer_table,$(setting))))

timer-compare: $(TIMER_TABLES) scripts/timer_compare.py
	python3 scripts/timer_compare.py --signoff $(TIMER_SIGNOFF)/timing --flow $(TIMER_OUT) \
	    --settings "$(TIMER_SETTINGS)" --modes "$(TIMER_MODES)" --corners "$(TIMER_CORNERS)" \
	    --worst $(TIMER_WORST) --setup-margin $(word 1,$(TIMER_MARGINS)) --hold-margin $(word 2,$(TIMER_MARGINS)) \
	    > $(TIMER_OUT)/comparison.txt; status=$$?; cat $(TIMER_OUT)/comparison.txt; exit $$status

# The comparer must refuse a sign-off folder with a missing report section
# and tables with unparsed lines
timer-compare-bad:
	@mkdir -p $(RUN)/logs
	@if python3 scripts/timer_compare.py --signoff tests/cases/timer_bad/signoff --flow tests/cases/timer_bad/flow \
	    --settings off --modes func120 --corners SS --worst 3 --setup-margin 10 --hold-margin 4 \
	    > $(RUN)/logs/timer_compare_bad.log 2>&1; then \
	    echo "timer_compare passed broken tables"; exit 1; fi
	@grep -E '^FAIL' $(RUN)/logs/timer_compare_bad.log
	@grep -v '^#' tests/cases/timer_bad/expected_failures.txt | while read -r item; do \
	    grep -qF "$$item" $(RUN)/logs/timer_compare_bad.log || \
	    { echo "expected failure '$$item' not reported"; exit 1; }; done
	@echo "timer_compare rejected the broken tables as expected"

# ------------------------------------------------------------------------------
# Records
# ------------------------------------------------------------------------------
.PHONY: worst-paths worst-paths-bad floorplan-picture hold-causes

# Worst path per group of a sign-off run, re-timed in OpenROAD as sign-off
# times it. The layout tool's timer puts the port budgets' reference pins and
# their clock paths elsewhere and read port paths of run S3 up to 24 ps off,
# against the 1 ps that the record holds.
PATHS_SIGNOFF ?= $(SIGNOFF_OUT)
PATHS_TIMER   ?= openroad -no_splash -threads 1 -exit
PATHS_JOBS    ?= 3

worst-paths:
	@[ -n "$(PATHS_RUN)" ] || { echo "worst-paths needs PATHS_RUN, the name of the sign-off run"; exit 1; }
	python3 scripts/worst_paths.py --signoff $(PATHS_SIGNOFF) --run $(PATHS_RUN) \
	    --timer "$(PATHS_TIMER)" --jobs $(PATHS_JOBS) --work $(RUN)/worst_paths --output runs/worst_paths.rst

# The generator must stop on an unparsed line and on a missing report
worst-paths-bad:
	@mkdir -p $(RUN)/worst_paths_bad
	@for case in tests/cases/worst_paths_bad/*/; do \
	    name=$$(basename $$case); log=$(RUN)/worst_paths_bad/$$name.log; \
	    if python3 scripts/worst_paths.py --signoff $$case --run bad --timer false --work $(RUN)/worst_paths_bad \
	        --output $(RUN)/worst_paths_bad/$$name.rst > $$log 2>&1; then \
	        echo "worst_paths passed the bad case $$name"; exit 1; fi; \
	    grep -qF -- "$$(grep -v "^#" $$case/expected_failure.txt)" $$log || \
	        { echo "worst_paths failed $$name for another reason:"; cat $$log; exit 1; }; \
	    cat $$log; done
	@echo "worst_paths rejected the bad cases as expected"

# Hold misses by class behind the tree, before hold repair, in the
# functional mode and in shift, with the skew and derate shares
HOLD_DB     ?= $(RUN)/7_cts_tree.odb
HOLD_MARGIN ?= 5

hold-causes: $(RUN)/7_cts.odb
	@for mode in func120 shift; do \
	    env HOLD_DB=$(HOLD_DB) HOLD_MODE=$$mode HOLD_MARGIN=$(HOLD_MARGIN) $(LAYOUT_RUN) scripts/hold_causes.tcl \
	        > $(RUN)/logs/hold_causes_$$mode.log 2>&1 || { tail -5 $(RUN)/logs/hold_causes_$$mode.log; exit 1; }; \
	    sed -n '/^hold_causes: mode/,$$p' $(RUN)/logs/hold_causes_$$mode.log; done

# Floorplan picture of the final layout: macros, cells by unit, pins and the
# clock cluster, drawn by KLayout from the DEF written with the database
FLOORPLAN_DB  ?= $(RUN)/final.odb
FLOORPLAN_DEF ?= $(FLOORPLAN_DB:.odb=.def)
FLOORPLAN_RUN ?=
FLOORPLAN_PNG ?= runs/floorplan.png
PYTHON_EXE    ?= python3
PICTURE_LEFS   = $(shell echo 'source flow/settings.tcl; puts [join [concat $$cell_lefs $$macro_lefs]]' | tclsh)

floorplan-picture: $(FLOORPLAN_DB) scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(FLOORPLAN_DEF) --lef $(PICTURE_LEFS) --png $(FLOORPLAN_PNG) \
	    --title "$(strip $(DESIGN) $(if $(FLOORPLAN_RUN),run $(FLOORPLAN_RUN)))"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
.PHONY: test ci
test: ci
ci:
	scripts/ci.sh
include sim/sim.mk

# ------------------------------------------------------------------------------
# Pixel mux slews in the annotated runs
# ------------------------------------------------------------------------------
# Clock arcs of both mux branches as the annotated runs' SDF gives them,
# beside the same arcs with the mode's enables held by case analysis, and the
# input that sets each output slew. Each phase summed from the SDF must equal
# the switch run's steady phase, so the runs come first. The layout tool
# writes the SDF, so it times the table too. The simulator rounds each delay
# to 1 fs and then to the annotated runs' 100 fs.
.PHONY: mux-slew-table mux-slew-table-bad
SLEW_TIMER ?= $(LAYOUT_RUN)
SLEW_STEPS ?= 0.001 0.1
SLEW_MODES := func120 func90

mux-slew-table: $(SDF_DIR)/SS.sdf $(SDF_DIR)/FF.sdf scripts/mux_slew_table.tcl
	@mkdir -p $(RUN)/reports $(RUN)/logs
	@failed=0; for run in SS:slow:$(SDF_SPEF_SS) FF:fast:$(SDF_SPEF_FF); do \
	    corner=$${run%%:*}; rest=$${run#*:}; lib=$${rest%%:*}; spef=$${rest#*:}; \
	    for mode in $(SLEW_MODES); do \
	        name=mux_slew_$${corner}_$$mode; \
	        env SLEW_CORNER=$$lib SLEW_MODE=$$mode SLEW_NETLIST=$(SDF_NETLIST) SLEW_SPEF=$$spef \
	            SLEW_SDF=$(SDF_DIR)/$$corner.sdf SLEW_SIM_LOG=$(SIM_DIR)/switch_sdf_$$corner/switch_sim.log \
	            SLEW_SIM_STEPS="$(SLEW_STEPS)" SLEW_REPORT=$(RUN)/reports/$$name.txt \
	            $(SLEW_TIMER) scripts/mux_slew_table.tcl > $(RUN)/logs/$$name.log 2>&1 || failed=1; \
	        grep -E '^(distortion|PASS|FAIL) ' $(RUN)/logs/$$name.log || \
	            { echo "FAIL mux_slew_table $$corner $$mode: no result, see $(RUN)/logs/$$name.log"; failed=1; }; \
	    done; done; exit $$failed

# The table must fail on a netlist without the mux's combine cell
mux-slew-table-bad: $(SDF_DIR)/SS.sdf scripts/mux_slew_table.tcl
	@mkdir -p $(RUN)/logs
	sed -e 's/u_pix_gfmux\.u_combine /u_pix_gfmux.u_missing /' $(SDF_NETLIST) > $(RUN)/mux_slew_bad.v
	@if env SLEW_CORNER=slow SLEW_MODE=func120 SLEW_NETLIST=$(RUN)/mux_slew_bad.v SLEW_SPEF=$(SDF_SPEF_SS) \
	    SLEW_SDF=$(SDF_DIR)/SS.sdf SLEW_REPORT=$(RUN)/logs/mux_slew_bad.txt $(SLEW_TIMER) scripts/mux_slew_table.tcl \
	    > $(RUN)/logs/mux_slew_bad.log 2>&1; then \
	    echo "mux_slew_table passed a netlist without the combine cell"; exit 1; fi
	@grep -E '^FAIL' $(RUN)/logs/mux_slew_bad.log
	@grep -q '^FAIL func120/slow/max: no cell u_clocks.u_pix_gfmux.u_combine ' $(RUN)/logs/mux_slew_bad.log || \
	    { echo "mux_slew_table failed for another reason"; exit 1; }
	@echo "mux_slew_table rejected the netlist without the combine cell as expected"
