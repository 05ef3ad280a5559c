# ------------------------------------------------------------------------------
# synth.tcl  Synthesis of the block with gatesyn
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl

set out_dir   $::env(SYNTH_DIR)
set rtl_files [split [string trim $::env(RTL_FILES)]]
file mkdir $out_dir

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
foreach lib $lib_files(slow) {
    read_liberty $lib
}
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# Registers keep their names and polarity, so that the equivalence check and
# the sign-off RTL comparison can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set parameters {}
foreach assignment [split [string trim $::env(RTL_PARAMETERS)]] {
    lappend parameters -parameter $assignment
}
read_rtl -top $design_top {*}$parameters {*}$rtl_files
link_design

# Clock gates placed in the RTL stay, even where an enable is constant
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*} *]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

# A speed grade's constraints read the shared ones, one folder up
set sdc_folders [list -read_dir /opt/signoff]
if {[file normalize $sdc_dir] ne [file normalize constraints]} {
    lappend sdc_folders -read_dir [file normalize constraints]
}
read_sdc {*}$sdc_folders $::env(SYNTH_SDC)

# gatesyn does not carry the case analysis on the pixel mux's enable
# registers through its clock gates, so pix_90 would reach the pixel
# registers beside pix_120 and the crossing bound between the two would cap
# every pixel path at 1 ns. The gate of the unused input is cut here instead.
lassign $synth_unused_pixel_gate gate from to
set_disable_timing -from $from -to $to [get_cells $gate]

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_results               > $out_dir/results.txt
report_cell_usage            > $out_dir/cell_usage.txt
report_estimate              > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check            > $out_dir/self_check.txt
