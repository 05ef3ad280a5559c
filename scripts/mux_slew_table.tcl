# ------------------------------------------------------------------------------
# mux_slew_table.tcl  Pixel mux clock arcs, SDF against the mode
# ------------------------------------------------------------------------------

source flow/settings.tcl

set corner  $::env(SLEW_CORNER)
set mode    $::env(SLEW_MODE)
set report  $::env(SLEW_REPORT)
set sdf     $::env(SLEW_SDF)
set side    [expr {$corner eq "fast" ? "min" : "max"}]
if {[info exists ::env(SLEW_SIDE)] && $::env(SLEW_SIDE) ne ""} {
    set side $::env(SLEW_SIDE)
}
set sim_log  [expr {[info exists ::env(SLEW_SIM_LOG)] ? $::env(SLEW_SIM_LOG) : ""}]
set sim_steps [expr {[info exists ::env(SLEW_SIM_STEPS)] ? $::env(SLEW_SIM_STEPS) : ""}]
set tag      "$mode/$corner/$side"

proc fail {message} {
    puts "FAIL $::tag: $message"
    exit 1
}

if {$sim_log ne "" && $sim_steps eq ""} {
    fail "a switch run log needs the simulator's delay steps (SLEW_SIM_STEPS)"
}
if {$side ni {min max}} {
    fail "side $side is neither min nor max"
}
if {![dict exists {func120 pix_120 func90 pix_90} $mode]} {
    fail "mode $mode has no refresh clock at the mux"
}
set active_port [dict get {func120 pix_120 func90 pix_90} $mode]

# The layout tools link against the LEF views, as the SDF writer does
if {[llength [info commands read_lef]]} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}
foreach lib $lib_files($corner) {
    read_liberty $lib
}
read_verilog $::env(SLEW_NETLIST)
link_design $design_top
if {"[sta::unit_scale_abbreviation time][sta::unit_suffix time]" ne "ps"} {
    fail "time unit is not ps"
}

# As the SDF is written: port drivers and loads, scan inputs held at 0
read_sdc constraints/environment.sdc
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
read_spef $::env(SLEW_SPEF)

# ------------------------------------------------------------------------------
# Clock path
# ------------------------------------------------------------------------------
#              port     cells from the port to the mux output
set branches {
               pix_120  {clkbuf_0_pix_120 u_clocks.u_pix120_tmux.u_pass u_clocks.u_pix120_tmux.u_select
                         u_clocks.u_pix_gfmux.u_gate0 u_clocks.u_pix_gfmux.u_combine}
               pix_90   {clkbuf_0_pix_90 u_clocks.u_pix90_tmux.u_pass u_clocks.u_pix90_tmux.u_select
                         u_clocks.u_pix_gfmux.u_gate1 u_clocks.u_pix_gfmux.u_combine}
}

proc output_pin {cell} {
    set pins [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $pins] != 1} {
        fail "[get_full_name $cell] has [llength $pins] outputs"
    }
    return $pins
}

# Load of a net on the named cell
proc load_on {net name} {
    set cell [get_cells -quiet $name]
    if {[llength $cell] == 0} {
        fail "no cell $name in the netlist"
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_full_name [get_cells -of_objects $pin]] eq $name} {
            return $pin
        }
    }
    fail "$name is not a load of net [get_full_name $net]"
}

# Each row is a wire or a cell arc: kind, branch, from, to. A port is named
# by itself, a pin by its full name.
set rows {}
set measured_to {}
dict for {port cells} $branches {
    set from $port
    set net [get_nets -quiet $port]
    if {[llength $net] != 1} {
        fail "no net of port $port"
    }
    foreach name $cells {
        set input [load_on $net $name]
        lappend rows [list wire $port $from [get_full_name $input]]
        set output [output_pin [get_cells $name]]
        lappend rows [list cell $port [get_full_name $input] [get_full_name $output]]
        set from [get_full_name $output]
        set net [get_nets -of_objects $output]
    }
    set measured_to $from
}

