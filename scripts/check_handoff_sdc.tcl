# ------------------------------------------------------------------------------
# check_handoff_sdc.tcl  Hand-off constraints held to the block's own
# ------------------------------------------------------------------------------
# Environment: SDC_MODE, HANDOFF_SDC (the file to check), SDC_NETLIST (the
# routed netlist) and SDC_WORK, a scratch folder. Prints one PASS or FAIL
# line per item and exits 1 if any item fails.

source [file join [file dirname [info script]] .. flow settings.tcl]

set mode $::env(SDC_MODE)
set work $::env(SDC_WORK)
file mkdir $work
set failures 0

proc verdict {ok item detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $::mode/$item $detail"
    if {!$ok} {
        incr ::failures
    }
}

# ------------------------------------------------------------------------------
# The block's constraints as the timer writes them
# ------------------------------------------------------------------------------
# Read on the netlist before the tree, so that every budget is written
# against its clock alone; the hand-off file names the reference register
# that the final layout gives.
foreach lib $lib_files(slow) {
    read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design $design_top
read_sdc $sdc_dir/$mode.sdc
write_sdc $work/block_$mode.sdc

# Commands of a written SDC, continuation lines joined, comments dropped and
# reference pins and propagation taken out
proc sdc_commands {path} {
    set file [open $path]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    set commands {}
    foreach line [split $text \n] {
        set line [regsub -all {\s+} [string trim $line] " "]
        if {$line eq "" || [string match "#*" $line] || [string match set_propagated_clock* $line]} {
            continue
        }
        lappend commands [regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line ""]
    }
    return $commands
}

set block   [sdc_commands $work/block_$mode.sdc]
set handoff [sdc_commands $::env(HANDOFF_SDC)]

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------
#         item        commands
set kinds {
          driver      {set_driving_cell set_drive set_input_transition}
          load        {set_load set_fanout_load}
          clocks      {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                       set_clock_groups set_clock_transition}
          budgets     {set_input_delay set_output_delay}
          exceptions  {set_false_path set_max_delay set_min_delay set_multicycle_path}
}

proc commands_of {commands item} {
    set found {}
    foreach command $commands {
        set kind other
        foreach {name names} $::kinds {
            if {[lindex [split $command " "] 0] in $names} {
                set kind $name
            }
        }
        if {$kind eq $item} {
            lappend found $command
        }
    }
    return $found
}

proc left_out {commands others} {
    set left {}
    foreach command $commands {
        if {$command ni $others} {
            lappend left $command
        }
    }
    return $left
}

foreach {item names} [concat $kinds {other {}}] {
    set expected [commands_of $block $item]
    set found    [commands_of $handoff $item]
    if {$item in {driver load}} {
        verdict [expr {![llength $found]}] $item [format "%d commands of the top in the hand-off file%s" \
            [llength $found] [expr {[llength $found] ? ", first '[string range [lindex $found 0] 0 80]'" : ""}]]
        continue
    }
    set missing [left_out $expected $found]
    set extra   [left_out $found $expected]
    set detail [format "%d of %d commands of the block, %d missing, %d not the block's" \
        [expr {[llength $expected] - [llength $missing]}] [llength $expected] [llength $missing] [llength $extra]]
    foreach {label list} [list missing $missing extra $extra] {
        if {[llength $list]} {
            append detail ", first $label '[string range [lindex $list 0] 0 100]'"
        }
    }
    verdict [expr {![llength $missing] && ![llength $extra]}] $item $detail
}

exit [expr {$failures > 0}]
