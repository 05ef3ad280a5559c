# ------------------------------------------------------------------------------
# common.tcl  Steps shared by the layout stages
# ------------------------------------------------------------------------------
# Every stage runs from the repository root, reads its inputs from RUN_DIR
# and writes its checkpoint there.

source [file join [file dirname [info script]] settings.tcl]

set run_dir $::env(RUN_DIR)
set hold_repair_options {}
set_thread_count $::env(THREADS)

proc read_libraries {} {
    foreach lib $::lib_files(slow) {
        read_liberty $lib
    }
    set_dont_use $::dont_use_cells
}

proc open_stage {stage} {
    read_libraries
    read_db $::run_dir/$stage.odb
    set_routing_layers -signal $::signal_layers
}

# Slow and fast corners for the stages from the clock tree on. The SRAM
# views are typical only, so the same file serves both corners and the
# constraints derate it.
proc read_corner_libraries {{corners {slow fast}}} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::lib_files($corner) {
            read_liberty -corner $corner $lib
        }
    }
    set_dont_use $::dont_use_cells
    unset_dont_use $::hold_delay_cells
}

proc open_corner_stage {stage {corners {slow fast}}} {
    set ::stage_corners $corners
    read_corner_libraries $corners
    read_db $::run_dir/$stage.odb
    set_routing_layers -signal $::signal_layers -clock $::clock_trunk_layers
}

proc read_constraints {{mode ""}} {
    if {$mode eq ""} {
        set mode $::flow_mode
    }
    read_sdc $::sdc_dir/$mode.sdc
    source $::platform_dir/setRC.tcl
    if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
        source $::env(LAYOUT_HOOK)
    }
}

proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# ------------------------------------------------------------------------------
# Hold repair record
# ------------------------------------------------------------------------------
proc plain_name {name} {
    string map {\\ {}} $name
}

# Registers, macros and clock gates by clock domain, found by walking each
# tree down from the cell that starts it
proc clock_domains {} {
    set block [ord::get_db_block]
    set domains {}
    foreach {domain root} $::clock_domain_roots {
        set nets [list [[[$block findInst $root] findITerm Y] getNet]]
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    dict set domains [plain_name [$inst getName]] $domain
                    if {[regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]
                        && [[$iterm getMTerm] getName] in {A CLK}} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend next [$output getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return $domains
}

# Class of a hold endpoint, from its pin and the start of its worst path
proc hold_class {end_name start_name domains} {
    set slash [string last / $end_name]
    if {$slash < 0} {
        return port_out
    }
    set end_inst [string range $end_name 0 [expr {$slash - 1}]]
    set end_pin  [string range $end_name [expr {$slash + 1}] end]
    if {[get_property [get_cells $end_inst] ref_name] in $::sram_masters} {
        return macro
    }
    if {$end_pin eq "SI"} {
        return scan_in
    }
    set slash [string last / $start_name]
    if {$slash < 0} {
        return port_in
    }
    set start_inst [string range $start_name 0 [expr {$slash - 1}]]
    if {[dict_get_or $domains $start_inst ""] ne [dict_get_or $domains $end_inst ""]} {
        return crossing
    }
    return domain
}

# Endpoints under the hold margin at each loaded corner: class, corners,
# worst slack (ps) and the start of the worst path
proc hold_endpoints {margin} {
    set domains [clock_domains]
    set endpoints {}
    foreach corner $::stage_corners {
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max $margin] {
            set end_pin   [get_property $path endpoint]
            set start_pin [get_property $path startpoint]
            set end_name  [get_full_name $end_pin]
            set slack     [get_property $path slack]
            if {[dict exists $endpoints $end_name]} {
                set entry [dict get $endpoints $end_name]
                dict lappend entry corners $corner
                dict set entry slack [expr {min($slack, [dict get $entry slack])}]
                dict set endpoints $end_name $entry
                continue
            }
            set start_name [get_full_name $start_pin]
            set class [hold_class $end_name $start_name $domains]
            dict set endpoints $end_name [dict create class $class corners [list $corner] \
                slack $slack start $start_name]
        }
    }
    return $endpoints
}

# The endpoints that a new buffer serves, past other new cells and any
# buffers and inverters
proc hold_buffer_ends {inst new} {
    set ends {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            lappend ends [$bterm getName]
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set owner [$load getInst]
            if {[dict exists $new [$owner getName]] || [regexp {^(BUF|INV|HB)} [[$owner getMaster] getName]]} {
                lappend ends {*}[hold_buffer_ends $owner $new]
            } else {
                lappend ends [plain_name [$owner getName]]/[[$load getMTerm] getName]
            }
        }
    }
    return [lsort -unique $ends]
}

# Record of one hold repair: endpoints under the margin by class and corner
# before it, and the cells it added, each counted once under the first class
# of the endpoints it serves. A cell that serves only endpoints that met the
# margin is counted as padding.
set hold_classes {
    macro     "macro input"
    scan_in   "scan input"
    crossing  "crossing D"
    port_in   "port input"
    port_out  "port output"
    domain    "domain D"
}

