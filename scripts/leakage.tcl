# ------------------------------------------------------------------------------
# leakage.tcl  Leakage power of a netlist at one corner
# ------------------------------------------------------------------------------

source flow/settings.tcl

set corner $::env(LEAKAGE_CORNER)
set report $::env(LEAKAGE_REPORT)

foreach lib $lib_files($corner) {
    read_liberty $lib
}
read_verilog $::env(LEAKAGE_NETLIST)
link_design $design_top

# The linker makes a black box of a cell that no library holds, and a black
# box has no leakage
set unknown {}
foreach cell [get_cells *] {
    if {[get_property $cell liberty_cell] in {"" NULL}} {
        lappend unknown "[get_full_name $cell] ([get_property $cell ref_name])"
    }
}
if {[llength $unknown]} {
    error "leakage: [llength $unknown] cells have no library cell, first [lindex $unknown 0]"
}

# Leakage needs no activity, but the timer's power report wants a clock; the
# state-dependent tables are taken at its default duty.
set constraints_dir constraints
source $sdc_dir/clocks.sdc

sta::redirect_string_begin
report_power -digits 6
set text [sta::redirect_string_end]

# Group lines: internal, switching, leakage and total power in watts
set groups {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^${group}\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
        error "leakage: no $group line in the power report"
    }
    if {![string is double -strict $leakage]} {
        error "leakage: unparsed $group leakage '$leakage'"
    }
    dict set groups $group $leakage
}

set out [open $report w]
puts $out "# leakage at $corner of $::env(LEAKAGE_NETLIST), mW"
dict for {group leakage} $groups {
    puts $out [format "%-14s %10.4f" $group [expr {$leakage * 1e3}]]
}
close $out
puts [exec cat $report]