# Pixel tree behind the mux output, up to and with its first tree buffer
set mux_output $measured_to
set net [get_nets -of_objects [get_pins $mux_output]]
set from $mux_output
set tree_end {}
for {set depth 0} {$depth < 8 && $tree_end eq {}} {incr depth} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match BUF* $master]} {
            lappend next $pin
        }
    }
    if {[llength $next] != 1} {
        fail "[llength $next] buffers on net [get_full_name $net] behind the mux output"
    }
    set cell [get_cells -of_objects $next]
    set output [output_pin $cell]
    lappend rows [list wire tree $from [get_full_name $next]]
    lappend rows [list cell tree [get_full_name $next] [get_full_name $output]]
    if {[string match clkbuf_* [get_full_name $cell]]} {
        set tree_end [get_full_name $output]
    }
    set from [get_full_name $output]
    set net [get_nets -of_objects $output]
}
if {$tree_end eq {}} {
    fail "no tree buffer within eight buffers of the mux output"
}

# Cells that drive the path's other inputs, and the cells behind them
set path_cells {}
foreach row $rows {
    lassign $row kind branch from
    if {$kind eq "cell"} {
        lappend path_cells [get_full_name [get_cells -of_objects [get_pins $from]]]
    }
}
set path_cells [lsort -unique $path_cells]
set side_cells {}
set frontier $path_cells
for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach name $frontier {
        foreach input [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
            if {[llength $driver] != 1} {
                continue
            }
            set other [get_full_name [get_cells -of_objects $driver]]
            if {$other ni $path_cells && $other ni $side_cells} {
                lappend side_cells $other
                lappend next $other
            }
        }
    }
    set frontier $next
}

# ------------------------------------------------------------------------------
# SDF rows of the path
# ------------------------------------------------------------------------------
# Names in SDF notation without escapes: instance.pin, or the port alone
proc sdf_name {name} {
    string map {/ .} $name
}

set wanted {}
set sdf_names {}
foreach row $rows {
    lassign $row kind branch from to
    if {$kind eq "wire"} {
        dict set wanted "INTERCONNECT [sdf_name $from] [sdf_name $to]" $row
        dict set sdf_names [sdf_name $to] 1
    } else {
        set instance [get_full_name [get_cells -of_objects [get_pins $from]]]
        dict set wanted "IOPATH $instance [get_property [get_pins $from] lib_pin_name] [get_property [get_pins $to] lib_pin_name]" $row
        dict set sdf_names $instance 1
    }
}

# Rise and fall value of one side from the triples of a row
proc sdf_value {triple} {
    set fields [split [string trim $triple "()"] :]
    if {[llength $fields] == 1} {
        set fields [list {*}$fields {*}$fields {*}$fields]
    }
    set value [lindex $fields [expr {$::side eq "min" ? 0 : 2}]]
    if {![string is double -strict $value]} {
        error "no $::side value in $triple"
    }
    return $value
}

if {![file readable $sdf]} {
    fail "no SDF $sdf"
}
set channel [open $sdf r]
set timescale {}
set instance {}
set sdf_delays {}
while {[gets $channel line] >= 0} {
    if {[string first ( $line] < 0} {
        continue
    }
    set line [string map {\\ {}} $line]
    if {[regexp {^\s*\(INSTANCE\s*([^)]*)\)} $line -> instance]} {
        continue
    }
    if {[regexp {^\s*\(TIMESCALE\s+(\S+)\)} $line -> timescale]} {
        continue
    }
    if {[regexp {^\s*\((IOPATH|INTERCONNECT)\s+(\S+)\s+(\S+)\s+(\([^)]*\))\s*(\([^)]*\))?\s*\)\s*$} $line \
             -> kind from to rise fall]} {
        set key [expr {$kind eq "IOPATH" ? "IOPATH $instance $from $to" : "INTERCONNECT $from $to"}]
        if {![dict exists $wanted $key]} {
            continue
        }
        if {$fall eq ""} {
            set fall $rise
        }
        if {[dict exists $sdf_delays $key]} {
            fail "several SDF rows for $key"
        }
        if {[catch {list [sdf_value $rise] [sdf_value $fall]} values]} {
            fail "unparsed SDF row: $line"
        }
        dict set sdf_delays $key $values
    } elseif {[regexp {\((IOPATH|INTERCONNECT)\s} $line]} {
        # A row that the pattern cannot read must not be one of the path's,
        # such as a conditional arc
        foreach token [concat $instance [split $line " ()"]] {
            if {[dict exists $sdf_names $token]} {
                fail "unparsed SDF row of $token: [string trim $line]"
            }
        }
    }
}
close $channel
if {$timescale ni {1ps 1.0ps}} {
    fail "SDF timescale '$timescale' is not 1ps"
}
dict for {key row} $wanted {
    if {![dict exists $sdf_delays $key]} {
        fail "no SDF row for $key"
    }
}

