# ------------------------------------------------------------------------------
# clock_insertion.tcl  Clock arrival at registers and SRAMs
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set mode     $::env(INSERTION_MODE)
set corner   $::env(INSERTION_CORNER)
set tag      [dict get $view_corners $corner]
set failures 0

if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

proc failure {item detail} {
    puts "FAIL $item $detail"
    incr ::failures
}

# ------------------------------------------------------------------------------
# Layout at one corner
# ------------------------------------------------------------------------------
# One corner a session, so that no arrival mixes the libraries of two corners.
# The kit has one set of extraction rules, so every corner reads the same
# parasitics.
foreach lib $lib_files($corner) {
    read_liberty $lib
}
read_db $::env(INSERTION_DB)
read_spef $::env(INSERTION_SPEF)
set ::clock_tree_built 1
read_sdc [file join $::env(INSERTION_CONSTRAINTS) $mode.sdc]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Clocks and sinks by mode
# ------------------------------------------------------------------------------
# In a refresh mode only the selected refresh clock passes the glitch-free
# mux. The other reaches the tree only through a gate held off, and its own
# sinks are the mux's enable registers, which are left out like clock gates.
set mode_clocks {
    func120 {core_clk {registers srams} pix_120 {registers srams} ring_clk {registers}}
    func90  {core_clk {registers srams} pix_90 {registers srams} ring_clk {registers}}
    shift   {scan_clk {registers srams}}
}
set clock_ports {core_clk pix_120 pix_90 ring_clk scan_clk}

# ------------------------------------------------------------------------------
# Entry pins
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

puts "clock_insertion $mode $tag"
puts [format "%-10s %-6s %9s %9s" pin layer x_um y_um]
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        failure pin/$port "no pin in the layout"
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts [format "%-10s %-6s %9.3f %9.3f" $port [[$box getTechLayer] getName] $x $y]
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
# The arrival of a sink is midway between its early and late arrival of the
# rising edge, which takes the 5% derates out and is the point from which
# the port budgets count.
puts [format "%-10s %-10s %6s %8s %8s %8s" clock sinks count mean_ps min_ps max_ps]

# An SRAM with a write and a read clock counts as a register once, so its
# clock pins are collected from the macros themselves.
set sram_clock_pins {}
foreach master $sram_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                lappend sram_clock_pins $pin
            }
        }
    }
}

foreach {clock groups} [dict get $mode_clocks $mode] {
    if {![llength [get_clocks -quiet $clock]]} {
        failure $clock/$mode/$tag "section missing: the constraints define no $clock"
        continue
    }
    set sinks {registers {} srams {}}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master ni $sram_masters && ![string match $pixel_mux.* [get_full_name $pin]]} {
            dict lappend sinks registers $pin
        }
    }
    dict set sinks srams $sram_clock_pins

    set arrivals {registers {} srams {}}
    set pattern "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)"
    dict for {group pins} $sinks {
        foreach pin $pins {
            with_output_to_variable text [list report_arrival -digits 3 $pin]
            if {[regexp $pattern $text -> early late]} {
                dict lappend arrivals $group [expr {($early + $late) / 2.0}]
            } elseif {$group eq "registers"} {
                failure $clock/$mode/$tag "no rising arrival at [get_full_name $pin]"
            }
        }
    }

    foreach group {registers srams} {
        set times [dict get $arrivals $group]
        if {![llength $times]} {
            if {$group in $groups} {
                failure $clock/$mode/$tag/$group "section missing: no sink reached"
            } else {
                puts [format "%-10s %-10s %6d %8s %8s %8s" $clock $group 0 - - -]
            }
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "%-10s %-10s %6d %8.1f %8.1f %8.1f" $clock $group [llength $times] $mean \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
}

if {$failures} {
    exit 1
}
puts "end $mode $tag"
exit 0
