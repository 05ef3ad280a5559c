# ------------------------------------------------------------------------------
# check_liberty.tcl  Timing view held to the routed block's port timing
# ------------------------------------------------------------------------------
# Environment: VIEW_LIB, VIEW_MODE, VIEW_CORNER, PORT_REPORT (port_timing.tcl
# on the routed block in the same mode and corner), VIEW_NETLIST (the routed
# netlist, for its port declarations) and VIEW_WORK, a scratch folder.
# Prints one PASS or FAIL line per item and exits 1 if any item fails.

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(THREADS)

set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set work   $::env(VIEW_WORK)
set view   ${mode}_$corner
file mkdir $work/constraints
set failures 0

proc verdict {ok item detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $::view/$item $detail"
    if {!$ok} {
        incr ::failures
    }
}

# ------------------------------------------------------------------------------
# Routed block
# ------------------------------------------------------------------------------
set references {}
set insertion  {}
set flat_ports {}
set file [open $::env(PORT_REPORT)]
while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        reference { dict set references [lindex $words 1] [lrange $words 2 3] }
        insertion { dict set insertion [lindex $words 1] [lrange $words 2 3] }
        port      { dict set flat_ports [lindex $words 1] [lrange $words 2 5] }
        "#"       {}
        default   { error "$::env(PORT_REPORT): unread line '$line'" }
    }
}
close $file
if {![dict size $references] || ![dict size $flat_ports]} {
    error "$::env(PORT_REPORT) holds no references or no ports"
}

# ------------------------------------------------------------------------------
# Wrapper
# ------------------------------------------------------------------------------
# The view as one instance with the block's ports. For each clock that
# budgets ports, a buffer off the clock port stands for the outside tree:
# it gets the latency of the block's reference register, so the top's
# registers run at the block's mean arrival, as the budgets assume.
set declarations {}
set port_names {}
set file [open $::env(VIEW_NETLIST)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
        lappend declarations $line
        lappend port_names $name
    } elseif {[regexp {^\s*(wire|assign|[A-Za-z]\S*_ASAP7)} $line]} {
        break
    }
}
close $file

set wrapper [open $work/wrapper.v w]
puts $wrapper "module ${design_top}_wrapper ([join $port_names {, }]);"
puts $wrapper [join $declarations \n]
foreach clock [dict keys $references] {
    puts $wrapper " wire outside_$clock;"
    puts $wrapper " $clock_delay_buffer u_outside_$clock (.A($clock), .Y(outside_$clock));"
}
puts $wrapper " $design_top u_block ([join [lmap name $port_names { string cat . $name ( $name ) }] {, }]);"
puts $wrapper "endmodule"
close $wrapper