# ------------------------------------------------------------------------------
# Timer arcs and slews
# ------------------------------------------------------------------------------
proc constant {pin} {
    expr {[sta::pin_sim_logic_value [get_pins $pin]] in {0 1}}
}

proc wire_edge {from to} {
    set driver [expr {[llength [get_ports -quiet $from]] ? [get_ports $from] : [get_pins $from]}]
    if {[catch {get_timing_edges -from $driver -to [get_pins $to]} edge] || [llength $edge] != 1} {
        fail "no timing edge from $from to $to"
    }
    return $edge
}

# Output slew of each arc of a cell for each output edge, from the delay
# report: the driver waveform's slew where the report gives one, which is
# the slew that the timer sets at the output. Of several arc sets of one
# edge the side's extreme counts.
proc keep_slew {found input edge slew} {
    upvar $found table
    if {$edge eq {} || $slew eq {}} {
        return
    }
    if {![dict exists $table $input $edge]} {
        dict set table $input $edge $slew
        return
    }
    set old [dict get $table $input $edge]
    if {($::side eq "max" && $slew > $old) || ($::side eq "min" && $slew < $old)} {
        dict set table $input $edge $slew
    }
}

proc arc_slews {cell} {
    set output [output_pin [get_cells $cell]]
    set found {}
    foreach input [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
        if {[catch {get_timing_edges -from $input -to $output} edges] || [llength $edges] == 0} {
            continue
        }
        set name [get_full_name $input]
        sta::redirect_string_begin
        report_dcalc -from $input -to $output -$::side -digits 4
        set text [sta::redirect_string_end]
        set edge {}
        set slew {}
        foreach line [split $text \n] {
            if {[regexp {^\S+ (\^|v) -> \S+ (\^|v)$} $line -> in_edge out_edge]} {
                keep_slew found $name $edge $slew
                set edge [expr {$out_edge eq "^" ? "rise" : "fall"}]
                set slew {}
            } elseif {[regexp {^(?:Driver waveform slew|Slew) = (-?[0-9.]+)$} $line -> value]} {
                set slew $value
            }
        }
        keep_slew found $name $edge $slew
        if {![dict exists $found $name]} {
            fail "no output slew in the delay report of $cell from $name"
        }
    }
    return $found
}

# The input whose arc sets the output slew: the arc slew nearest the pin's
proc slew_source {cell edge} {
    set output [output_pin [get_cells $cell]]
    set pin_slew [get_property $output slew_${::side}_$edge]
    if {[constant $output]} {
        return [list const $pin_slew]
    }
    set best {}
    set distance {}
    dict for {input slews} [dict get $::arc_slews $cell] {
        if {![dict exists $slews $edge]} {
            continue
        }
        set gap [expr {abs([dict get $slews $edge] - $pin_slew)}]
        if {$distance eq {} || $gap < $distance} {
            set best $input
            set distance $gap
        }
    }
    # A cell with one input arc needs no match. The delay report gives a
    # buffer at the port the maximum input slew on both sides, which put
    # the compact's pix_90 buffer 0.012 ps off its pin slew at FF.
    if {$best eq {} || ($distance > 0.01 && [dict size [dict get $::arc_slews $cell]] > 1)} {
        fail "no arc of $cell gives its $edge output slew of $pin_slew ps"
    }
    set name [get_property [get_pins $best] lib_pin_name]
    if {[constant $best]} {
        append name "(const)"
    }
    list $name $pin_slew
}

