# ------------------------------------------------------------------------------
# load_liberty.tcl  Timing view as the plain timer reads it
# ------------------------------------------------------------------------------
# Environment: VIEW_LIB. Prints one PASS or FAIL line.

source [file join [file dirname [info script]] .. flow settings.tcl]

read_liberty $::env(VIEW_LIB)
set cells [get_lib_cells -quiet */$design_top]
set pins  [llength [get_lib_pins -quiet */$design_top/*]]
puts "[expr {[llength $cells] == 1 ? "PASS" : "FAIL"}] load [file tail $::env(VIEW_LIB)] read by OpenSTA, $pins pins"
exit [expr {[llength $cells] != 1}]