proc write_hold_record {mode margin endpoints before path} {
    set new {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            dict set new [$inst getName] $inst
        }
    }
    set counts {}
    foreach {class label} $::hold_classes {
        dict set counts $class [dict create endpoints 0 slow 0 fast 0 worst "" cells 0]
    }
    dict set counts padding [dict create cells 0]
    dict for {name entry} $endpoints {
        set class [dict get $entry class]
        set count [dict get $counts $class]
        dict incr count endpoints
        foreach corner [dict get $entry corners] {
            dict incr count $corner
        }
        set slack [dict get $entry slack]
        if {[dict get $count worst] eq "" || $slack < [dict get $count worst]} {
            dict set count worst $slack
        }
        dict set counts $class $count
    }
    dict for {name inst} $new {
        set served padding
        set ends [hold_buffer_ends $inst $new]
        foreach {class label} $::hold_classes {
            foreach end $ends {
                if {[dict exists $endpoints $end] && [dict get $endpoints $end class] eq $class} {
                    set served $class
                    break
                }
            }
            if {$served ne "padding"} {
                break
            }
        }
        dict set counts $served cells [expr {[dict get $counts $served cells] + 1}]
    }

    set lines [list "mode $mode, hold margin $margin ps" \
        [format "%-13s %9s %6s %6s %10s %7s" class endpoints fast slow "worst ps" cells]]
    set total_ends 0
    foreach {class label} $::hold_classes {
        set count [dict get $counts $class]
        set worst [expr {[dict get $count worst] eq "" ? "-" : [format %.1f [dict get $count worst]]}]
        lappend lines [format "%-13s %9d %6d %6d %10s %7d" $label [dict get $count endpoints] \
            [dict get $count fast] [dict get $count slow] $worst [dict get $count cells]]
        incr total_ends [dict get $count endpoints]
    }
    lappend lines [format "%-13s %9s %6s %6s %10s %7d" padding - - - - [dict get $counts padding cells]]
    lappend lines [format "%-13s %9d %6s %6s %10s %7d" total $total_ends - - - [dict size $new]]
    file mkdir [file dirname $path]
    set report [open $path w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
}

# One hold repair with its record. Options that the tool's hook gives (such
# as no padding of endpoints that already meet the margin) are passed on.
proc repair_hold {mode margin path {setup_guard 0}} {
    set endpoints [hold_endpoints $margin]
    set before [instance_names]
    set kept [port_cells $::hold_kept_ports]
    if {[llength $kept]} {
        set_dont_touch $kept
    }
    set options $::hold_repair_options
    if {$setup_guard > 0} {
        lappend options -setup_margin $setup_guard
    }
    repair_timing -hold -hold_margin $margin {*}$options
    if {[llength $kept]} {
        unset_dont_touch $kept
    }
    write_hold_record $mode $margin $endpoints $before $path
}

# The cells on the nets of the ports that match the patterns: each port's
# own buffer
proc port_cells {patterns} {
    set cells {}
    foreach name [port_bits $patterns] {
        set net [[[ord::get_db_block] findBTerm $name] getNet]
        foreach iterm [$net getITerms] {
            lappend cells [get_cells [plain_name [[$iterm getInst] getName]]]
        }
    }
    return $cells
}

# In scan shift every register runs on scan_clk, so the paths between the
# domains' trees, which the functional modes leave untimed for hold, meet
# at one edge. The session's constraints are replaced by those of shift, so
# this comes last among a stage's repairs.
proc repair_shift_hold {estimate margin report} {
    set_mode shift
    read_constraints shift
    estimate_parasitics $estimate
    repair_hold shift $margin $report
}

# Free sites beside the pixel mux's gates and enable drivers, where the
# settings ask for them, so that a later ECO can size one up in place
proc pad_pixel_mux {} {
    if {![info exists ::pixel_mux_padding] || $::pixel_mux_padding == 0} {
        return
    }
    set block [ord::get_db_block]
    set names {}
    foreach gate {u_gate0 u_gate1} {
        set inst [$block findInst $::pixel_mux.$gate]
        lappend names [$inst getName]
        foreach iterm [[[$inst findITerm B] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend names [[$iterm getInst] getName]
            }
        }
    }
    lappend names $::pixel_mux.u_combine
    set_placement_padding -instances [get_cells [lmap name $names { plain_name $name }]] \
        -left $::pixel_mux_padding -right $::pixel_mux_padding
}

proc save_stage {stage} {
    write_db $::run_dir/$stage.odb
    write_def $::run_dir/$stage.def
}

# Snap a length in um up to a multiple of a pitch
proc snap_up {value pitch} {
    expr {ceil($value / $pitch - 1e-9) * $pitch}
}

proc dict_get_or {dictionary key default} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return $default
}

# Names of the instances of one macro master
proc get_macros {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return $names
}

