# ------------------------------------------------------------------------------
# eco_mux_handover.tcl  Pixel mux hand-over through busy registers
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set base_dir $::env(ECO_BASE_DIR)
read_corner_libraries {slow fast}
read_db $base_dir/final.odb
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set ::stage_corners {slow fast}
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $run_dir/reports

# ------------------------------------------------------------------------------
# Synthesized netlist of the patched RTL
# ------------------------------------------------------------------------------
# Cells, their masters and pin nets, and the driver of every net, read from
# the flat netlist that synthesis writes
proc read_netlist {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set cells   [dict create]
    set drivers [dict create]
    foreach {- master name body} [regexp -all -inline -- \
            {(\w+)\s+\\?(\S+)\s*\(([^;]*?)\);} $text] {
        if {$master in {module input output wire assign}} {
            continue
        }
        set pins [dict create]
        foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*\\?([^()\s]*)\s*\)} $body] {
            dict set pins $pin $net
        }
        dict set cells $name [dict create master $master pins $pins]
        foreach pin [output_pins $master] {
            if {[dict exists $pins $pin]} {
                dict set drivers [dict get $pins $pin] [list $name $pin]
            }
        }
    }
    return [list $cells $drivers]
}

proc output_pins {master} {
    if {[dict exists $::output_pin_cache $master]} {
        return [dict get $::output_pin_cache $master]
    }
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master eq "NULL"} {
        error "eco: no master $master"
    }
    set pins {}
    foreach mterm [$db_master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
            lappend pins [$mterm getName]
        }
    }
    dict set ::output_pin_cache $master $pins
    return $pins
}
set output_pin_cache [dict create]

proc is_register_master {master} {
    regexp {^(DFF|SDF|ICG|fake)} $master
}

lassign [read_netlist $::env(ECO_NETLIST)] synth_cells synth_drivers
puts "eco: [dict size $synth_cells] cells in the synthesized netlist"

proc synth_master {name} {
    dict get $::synth_cells $name master
}

proc synth_pin {name pin} {
    dict get $::synth_cells $name pins $pin
}

# ------------------------------------------------------------------------------
# Database edits
# ------------------------------------------------------------------------------
# The database keeps the brackets of a name escaped, as the netlist writer
# prints them
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_instance {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is unconnected"
    }
    return $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

# A new cell starts at its anchor's place and is legalized beside it
proc add_cell {name master anchor connections} {
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $db_master $name]
    $inst setOrient R0
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend ::eco_added $name
    return $inst
}

# Logic left without a load once the change has taken its pins, swept back
# to the nets that still have loads
proc sweep_unloaded {nets} {
    set block [ord::get_db_block]
    while {[llength $nets]} {
        set next {}
        foreach net [lsort -unique $nets] {
            if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} {
                continue
            }
            set driver ""
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                } elseif {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$loads} {
                continue
            }
            if {$driver ne ""} {
                set inst [$driver getInst]
                if {[is_register_master [[$inst getMaster] getName]]} {
                    error "eco: register [$inst getName] lost every load"
                }
                foreach iterm [$inst getITerms] {
                    set input [$iterm getNet]
                    if {[$iterm isInputSignal] && $input ne "NULL"} {
                        $iterm disconnect
                        lappend next $input
                    }
                }
                lappend ::eco_removed [$inst getName]
                odb::dbInst_destroy $inst
            }
            lappend ::eco_nets_removed [$net getName]
            odb::dbNet_destroy $net
        }
        set nets $next
    }
}

# Pins, masters and places of each signal net, to find the nets that the
# change touched
proc net_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

set old_shapes [net_shapes]
set old_places {}
foreach inst [$block getInsts] {
    dict set old_places [$inst getName] [$inst getLocation]
}
set eco_added        {}
set eco_removed      {}
set eco_nets_removed {}

remove_fillers
global_route -start_incremental

# An input port is taken after the buffer that the flow put on it, so that
# no new logic meets the port directly
proc port_buffer_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco: net $port of the cone has no driver and no port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [pin_net $inst Y]
        }
    }
    error "eco: port $port has no buffer"
}