# Delays, slews and slew sources of every row and side cell in the
# present case analysis
proc measure {} {
    set ::arc_slews {}
    foreach cell [concat $::path_cells $::side_cells] {
        dict set ::arc_slews $cell [arc_slews $cell]
    }
    set result {}
    foreach row $::rows {
        lassign $row kind branch from to
        if {$kind eq "wire"} {
            set edge [wire_edge $from $to]
        } else {
            if {[catch {get_timing_edges -from [get_pins $from] -to [get_pins $to]} edge] || [llength $edge] != 1} {
                fail "no timing arc from $from to $to"
            }
        }
        set entry [dict create sense [get_property $edge sense] \
            constant [expr {[constant $to] || ($kind eq "cell" && [constant $from])}]]
        foreach rf {rise fall} {
            dict set entry $rf [get_property $edge delay_${::side}_$rf]
            if {$kind eq "cell"} {
                set cell [get_full_name [get_cells -of_objects [get_pins $from]]]
                lassign [slew_source $cell $rf] source slew
                dict set entry source_$rf $source
                dict set entry slew_out_$rf $slew
            }
        }
        dict set result $row $entry
    }
    foreach cell $::side_cells {
        foreach rf {rise fall} {
            dict set result side:$cell $rf [slew_source $cell $rf]
        }
    }
    return $result
}

set writer [measure]

# The mode: the enable registers held as the mode holds them, so that the
# idle gate's output is constant and the active gate's enable is 1
set rtc_pixel_clock $active_port
source constraints/pixel_mux.sdc
set held [measure]

# ------------------------------------------------------------------------------
# Phase at the mux output
# ------------------------------------------------------------------------------
# Output edge of each row for the port's rising edge, and the row's share of
# the high phase: the delay of the port's falling edge less that of its
# rising one. Rows after the mux output count to the tree buffer only.
proc steps {branch} {
    set edge rise
    set result {}
    foreach row $::rows {
        lassign $row kind row_branch
        if {$row_branch ne $branch && !($row_branch eq "tree" && $branch eq $::active_port)} {
            continue
        }
        set sense [dict get $::writer $row sense]
        switch -- $sense {
            positive_unate {}
            negative_unate { set edge [expr {$edge eq "rise" ? "fall" : "rise"}] }
            default { fail "arc [lrange $row 2 3] is $sense" }
        }
        lappend result $row $edge
    }
    return $result
}

# A delay as the simulator applies it: rounded half up to each of the
# steps in turn (ps), counted in the SDF's 0.1 fs so that no tie is lost
proc rounded {value} {
    set count [expr {round($value * 10000.0)}]
    foreach step $::sim_steps {
        set unit [expr {round($step * 10000.0)}]
        set count [expr {(($count + $unit / 2) / $unit) * $unit}]
    }
    expr {$count / 10000.0}
}

# A sum of rounded delays on the simulator's grid, without the float residue
proc on_grid {value} {
    set unit [lindex $::sim_steps end]
    expr {round($value / $unit) * $unit}
}

proc share {delays row edge {round 0}} {
    set rising [dict get $delays $edge]
    set falling [dict get $delays [expr {$edge eq "rise" ? "fall" : "rise"}]]
    if {$round} {
        return [expr {[rounded $falling] - [rounded $rising]}]
    }
    expr {$falling - $rising}
}