proc is_scan_excluded {name} {
    foreach pattern $::scan_excluded {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Signal pins of a DEF, each one rectangle on one layer placed upright:
# name, layer, width, height, centre (um) and placement status
proc template_pins {def_file} {
    set stream [open $def_file]
    set text [read $stream]
    close $stream
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
        error "template_pins: no PINS section in $def_file"
    }
    set pins {}
    foreach {all name layer x1 y1 x2 y2 status x y} [regexp -all -inline -- \
            {- (\S+) \+ NET \S+[^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $section] {
        lappend pins $name $layer [expr {($x2 - $x1) / 1000.0}] [expr {($y2 - $y1) / 1000.0}] \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}] $status
    }
    set count [regexp -all -- {\n\s*- } $section]
    if {[llength $pins] / 7 != $count} {
        error "template_pins: [expr {[llength $pins] / 7}] of $count pins of $def_file read"
    }
    return $pins
}

# Port bits matching the patterns, bus by bus in pattern order, each bus in
# ascending bit order
proc port_bits {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $names} {
                regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus bit
                if {$bit eq ""} {
                    set bit 0
                }
                lappend found [list $bus $bit $name]
            }
        }
        foreach entry [lsort -index 0 [lsort -integer -index 1 $found]] {
            lappend names [lindex $entry 2]
        }
    }
    return $names
}

# Scan registers keep their kind through repair, which may resize them.
# Spare flops stay off the chains.
proc is_scan_register {inst} {
    expr {[string match $::scan_registers [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Scan registers by domain, from the clocks that reach their clock pins
proc scan_registers_by_domain {} {
    set domain_of_clock {core_clk core pix_120 pixel pix_90 pixel ring_clk ring}
    set registers {core {} pixel {} ring {}}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_scan_register $inst]} {
            continue
        }
        set clocks [lmap clock [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks] {
            get_name $clock
        }]
        set domains [lsort -unique [lmap clock $clocks { dict_get_or $domain_of_clock $clock "" }]]
        if {[llength $domains] != 1 || $domains eq ""} {
            error "scan chains: [$inst getName] has clocks {$clocks}, not one domain"
        }
        dict lappend registers $domains $inst
    }
    return $registers
}

# The register that an output feeds alone, through buffers and inverters
proc only_successor {inst} {
    set net [[$inst findITerm QN] getNet]
    while {$net ne "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
            return ""
        }
        set load  [lindex $loads 0]
        set owner [$load getInst]
        set master [[$owner getMaster] getName]
        if {[[$load getMTerm] getName] eq "D" && [is_scan_register $owner]} {
            return $owner
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return ""
        }
        set net [[$owner findITerm Y] getNet]
    }
    return ""
}

proc is_synchronizer {inst} {
    string match $::synchronizer_registers [plain_name [$inst getName]]
}

# Ordered registers of one domain grouped into units that a chain never
# splits: a synchronizer stage is always followed by the register that it
# alone feeds
proc chain_units {ordered} {
    foreach inst $ordered {
        set member($inst) 1
    }
    foreach inst $ordered {
        if {![is_synchronizer $inst]} {
            continue
        }
        set next [only_successor $inst]
        if {$next ne "" && [info exists member($next)] && ![info exists is_follower($next)]} {
            set follower($inst) $next
            set is_follower($next) 1
        }
    }

    # Leaders first; registers that only feed each other in a ring have
    # none, and start their unit where they stand
    set units {}
    foreach pass {leaders rest} {
        foreach inst $ordered {
            if {[info exists placed($inst)] || ($pass eq "leaders" && [info exists is_follower($inst)])} {
                continue
            }
            set unit [list $inst]
            set placed($inst) 1
            while {[info exists follower([lindex $unit end])] && ![info exists placed($follower([lindex $unit end]))]} {
                set next $follower([lindex $unit end])
                lappend unit $next
                set placed($next) 1
            }
            lappend units $unit
        }
    }
    return $units
}

# Units cut into chains of equal length, only between units
proc cut_chains {units count} {
    set total 0
    foreach unit $units {
        incr total [llength $unit]
    }
    set target [expr {double($total) / $count}]
    set chains {}
    set chain {}
    set done 0
    foreach unit $units {
        lappend chain {*}$unit
        if {[llength $chains] < $count - 1 && $done + [llength $chain] >= $target * ([llength $chains] + 1)} {
            lappend chains $chain
            incr done [llength $chain]
            set chain {}
        }
    }
    lappend chains $chain
    return $chains
}

# One line a chain: index, domain, length, first and last register
proc write_chain_report {chains path} {
    set report [open $path w]
    set index 0
    foreach {domain chain} $chains {
        puts $report [format "%2d %-6s %6d %s %s" $index $domain [llength $chain] \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr index
    }
    close $report
}

# Nets that lost their loads, and the buffers and inverters that drove only
# them, back up to a net that still has a load; returns the cells removed
proc remove_unloaded {names} {
    set block [ord::get_db_block]
    set removed 0
    set names [lsort -unique $names]
    while {[llength $names]} {
        set next {}
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL" || [llength [$net getBTerms]]} {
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
            if {$loads || $driver eq ""} {
                continue
            }
            set inst [$driver getInst]
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
                continue
            }
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            if {$input ne "NULL"} {
                lappend next [$input getName]
            }
        }
        set names [lsort -unique $next]
    }
    return $removed
}
