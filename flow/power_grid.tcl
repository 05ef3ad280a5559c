# ------------------------------------------------------------------------------
# power_grid.tcl  Supply grid from the rails to the top layers
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage 2_scan_swap

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -followpins
foreach {layer width pitch offset} $grid_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
set lower M5
foreach {layer width pitch offset} [lrange $grid_straps 4 end] {
    set cut_pitch [dict_get_or $grid_cut_pitch $lower ""]
    if {$cut_pitch eq ""} {
        add_pdn_connect -grid core -layers [list $lower $layer]
    } else {
        add_pdn_connect -grid core -layers [list $lower $layer] -cut_pitch $cut_pitch
    }
    set lower $layer
}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# M5 straps run across every macro and land on its M4 supply pins.
lassign [lrange $grid_straps 0 3] layer width pitch offset
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $ram_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer $layer -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# The FIFO macros stand at the die's edges, 8.4 um wide, where one thin M5
# strap of the plain pitch fed each of them and the static drop reached 2.9%.
# They get denser, wider M5 straps, which join the core grid's M6 straps.
define_pdn_grid -name fifo_macros -voltage_domains CORE -macro -cells $fifo_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
foreach {layer width pitch offset} $fifo_grid_straps {
    add_pdn_stripe -grid fifo_macros -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid fifo_macros -layers {M4 M5}
add_pdn_connect -grid fifo_macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 3_power_grid
