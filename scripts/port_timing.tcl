# ------------------------------------------------------------------------------
# port_timing.tcl  Port slacks and clock insertion of the routed block
# ------------------------------------------------------------------------------
# Environment: PORT_MODE, PORT_CORNER (slow, typical or fast), PORT_NETLIST,
# PORT_SPEF and PORT_REPORT, the report written for check_liberty.tcl.

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(THREADS)

set mode   $::env(PORT_MODE)
set corner $::env(PORT_CORNER)
foreach lib $lib_files($corner) {
    read_liberty $lib
}
read_verilog $::env(PORT_NETLIST)
link_design $design_top
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc

# Early and late arrival of a clock's rising edge at a pin
proc rise_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    return [list $early $late]
}

set report [open $::env(PORT_REPORT) w]
puts $report "# mode $mode corner $corner"

# ------------------------------------------------------------------------------
# Reference registers of the port budgets
# ------------------------------------------------------------------------------
# The same choice as the constraints made. A clock that reaches no rising
# register (pix_90 in func120) budgets no port and is left out.
set clock_ports {}
set referenced {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend clock_ports {*}[lmap port [get_property $clock sources] { get_full_name $port }]
    if {[catch {at_mean_arrival $name} words] || "-reference_pin" ni $words} {
        continue
    }
    set pin [lindex $words end]
    lappend referenced $name
    puts $report [format "reference %-10s %10.3f %10.3f %s" $name {*}[rise_arrival $pin $name] [get_full_name $pin]]
}

# ------------------------------------------------------------------------------
# Tree insertion
# ------------------------------------------------------------------------------
# Earliest early and latest late arrival at the sinks of each clock that
# budgets ports
with_output_to_variable text {report_clock_latency -digits 3}
set name ""
foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
        set name ""
    } elseif {[string trim $line] eq "rise -> rise"} {
        set name $clock
    } elseif {$name ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late]} {
        if {$name in $referenced} {
                puts $report [format "insertion %-10s %10.3f %10.3f" $name $early $late]
        }
        set name ""
    }
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
# Setup and hold slack of every data port, and the clock of its budget: the
# launching clock of an input, the capturing clock of an output, '-' for
# a port without one (the resets).
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set direction [get_property $port direction]
    set clock -
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach path_end [find_timing_paths $side $port -path_delay max] {
        set budget [expr {$direction eq "input" ? [$path_end source_clk] : [$path_end target_clk]}]
        if {$budget ne "NULL"} {
            set clock [get_name $budget]
        }
    }
    puts $report [format "port %-18s %-6s %-8s %12s %12s" $name $direction $clock \
        [get_property $port slack_max] [get_property $port slack_min]]
}
close $report
