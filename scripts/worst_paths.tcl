# ------------------------------------------------------------------------------
# worst_paths.tcl  Re-times chosen paths of a sign-off run
# ------------------------------------------------------------------------------
# Environment: PATHS_SIGNOFF (the sign-off folder), PATHS_MODE, PATHS_CORNER
# (SS or FF), PATHS_REQUESTS (one path a line: label, max or min, from,
# through, to) and PATHS_RESULT (written here).

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count 1

set signoff $::env(PATHS_SIGNOFF)
set mode    $::env(PATHS_MODE)
set corner  $::env(PATHS_CORNER)
set spef    $signoff/parasitics/$corner.spef

# ------------------------------------------------------------------------------
# Libraries as sign-off reads them
# ------------------------------------------------------------------------------
# Sign-off times registers and clock gates from its own copies of the SEQ
# libraries, so those copies are read in place of the kit's.
set seq_dir [file join $signoff liberty [string trimleft $lib_dir /]]
foreach flavour {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    set seq_lib $seq_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    if {![file exists $seq_lib]} {
        error "sign-off copy of the register library missing: $seq_lib"
    }
    read_liberty $seq_lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
}
foreach master $sram_masters {
    read_liberty $lib_dir/$master.lib
}

# ------------------------------------------------------------------------------
# Layout and parasitics
# ------------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $signoff/layout/final.def
read_spef $spef

# ------------------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner \
                          SIGNOFF_ROLE [expr {$corner eq "FF" ? "fast" : "slow"}]] {
    set ::$name $value
    set ::env($name) $value
}
source $sdc_dir/$mode.sdc

foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The port budgets ask for clock arrivals while the constraints are read, and
# the timer keeps the net models of that moment. Reading the parasitics again
# gives the loads set after it, as sign-off does.
read_spef $spef

# ------------------------------------------------------------------------------
# Requested paths
# ------------------------------------------------------------------------------
set_cmd_units -time ps
proc objects {spec} {
    regexp {^(\w+):(.*)$} $spec -> kind name
    switch $kind {
        port  { return [get_ports $name] }
        pin   { return [get_pins $name] }
        cells { return [get_cells $name] }
        default { error "unknown object kind in request: $spec" }
    }
}

set requests [open $::env(PATHS_REQUESTS)]
set result [open $::env(PATHS_RESULT) w]
while {[gets $requests line] >= 0} {
    lassign [split $line \t] label side from through to
    set options [list -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    foreach {option spec} [list -from $from -through $through -to $to] {
        if {$spec ne "-"} {
            lappend options $option [objects $spec]
        }
    }
    set worst {}
    foreach path_end [find_timing_paths {*}$options] {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
            set worst $path_end
        }
    }
    if {$worst eq ""} {
        puts $result [join [list none $label] \t]
        continue
    }

    set clocks {}
    foreach property {startpoint_clock endpoint_clock} {
        set clock [get_property $worst $property]
        lappend clocks [expr {$clock in {NULL {}} ? "-" : [get_name $clock]}]
    }
    puts $result [join [list path $label [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]] {*}$clocks] \t]
    foreach point [get_property $worst points] {
        puts $result [join [list point $label [get_full_name [get_property $point pin]] \
            [get_property $point arrival]] \t]
    }
}
puts $result end
close $result
close $requests
