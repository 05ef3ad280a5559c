# ------------------------------------------------------------------------------
# reset_reach.tcl  Logic reached by each synchronized reset within one cycle
# ------------------------------------------------------------------------------

source flow/settings.tcl

set netlist  $::env(REACH_NETLIST)
set classes  $::env(REACH_CLASSES)
set report   $::env(REACH_REPORT)

foreach lib $lib_files(slow) {
    read_liberty $lib
}
read_verilog $netlist
link_design $design_top

# Functional mode: the bypass muxes pass the synchronizers, and every scan
# register loads its D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

proc fail {message} {
    puts "FAIL $message"
    set ::failed 1
}
set failed 0

# ------------------------------------------------------------------------------
# Classes of the register groups, by reading the RTL
# ------------------------------------------------------------------------------
# One line a group: the synchronizer bit, the group pattern and its class.
# kept: state that the specification keeps across that reset.
# cleared: loaded with its reset value by the same reset.
# discarded: contents that nothing uses after that reset.
set class_rules {}
set file [open $classes]
foreach line [split [read $file] \n] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} {
        continue
    }
    if {[llength $line] < 3 || [lindex $line 2] ni {kept cleared discarded}} {
        error "$classes: cannot read '$line'"
    }
    lappend class_rules [lrange $line 0 2]
}
close $file

proc class_of {source group} {
    foreach rule $::class_rules {
        lassign $rule source_pattern group_pattern class
        if {[string match $source_pattern $source] && [string match $group_pattern $group]} {
            return $class
        }
    }
    return unclassed
}

# ------------------------------------------------------------------------------
# Reset sources
# ------------------------------------------------------------------------------
# The last stage of each synchronizer bit, clones included. Each source is
# named domain/bit, for example ring/1 for the pixel reset in the ring domain.
set domains {u_core_reset_sync core u_pixel_reset_sync pixel u_ring_reset_sync ring}
set sources [dict create]
foreach cell [get_cells -hierarchical u_clocks.u_*_reset_sync*] {
    set name [get_full_name $cell]
    if {![regexp {^u_clocks\.(u_[a-z]+_reset_sync)\.g_reset\.g_bit\[(\d+)\]\.stage_q\[1\]} $name -> sync bit]} {
        continue
    }
    if {![dict exists $domains $sync]} {
        fail "synchronizer $sync is not known"
        continue
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $output] != 1} {
        fail "$name has [llength $output] outputs"
        continue
    }
    # Active low: an inverting output carries 1 under reset
    set asserted [expr {[get_property $output lib_pin_name] eq "QN" ? 1 : 0}]
    dict lappend sources "[dict get $domains $sync]/$bit" [list $output $asserted]
}
if {[dict size $sources] < 10} {
    fail "only [dict size $sources] synchronizer bits found: [dict keys $sources]"
}

# A held register copies its synchronizer's last stage at each edge, so in
# the cycle in which the reset input falls it still holds the released
# level, and the timer stops at the gates that it holds.
set held_registers 0
foreach cell [get_cells -hierarchical u_clocks.u_*_reset_sync*] {
    if {[regexp {\.held_q} [get_full_name $cell]]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set_case_analysis [expr {[get_property $output lib_pin_name] eq "QN" ? 0 : 1}] $output
        incr held_registers
    }
}
puts "held registers $held_registers"

# ------------------------------------------------------------------------------
# Endpoints and their value under each reset
# ------------------------------------------------------------------------------
proc endpoint_kind {pin} {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set port [get_property $pin lib_pin_name]
    if {[string match ICG* $master]} {
        return gate_$port
    }
    if {[string match fake* $master]} {
        return macro
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        return register_$port
    }
    return other_$port
}

proc group_of {pin} {
    set name [get_full_name [get_cells -of_objects $pin]]
    set name [regsub {\$_.*$} $name {}]
    set name [regsub {_\d+$} $name {}]
    regsub -all {\[\d+\]} $name {[*]}
}

set out [open $report w]
puts $out [format "%-9s %-58s %-14s %-6s %5s  %s" source group kind value count class]
set faults 0
dict for {source outputs} $sources {
    set pins {}
    foreach output $outputs {
        lappend pins [lindex $output 0]
    }
    set endpoints [sta::get_fanout -from $pins -flat -endpoints_only]
    foreach output $outputs {
        lassign $output pin value
        set_case_analysis $value $pin
    }

    # The timer also stops at the gates that a held register holds. Those
    # pins are counted, not classed.
    set rows [dict create]
    set stopped 0
    foreach endpoint $endpoints {
        if {[get_property $endpoint direction] ne "input"} {
            continue
        }
        if {[string match other_* [endpoint_kind $endpoint]]} {
            incr stopped
            continue
        }
        set key [list [group_of $endpoint] [endpoint_kind $endpoint] [sta::pin_sim_logic_value $endpoint]]
        dict incr rows $key
    }
    foreach key [lsort [dict keys $rows]] {
        lassign $key group kind value
        set class [class_of $source $group]
        # The reset's assertion is asynchronous, so it can change any pin that
        # it reaches in mid-cycle. A group that keeps state across that reset
        # must not be reached at all.
        set verdict $class
        if {$class eq "unclassed"} {
            fail "$source reaches $group ($kind), which has no class"
        } elseif {$class eq "kept"} {
            set verdict "kept FAULT"
            incr faults
        }
        puts $out [format "%-9s %-58s %-14s %-6s %5d  %s" $source $group $kind $value [dict get $rows $key] $verdict]
    }
    puts $out [format "%-9s %-58s %-14s %-6s %5d  %s" $source "(held at gates)" - - $stopped -]
    foreach output $outputs {
        unset_case_analysis [lindex $output 0]
    }
}
close $out

puts "sources [dict size $sources] faults $faults"
if {$faults > 0} {
    fail "$faults register groups that keep state are reached by a reset's assertion (see $report)"
}
if {$failed} {
    exit 1
}