# ------------------------------------------------------------------------------
# New registers
# ------------------------------------------------------------------------------
# Each side gains the registers that synthesis names select_seen*_q and
# busy*_q, with their masters, on the clock net of that side's enable
# registers and beside them.
set mux u_clocks.u_pix_gfmux
proc synth_register {stage} {
    set found {}
    foreach name [dict keys $::synth_cells] {
        if {[string first "$::mux.$stage\$" $name] == 0} {
            lappend found $name
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers $::mux.$stage in the synthesized netlist"
    }
    return [lindex $found 0]
}

foreach stage {select_seen busy} {
    foreach side {0 1} {
        set name [synth_register $stage${side}_q]
        set master [synth_master $name]
        set anchor [find_instance [synth_register enable${side}_sync_q]]
        set connections [list CLK [pin_net $anchor CLK]]
        foreach {pin net} [dict get $synth_cells $name pins] {
            if {$pin in [output_pins $master]} {
                lappend connections $pin [new_net [db_name $mux.$stage${side}_[string tolower $pin]]]
            }
        }
        add_cell [db_name $name] $master $anchor $connections
    }
}

# ------------------------------------------------------------------------------
# Next states
# ------------------------------------------------------------------------------
# The next state of the eight registers is taken from the synthesized netlist:
# their cones of logic back to registers and ports are copied under new
# names, once for cells that two cones share, and the old cones are swept
# once they have no load.
proc copy_cones {roots} {
    set nets  [dict create]
    set cells {}
    foreach {register pin} $roots {
        set front [list [synth_pin $register $pin]]
        while {[llength $front]} {
            set net  [lindex $front end]
            set front [lrange $front 0 end-1]
            if {[dict exists $nets $net]} {
                continue
            }
            if {![dict exists $::synth_drivers $net]} {
                dict set nets $net [port_buffer_net $net]
                continue
            }
            lassign [dict get $::synth_drivers $net] cell cell_pin
            set master [synth_master $cell]
            if {[is_register_master $master]} {
                dict set nets $net [pin_net [find_instance $cell] $cell_pin]
                continue
            }
            dict set nets $net [new_net [db_name eco4_[string trim $net _]]]
            lappend cells $cell
            dict for {input input_net} [dict get $::synth_cells $cell pins] {
                if {$input ni [output_pins $master]} {
                    lappend front $input_net
                }
            }
        }
    }
    set anchor [find_instance [lindex $roots 0]]
    foreach cell $cells {
        set connections {}
        dict for {cell_pin net} [dict get $::synth_cells $cell pins] {
            lappend connections $cell_pin [dict get $nets $net]
        }
        add_cell [db_name eco4_[string trim $cell _]] [synth_master $cell] $anchor $connections
    }
    set old {}
    foreach {register pin} $roots {
        set iterm [[find_instance $register] findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            lappend old [$iterm getNet]
            $iterm disconnect
        }
        $iterm connect [dict get $nets [synth_pin $register $pin]]
    }
    sweep_unloaded $old
    return [llength $cells]
}

set roots {}
foreach stage {select_seen0_q enable0_sync_q enable0_q busy0_q select_seen1_q enable1_sync_q enable1_q busy1_q} {
    lappend roots [synth_register $stage] D
}
puts "eco: [copy_cones $roots] cells copied for the next states of the mux registers"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Beside their anchors the new cells sat under standing M2 wires, and the
# router moved standing nets to reach their pins. They go instead to the
# nearest stack of rows that holds no standing cell and no standing wire or
# via on M1 or M2, two sites apart.
set anchors {}
foreach stage {enable0_sync_q enable0_q enable1_sync_q enable1_q} {
    lappend anchors [find_instance [synth_register $stage]]
}
set ax 0.0
set ay 0.0
foreach inst $anchors {
    lassign [$inst getLocation] x y
    set ax [expr {$ax + $x / double([llength $anchors])}]
    set ay [expr {$ay + $y / double([llength $anchors])}]
}
set search [expr {40 * $dbu}]
set sx0 [expr {$ax - $search}]
set sx1 [expr {$ax + $search}]
set sy0 [expr {$ay - $search}]
set sy1 [expr {$ay + $search}]

# Rows near the mux as {x0 y0 x1 y1 orient site}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $sy0 && [$box yMin] < $sy1 && [$box xMax] > $sx0 && [$box xMin] < $sx1} {
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$row getOrient] [[$row getSite] getWidth]]
    }
}
set rows [lsort -integer -index 1 $rows]
lassign [lindex $rows 0] - row_y0 - row_y1 - site_width

# Standing cells, and wires and vias on M1 and M2 grown by the M2 pitch
set pitch [[[ord::get_db_tech] findLayer M2] getPitch]
set boxes {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $sx0 && [$box xMin] < $sx1 && [$box yMax] > $sy0 && [$box yMin] < $sy1} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set itr   [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [[$shape getVia] getTechVia]
            }
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M1 M2}} {
                continue
            }
        } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
            continue
        }
        if {[$shape xMax] > $sx0 && [$shape xMin] < $sx1 && [$shape yMax] > $sy0 && [$shape yMin] < $sy1} {
            lappend boxes [list [expr {[$shape xMin] - $pitch}] [expr {[$shape yMin] - $pitch}] \
                [expr {[$shape xMax] + $pitch}] [expr {[$shape yMax] + $pitch}]]
        }
    }
}