foreach lib $lib_files($corner) {
    read_liberty $lib
}
read_liberty $::env(VIEW_LIB)
read_verilog $work/wrapper.v
link_design ${design_top}_wrapper
verdict [expr {[llength [get_cells u_block]] == 1}] link "[file tail $::env(VIEW_LIB)] linked as u_block"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The block's own constraints, less the pixel mux's case analysis on
# internal pins and the procedures that pick reference registers, both of
# which need the netlist that the view hides. The derates are in the view's
# arcs already.
foreach path [glob constraints/*.sdc] {
    set source [open $path]
    set text [read $source]
    close $source
    set copy [open $work/constraints/[file tail $path] w]
    foreach line [split $text \n] {
        if {![regexp {^\s*source\s+\S*(pixel_mux\.sdc|/sdc\.tcl)\s*$} $line]} {
            puts $copy $line
        }
    }
    close $copy
}

# A speed grade's folder sets its period and then reads the copies above
set view_sdc_dir $work/constraints
if {[file normalize $sdc_dir] ne [file normalize constraints]} {
    set view_sdc_dir $work/constraints/[file tail $sdc_dir]
    file mkdir $view_sdc_dir
    foreach path [glob $sdc_dir/*.sdc] {
        file copy -force $path $view_sdc_dir
    }
}

proc at_mean_arrival {clock} {
    list -clock $clock -reference_pin [get_pins u_outside_$clock/Y]
}
read_sdc $view_sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

proc rise_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    return [list $early $late]
}

dict for {clock arrival} $references {
    lassign $arrival early late
    set from [get_pins u_outside_$clock/A]
    set to   [get_pins u_outside_$clock/Y]
    lassign [rise_arrival $from $clock] port_early port_late
    set_assigned_delay -cell -min -from $from -to $to [expr {$early - $port_early}]
    set_assigned_delay -cell -max -from $from -to $to [expr {$late - $port_late}]
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
# A port agrees within 2% of its clock's period or 5 ps, whichever is
# larger. Ports without a clock (the resets) take the fastest clock's.
set fastest [tcl::mathfunc::min {*}[lmap clock [all_clocks] { get_property $clock period }]]
proc tolerance {clock} {
    set period [expr {$clock eq "-" ? $::fastest : [get_property [get_clocks $clock] period]}]
    expr {max(5.0, 0.02 * $period)}
}

set groups {setup {} hold {} clock_to_output {} reset {}}
dict for {name flat} $flat_ports {
    lassign $flat direction clock setup hold
    set port [get_ports $name]
    set late  [get_property $port slack_max]
    set early [get_property $port slack_min]
    if {[string match rst_* $name]} {
        set checks [list reset $late $setup reset $early $hold]
    } elseif {$direction eq "input"} {
        set checks [list setup $late $setup hold $early $hold]
    } else {
        set checks [list clock_to_output $late $setup clock_to_output $early $hold]
    }
    foreach {group view_slack flat_slack} $checks {
        if {$view_slack eq "INF" || $flat_slack eq "INF"} {
            set difference [expr {$view_slack eq $flat_slack ? 0.0 : "Inf"}]
        } else {
            set difference [expr {abs($view_slack - $flat_slack)}]
        }
        dict lappend groups $group [list $difference [tolerance $clock] $name $flat_slack $view_slack]
    }
}

dict for {group entries} $groups {
    set timed [llength [lsearch -all -inline -not -index 3 $entries INF]]
    set worst [lindex $entries 0]
    foreach entry $entries {
        lassign $entry difference limit
        if {$difference / $limit > [lindex $worst 0] / [lindex $worst 1]} {
            set worst $entry
        }
    }
    set over {}
    foreach entry $entries {
        if {[lindex $entry 0] > [lindex $entry 1]} {
            lappend over [lindex $entry 2]
        }
    }
    if {![llength $entries]} {
        verdict 0 $group "no port"
        continue
    }
    lassign $worst difference limit name flat_slack view_slack
    verdict [expr {![llength $over]}] $group [format \
        "%d checks (%d timed), %d off, worst %.1f ps at %s (block %.1f, view %.1f, limit %.1f)%s" \
        [llength $entries] $timed [llength $over] $difference $name $flat_slack $view_slack $limit \
        [expr {[llength $over] ? ", first [lrange [lsort -unique $over] 0 2]" : ""}]]
}

# ------------------------------------------------------------------------------
# Tree insertion
# ------------------------------------------------------------------------------
# The view's clock pins carry the tree's earliest and latest arrival, which
# the timer adds at the pin.
with_output_to_variable text {report_clock_latency -include_internal_latency -digits 3}
set view_insertion {}
set name ""
foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
        set name ""
    } elseif {[string trim $line] eq "rise -> rise"} {
        set name $clock
    } elseif {$name ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late]} {
        dict set view_insertion $name [list $early $late]
        set name ""
    }
}
dict for {clock flat} $insertion {
    set limit [tolerance $clock]
    if {![dict exists $view_insertion $clock]} {
        verdict 0 insertion/$clock "no latency reported at the view's clock pin"
        continue
    }
    lassign $flat flat_early flat_late
    lassign [dict get $view_insertion $clock] view_early view_late
    verdict [expr {abs($view_early - $flat_early) <= $limit && abs($view_late - $flat_late) <= $limit}] \
        insertion/$clock [format "earliest %.1f, latest %.1f ps (block %.1f, %.1f; limit %.1f)" \
        $view_early $view_late $flat_early $flat_late $limit]
}

exit [expr {$failures > 0}]
