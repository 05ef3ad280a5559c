# ------------------------------------------------------------------------------
# hold_causes.tcl  Hold misses by class, with skew and derate shares
# ------------------------------------------------------------------------------
# Environment: HOLD_DB (a database with its tree built, before hold repair),
# HOLD_MODE and HOLD_MARGIN (ps). Times at FF, where nearly every miss lies.
source [file join [file dirname [info script]] .. flow common.tcl]

set mode   $::env(HOLD_MODE)
set margin $::env(HOLD_MARGIN)
read_corner_libraries fast
set ::stage_corners fast
read_db $::env(HOLD_DB)
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set ::clock_tree_built 1
read_constraints $mode
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Shares of a miss
# ------------------------------------------------------------------------------
# Skew is the capture clock's late arrival less the launch clock's early
# arrival at the register pins, derates included; the derate share is what
# the 5% late and early derates add to it; the credit is the reconvergence
# pessimism removed on the shared part of the two clock paths.
proc clock_pin {pin_name} {
    set slash [string last / $pin_name]
    if {$slash < 0} {
        return ""
    }
    get_pins -quiet [string range $pin_name 0 $slash]CLK
}

set endpoints [hold_endpoints $margin]
set table {}
foreach {class label} $hold_classes {
    dict set table $class [dict create count 0 skew {} derate {} credit {} worst "" path ""]
}
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
    set end_name [get_full_name [get_property $path endpoint]]
    if {![dict exists $endpoints $end_name]} {
        error "hold_causes: $end_name is under the margin but has no class"
    }
    set class [dict get $endpoints $end_name class]
    set entry [dict get $table $class]
    dict incr entry count
    set launch  [clock_pin [dict get $endpoints $end_name start]]
    set capture [clock_pin $end_name]
    if {[llength $launch] && [llength $capture]} {
        set late  [get_property $capture arrival_max_rise]
        set early [get_property $launch arrival_min_rise]
        dict lappend entry skew [expr {$late - $early}]
        dict lappend entry derate [expr {$late * (1 - 1 / 1.05) + $early * (1 / 0.95 - 1)}]
    }
    dict lappend entry credit [expr {-1e12 * [$path check_crpr]}]
    set slack [get_property $path slack]
    if {[dict get $entry worst] eq "" || $slack < [dict get $entry worst]} {
        dict set entry worst $slack
        dict set entry path "[dict get $endpoints $end_name start] -> $end_name"
    }
    dict set table $class $entry
}

proc mean {values} {
    if {![llength $values]} {
        return -
    }
    format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

puts [format "hold_causes: mode %s, FF, margin %s ps" $mode $margin]
puts [format "%-13s %9s %9s %9s %9s %9s" class endpoints "skew ps" "derate" "credit" "worst ps"]
set total 0
foreach {class label} $hold_classes {
    set entry [dict get $table $class]
    set worst [expr {[dict get $entry worst] eq "" ? "-" : [format %.1f [dict get $entry worst]]}]
    puts [format "%-13s %9d %9s %9s %9s %9s" $label [dict get $entry count] [mean [dict get $entry skew]] \
        [mean [dict get $entry derate]] [mean [dict get $entry credit]] $worst]
    incr total [dict get $entry count]
}
puts "worst paths:"
foreach {class label} $hold_classes {
    if {[dict get $table $class path] ne ""} {
        puts "  $label: [dict get $table $class path]"
    }
}
if {$total != [dict size $endpoints]} {
    error "hold_causes: $total endpoints classed of [dict size $endpoints]"
}
puts "hold_causes: $total endpoints under the margin"