# Area of the new cells: four rows, each as long as a quarter of the cells
# with their gaps and three of the widest cell to spare
set gap [expr {2 * $site_width}]
set new_insts {}
set cells_length 0
foreach name $eco_added {
    set inst [$block findInst $name]
    lappend new_insts [list $inst [[$inst getMaster] getWidth]]
    set cells_length [expr {$cells_length + [[$inst getMaster] getWidth] + $gap}]
}
set new_insts [lsort -integer -decreasing -index 1 $new_insts]
set n_rows 4
set width [expr {int(ceil(double($cells_length) / $n_rows)) + 3 * [lindex $new_insts 0 1]}]
set sites [expr {int(ceil(double($width) / $site_width))}]

# Nearest clear area, on rows that lie on top of each other with one site grid
set area {}
set best inf
for {set first 0} {$first + $n_rows <= [llength $rows]} {incr first} {
    set stack [lrange $rows $first [expr {$first + $n_rows - 1}]]
    lassign [lindex $stack 0] left bottom right
    set top $bottom
    set stacked 1
    foreach row $stack {
        lassign $row rx0 ry0 rx1 ry1
        if {$ry0 != $top || $rx0 != $left} {
            set stacked 0
            break
        }
        set top $ry1
        set right [expr {min($right, $rx1)}]
    }
    if {!$stacked} {
        continue
    }
    for {set x [expr {$left + $site_width}]} {$x + ($sites + 1) * $site_width <= $right} {incr x $site_width} {
        set x1 [expr {$x + $sites * $site_width}]
        set distance [expr {hypot(($x + $x1) / 2.0 - $ax, ($bottom + $top) / 2.0 - $ay)}]
        if {$distance >= $best || $distance > $search} {
            continue
        }
        set clear 1
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 < $x1 && $bx1 > $x && $by0 < $top && $by1 > $bottom} {
                set clear 0
                break
            }
        }
        if {$clear} {
            set area {}
            foreach row $stack {
                lappend area [list $x [lindex $row 1] [lindex $row 4]]
            }
            set best $distance
        }
    }
}
if {$area eq {}} {
    error "eco: no clear area of $n_rows rows within 40 um of the mux registers"
}

# Registers first, then the logic, row by row
set row 0
lassign [lindex $area 0] x y orient
set row_end [expr {$x + $width}]
foreach entry $new_insts {
    lassign $entry inst cell_width
    if {$x + $cell_width > $row_end} {
        incr row
        if {$row >= $n_rows} {
            error "eco: the new cells do not fit the clear area"
        }
        lassign [lindex $area $row] x y orient
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    set x [expr {$x + $cell_width + $gap}]
}
lassign [lindex $area 0] x y
puts [format "eco: new cells in %d rows of %.3f um from %.3f %.3f, %.1f um from the mux registers" \
    $n_rows [expr {double($width) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {$best / $dbu}]]

# Standing cells stay locked, so only the new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getName] ni $eco_added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The router keeps standing wires, so every net whose pins changed or moved
# loses its wire and is routed again.
set new_shapes [net_shapes]
set rerouted {}
dict for {name pins} $new_shapes {
    if {![dict exists $old_shapes $name] || [dict get $old_shapes $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend rerouted $name
    }
}
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $run_dir/reports/eco_drc.rpt \
    -verbose 1
filler_placement $fill_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------
# Cells removed, added and moved, and nets routed again, as the sign-off's
# frozen table counts them
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_places $name] && [dict get $old_places $name] ne [$inst getLocation]} {
        lappend moved $name
    }
}
set record [open $run_dir/reports/eco_changes.txt w]
# A net that the change removes counts as routed again, as it does for the
# sign-off's frozen figures.
set rerouted [concat $rerouted $eco_nets_removed]
foreach {label names} [list removed $eco_removed added $eco_added moved $moved rerouted $rerouted] {
    puts $record "$label [llength $names]"
    foreach name [lsort $names] {
        puts $record "  $name"
    }
}
close $record
puts [exec cat $run_dir/reports/eco_changes.txt]

foreach name $eco_added {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts [format "eco: %-58s %-24s at %.3f %.3f" $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

save_stage 10_eco
