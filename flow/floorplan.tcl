# ------------------------------------------------------------------------------
# floorplan.tcl  Outline, rows, macros, keep-outs, pins and taps
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_libraries
read_verilog $run_dir/synth.v
link_design $design_top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [dict_get_or $scan_twins [$master getName] ""]
    if {$twin ne "" && ![is_scan_excluded [$inst getName]]} {
        set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_area   [expr {($cell_area * $placed_cell_growth + $macro_area) / $core_utilization}]
set core_height [snap_up [expr {sqrt($core_area / $core_aspect)}] $core_grid_y]
set core_width  [snap_up [expr {$core_aspect * $core_height}] $core_grid_x]
if {[llength $core_frozen_size]} {
    puts [format "floorplan: sizing gives %.2f x %.2f um, frozen outline kept" $core_width $core_height]
    lassign $core_frozen_size core_width core_height
}

# The macro row must fit across the core with its centre channel
set rams       [lsort [get_macros fakeram_256x128]]
set ram_master [[ord::get_db] findMaster fakeram_256x128]
set ram_width  [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set row_least  [expr {[llength $rams] * $ram_width + ([llength $rams] / 2 + 1) * $macro_channel}]
if {$core_width < $row_least} {
    puts "floorplan: core widened from $core_width to fit the macro row"
    set core_width [snap_up $row_least $core_grid_x]
}
if {$core_height - $ram_height < $logic_band_min} {
    error "floorplan: logic band of [expr {$core_height - $ram_height}] um is under $logic_band_min um"
}

# A derivative's die must stay within its goal
set die_area [expr {($core_width + 2 * $core_margin) * ($core_height + 2 * $core_margin)}]
if {[info exists floorplan_die_max] && $die_area > $floorplan_die_max} {
    error [format "floorplan: die of %.0f um2 is over the goal of %.0f um2" $die_area $floorplan_die_max]
}

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan \
    -die_area  [list 0 0 [expr {$core_urx + $core_margin}] [expr {$core_ury + $core_margin}]] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] \
    -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

# ------------------------------------------------------------------------------
# Macro row
# ------------------------------------------------------------------------------
# Each pair faces across a channel: the west macro mirrored (pins east), the
# east one upright (pins west). The window banks fill pairs from the west
# edge. The table banks fill pairs from the east edge, and an odd one left
# over faces the centre channel, which takes the remaining width.
set window [lsort [lsearch -all -inline $rams u_window.*]]
set tables [lsort [lsearch -all -inline $rams u_tables.*]]

set x $core_llx
foreach {west east} $window {
    place_macro -macro_name $west -location [list $x $core_lly] -orientation MY
    set x [expr {$x + $ram_width + $macro_channel}]
    place_macro -macro_name $east -location [list $x $core_lly] -orientation R0
    set x [expr {$x + $ram_width}]
}
set window_east $x

set x $core_urx
set pairs [expr {[llength $tables] / 2 * 2}]
foreach {outer inner} [lreverse [lrange $tables end-[expr {$pairs - 1}] end]] {
    set x [expr {$x - $ram_width}]
    place_macro -macro_name $outer -location [list $x $core_lly] -orientation R0
    set x [expr {$x - $macro_channel - $ram_width}]
    place_macro -macro_name $inner -location [list $x $core_lly] -orientation MY
}
if {[llength $tables] % 2} {
    set x [expr {$x - $ram_width}]
    place_macro -macro_name [lindex $tables 0] -location [list $x $core_lly] -orientation R0
}
set centre_channel [expr {$x - $window_east}]
puts [format "floorplan: centre channel %.2f um" $centre_channel]
if {$centre_channel < $macro_channel} {
    error "floorplan: centre channel of $centre_channel um is under $macro_channel um"
}

# FIFO macros above the row at the side edges, pins towards the core
set fifo_y  [snap_up [expr {$core_lly + $ram_height + $fifo_gap}] $core_grid_y]
set fifo_master [[ord::get_db] findMaster fakeregfile_64x64]
set fifo_width  [expr {double([$fifo_master getWidth]) / $dbu}]
foreach fifo [get_macros fakeregfile_64x64] {
    if {[string match u_ingress.* $fifo]} {
        place_macro -macro_name $fifo -location [list $core_llx $fifo_y] -orientation MY
    } else {
        place_macro -macro_name $fifo -location [list [expr {$core_urx - $fifo_width}] $fifo_y] -orientation R0
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
# Keep-outs and taps
# ------------------------------------------------------------------------------
# Rows are cut back by the halo round every macro, which keeps cells off the
# macro pins' first tracks.
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set centre_x  [expr {($core_llx + $core_urx) / 2}]
set die_urx   [expr {$core_urx + $core_margin}]
set die_ury   [expr {$core_ury + $core_margin}]

place_pin -pin_name [lindex $pins_north_centre 0] -layer $pin_layer_ns \
    -location [list $centre_x $die_ury] -force_to_die_boundary
set south_centre_x [expr {$window_east + $centre_channel / 2}]
foreach pin $pins_south_centre offset {-1.0 1.0} {
    place_pin -pin_name $pin -layer $pin_layer_ns \
        -location [list [expr {$south_centre_x + $offset}] 0] -force_to_die_boundary
}

set west_end [expr {$centre_x - 2.0}]
set east_end [expr {$centre_x + 2.0}]
if {[info exists ::env(PIN_TEMPLATE)] && $::env(PIN_TEMPLATE) ne ""} {
    # A speed grade takes every pin where the released floorplan has it, so
    # that either grade fits one spot of the chip. The pin placer's choice
    # depends on the netlist and would move whole groups.
    foreach {name layer width height x y status} [template_pins $::env(PIN_TEMPLATE)] {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        if {$status eq "PLACED"} {
            foreach bpin [[$block findBTerm $name] getBPins] {
                $bpin setPlacementStatus PLACED
            }
        }
    }
} else {
    # Where the settings ask, the south group stays east of the pixel clock
    # pins, as release 1.0's pin placer put it, so that the edge keeps its
    # order on a narrower die
    set south_region "bottom:*"
    if {[info exists pins_south_after_centre] && $pins_south_after_centre} {
        set south_region "bottom:[expr {$south_centre_x + 2.0}]-$core_urx"
    }
    foreach {patterns region} [list \
            $pins_north_west "top:$core_llx-$west_end" \
            $pins_north_east "top:$east_end-$core_urx" \
            $pins_west       "left:*" \
            $pins_east       "right:*" \
            $pins_south      $south_region] {
        set names [port_bits $patterns]
        set_io_pin_constraint -region $region -pin_names $names
        set_io_pin_constraint -group -order -pin_names $names
    }
    place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns
}

save_stage 1_floorplan
