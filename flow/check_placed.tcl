# ------------------------------------------------------------------------------
# check_placed.tcl  Constraints, macros and supplies of the placement
# ------------------------------------------------------------------------------
# Runs once for each mode, named in CHECK_MODE. Macros and supplies are
# checked with the main mode.

source [file join [file dirname [info script]] common.tcl]

open_stage 6_placed
set block [ord::get_db_block]
set failures 0

proc verdict {ok item detail} {
    if {$ok} {
        puts "PASS $item $detail"
    } else {
        puts "FAIL $item $detail"
        incr ::failures
    }
}

# ------------------------------------------------------------------------------
# Constraints, mode by mode
# ------------------------------------------------------------------------------
set mode $::env(CHECK_MODE)

utl::teeStringBegin
read_constraints $mode
set text [utl::teeStringEnd]
set warnings [regexp -all -inline {\[(?:WARNING|ERROR) STA-\d+\][^\n]*} $text]
verdict [expr {![llength $warnings]}] constraints/$mode "[llength $warnings] warnings while reading"

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set text [utl::teeStringEnd]
foreach {item pattern} {
    unconstrained {There (?:are|is) (\d+) unconstrained endpoint}
    unclocked     {There (?:are|is) (\d+) unclocked register}
    loops         {There (?:are|is) (\d+) combinational loop}
} {
    set count 0
    regexp $pattern $text -> count
    if {$item ne "unclocked" || $count == 0} {
        verdict [expr {$count == 0}] $item/$mode "$count found"
        continue
    }

    # Spare flops have their clocks tied low, so they are left out
    set listed {}
    regexp {unclocked register/latch pins?\.\n((?:  \S+\n?)*)} $text -> listed
    set pins [regexp -all -inline {\S+} $listed]
    if {[llength $pins] != $count} {
        verdict 0 $item/$mode "$count found, [llength $pins] of them listed"
        continue
    }
    set others [lsearch -all -inline -not -glob $pins spare_*]
    verdict [expr {![llength $others]}] $item/$mode \
        "[llength $others] found, [expr {$count - [llength $others]}] spare flops tied off"
}

# Setup slack of the mode on estimated wires, for the record
estimate_parasitics -placement
puts [format "INFO slack/%s worst setup %.1f ps, total negative %.1f ps" $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

if {$mode ne [lindex $modes 0]} {
    exit [expr {$failures > 0}]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    lassign [$inst getOrigin] x y
    set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
    set placed  [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
    set overlap ""
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            set overlap $other
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    verdict [expr {$inside && $on_grid && $placed && $overlap eq ""}] macro/$name \
        "placed $placed inside $inside on_grid $on_grid overlap {$overlap}"
}

utl::teeStringBegin
check_placement
set text [utl::teeStringEnd]
set faults [regexp -all -inline {\[(?:WARNING|ERROR) DPL-\d+\][^\n]*} $text]
verdict [expr {![llength $faults]}] placement "[llength $faults] faults"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                incr open_pins
            }
        }
    }
}
verdict [expr {$open_pins == 0}] supply_pins "$open_pins unconnected"

foreach net {VDD VSS} {
    utl::teeStringBegin
    set ok [expr {![catch {check_power_grid -net $net}]}]
    set text [utl::teeStringEnd]
    verdict [expr {$ok && ![regexp {PSM-00(?:39|38|69)|unconnected|floating} $text]}] grid/$net "power grid check"
}

exit [expr {$failures > 0}]