proc sdf_delays {row} {
    lassign $row kind branch from to
    if {$kind eq "wire"} {
        set key "INTERCONNECT [sdf_name $from] [sdf_name $to]"
    } else {
        set instance [get_full_name [get_cells -of_objects [get_pins $from]]]
        set key "IOPATH $instance [get_property [get_pins $from] lib_pin_name] [get_property [get_pins $to] lib_pin_name]"
    }
    lassign [dict get $::sdf_delays $key] rise fall
    dict create rise $rise fall $fall
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set out [open $report w]
proc line {text} {
    puts $::out $text
}
proc summary {text} {
    puts $text
    puts $::out $text
}

line "mux_slew_table $tag: netlist $::env(SLEW_NETLIST), SPEF $::env(SLEW_SPEF), SDF $sdf"
line "Delays and slews in ps, $side side. Edge is the row's output edge for the port's rising edge."
line "Share is the row's delay for the port's falling edge less that for its rising edge (high phase)."
line "The mode holds the enables by case analysis. The SDF's setting holds scan_mode and scan_en only."
line "Slew from: the input whose arc sets the output slew at the output's rise / fall."
line ""
set header [format "%-7s %-4s %-58s %-22s %4s | %9s %9s | %9s %9s | %8s %8s %8s | %-16s %-16s | %-17s %-17s" \
    branch kind "from -> to" master edge "SDF rise" "SDF fall" "mode rise" "mode fall" \
    "SDF share" "mode" change "slew from SDF" "slew from mode" "slew out SDF r/f" "slew out mode r/f"]
set totals {}
set writer_gap 0.0
foreach branch [dict keys $branches] {
    line $header
    set sums [dict create sdf 0.0 mode 0.0 rounded 0.0 mode_rounded 0.0 sdf_tree 0.0 mode_tree 0.0 rounded_tree 0.0 \
                  mode_rounded_tree 0.0]
    foreach {row edge} [steps $branch] {
        lassign $row kind row_branch from to
        set sdf_row [sdf_delays $row]
        set mode_row [dict get $held $row]
        set writer_row [dict get $writer $row]
        set sdf_share [share $sdf_row $row $edge]
        set mode_share [share $mode_row $row $edge]
        set rounded_share [share $sdf_row $row $edge 1]
        set mode_rounded_share [share $mode_row $row $edge 1]
        foreach rf {rise fall} {
            set gap [expr {abs([dict get $sdf_row $rf] - [dict get $writer_row $rf])}]
            if {$gap > $writer_gap} {
                set writer_gap $gap
            }
        }
        set master ""
        set sources [list "" ""]
        set slews [list "" ""]
        if {$kind eq "cell"} {
            set master [get_property [get_cells -of_objects [get_pins $from]] ref_name]
            set sources [list "[dict get $writer_row source_rise]/[dict get $writer_row source_fall]" \
                              "[dict get $mode_row source_rise]/[dict get $mode_row source_fall]"]
            set slews [list [format "%.2f/%.2f" [dict get $writer_row slew_out_rise] [dict get $writer_row slew_out_fall]] \
                            [format "%.2f/%.2f" [dict get $mode_row slew_out_rise] [dict get $mode_row slew_out_fall]]]
        }
        set mode_text [list [format %.4f [dict get $mode_row rise]] [format %.4f [dict get $mode_row fall]] \
                           [format %.4f $mode_share] [format %.4f [expr {$sdf_share - $mode_share}]]]
        if {[dict get $mode_row constant]} {
            set mode_text {const const - -}
            set mode_share 0.0
            set mode_rounded_share 0.0
        }
        line [format "%-7s %-4s %-58s %-22s %4s | %9.4f %9.4f | %9s %9s | %8.4f %8s %8s | %-16s %-16s | %-17s %-17s" \
            $row_branch $kind "[string map {u_clocks. {}} $from] -> [string map {u_clocks. {}} $to]" $master $edge \
            [dict get $sdf_row rise] [dict get $sdf_row fall] {*}[lrange $mode_text 0 1] \
            $sdf_share {*}[lrange $mode_text 2 3] {*}$sources {*}$slews]
        set suffix [expr {$row_branch eq "tree" ? "_tree" : ""}]
        dict set sums sdf$suffix [expr {[dict get $sums sdf$suffix] + $sdf_share}]
        dict set sums mode$suffix [expr {[dict get $sums mode$suffix] + $mode_share}]
        dict set sums rounded$suffix [expr {[dict get $sums rounded$suffix] + $rounded_share}]
        dict set sums mode_rounded$suffix [expr {[dict get $sums mode_rounded$suffix] + $mode_rounded_share}]
    }
    dict set totals $branch $sums
    line ""
}

line "Side inputs of the path: driver, its output slew and the input whose arc sets it"
line [format "%-52s %-22s %-24s %-24s" driver master "SDF setting r/f" "mode r/f"]
foreach cell $side_cells {
    set texts {}
    foreach setting [list $writer $held] {
        lassign [dict get $setting side:$cell rise] rise_source rise_slew
        lassign [dict get $setting side:$cell fall] fall_source fall_slew
        lappend texts [format "%.2f %s / %.2f %s" $rise_slew $rise_source $fall_slew $fall_source]
    }
    line [format "%-52s %-22s %-24s %-24s" $cell [get_property [get_cells $cell] ref_name] {*}$texts]
}
line ""

# The change column holds only if this timer computes the SDF's own arcs.
# Timers differ in the slew that a constant input passes on.
set failed 0
set verdict [expr {$writer_gap <= 0.01 ? "PASS" : "FAIL"}]
summary [format "%s sdf_rows %s: largest gap to the timer's arcs with the SDF's case analysis %.4f ps" \
    $verdict $tag $writer_gap]
if {$verdict eq "FAIL"} {
    set failed 1
}

# Active branch: the shares summed to the mux output, against the switch run
set sums [dict get $totals $active_port]
set sdf_distortion [dict get $sums sdf]
set mode_distortion [dict get $sums mode]
set step_text ""
if {$sim_steps ne ""} {
    set step_text [format " (%+.4f, %+.4f with each delay rounded to %s ps)" [on_grid [dict get $sums rounded]] \
        [on_grid [dict get $sums mode_rounded]] [join $sim_steps " then "]]
}
summary [format "distortion %s %s at %s: SDF %+.4f ps, mode %+.4f ps%s, change %+.4f ps" \
    $tag $active_port $mux_output $sdf_distortion $mode_distortion $step_text [expr {$sdf_distortion - $mode_distortion}]]
summary [format "distortion %s %s at %s: SDF %+.4f ps, mode %+.4f ps, change %+.4f ps" \
    $tag $active_port $tree_end [expr {$sdf_distortion + [dict get $sums sdf_tree]}] \
    [expr {$mode_distortion + [dict get $sums mode_tree]}] \
    [expr {$sdf_distortion + [dict get $sums sdf_tree] - $mode_distortion - [dict get $sums mode_tree]}]]

# The switch run's steady phases of the mode's rate. The source's high phase
# is half its period in whole ps, rounded down.
if {$sim_log ne ""} {
    if {![file readable $sim_log]} {
        fail "no switch run log $sim_log"
    }
    set rate [dict get {pix_120 120 pix_90 90} $active_port]
    set channel [open $sim_log r]
    set text [read $channel]
    close $channel
    if {![regexp -line "^(?:PASS|FAIL) steady_phases: .*\\m$rate Hz high (\[0-9.\]+) ns, low (\[0-9.\]+) ns" \
              $text -> high low]} {
        fail "no steady $rate Hz phases in $sim_log"
    }
    set period [expr {round(($high + $low) * 1000.0)}]
    set measured [expr {$high * 1000.0 - $period / 2}]
    set predicted [on_grid [dict get $sums rounded]]
    set verdict [expr {abs($predicted - $measured) <= 0.05 ? "PASS" : "FAIL"}]
    summary [format "%s closure %s: run %s Hz high %.4f ns, low %.4f ns, distortion %+.1f ps, SDF sum %+.4f ps" \
        $verdict $tag $rate $high $low $measured $predicted]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
}
close $out
exit $failed
