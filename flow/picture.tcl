# ------------------------------------------------------------------------------
# picture.tcl  Layout picture from a DEF
# ------------------------------------------------------------------------------
# Run by OpenROAD with the DEF in PICTURE_DEF and the image in PICTURE_PNG.

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
# The rails and straps hide everything else, so supply nets are never drawn.
# A placement picture shows no metal; a routed one (PICTURE_WIRES=1) shows
# the signal wires on M2 to M7.
set options {}
foreach net {Nets/Power Nets/Ground} {
    lappend options -display_option [list $net false]
}
if {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)} {
    set hidden {M1 M8 M9 V7 V8}
} else {
    set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
