# ------------------------------------------------------------------------------
# write_sdf.tcl  Delays of the routed netlist at one corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(SDF_CORNER)
set sdf    $::env(SDF_FILE)
set_thread_count $::env(SDF_THREADS)

# ------------------------------------------------------------------------------
# Netlist and the corner's libraries
# ------------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $lib_files($corner) {
    read_liberty $lib
}
read_verilog $::env(SDF_NETLIST)
link_design $design_top

# Port drivers and loads only, as the switch runs change the refresh mode.
read_sdc constraints/environment.sdc

# The annotated runs are functional, so scan_mode and scan_en stay 0. Held
# so, their static nets give no slew to the cells of the clock path, whose
# output slew the timer otherwise takes as the worst over all inputs, so
# that the test select's cells took a slower slew than their clock edge
# has. Arcs that the constants turn off keep their delays, which
# -compute_unused_arcs writes.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Parasitics and delays
# ------------------------------------------------------------------------------
read_spef $::env(SDF_SPEF)
report_parasitic_annotation

file mkdir [file dirname $sdf]
write_sdf -divider . -digits 4 -compute_unused_arcs $sdf

# ------------------------------------------------------------------------------
# Synchronizer first stages
# ------------------------------------------------------------------------------
# Every synchronizer register carries _sync in its name. The first stage is
# the one whose D input sees no other such register behind it, which holds
# for the mux's enable stages and the first bit row of each rtc_sync. ECO 4's
# mux samples the select in a select_seen register on each side, ahead of
# the enable stages, so those are first stages as well.
set first_stages {}
foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {[string match u_clocks.u_pix_gfmux.select_seen* $name]} {
        lappend first_stages $name
        continue
    }
    if {![string match *_sync* $name]} {
        continue
    }
    set data [get_pins -of_objects $register -filter "name == D"]
    set behind {}
    foreach cell [get_fanin -to $data -startpoints_only -only_cells] {
        set other [get_full_name $cell]
        if {$other ne $name && [string match *_sync* $other]} {
            lappend behind $other
        }
    }
    if {[llength $behind] == 0} {
        lappend first_stages $name
    }
}

# Every register of a reset synchronizer takes as its D a stage that the
# reset clears at once, at any point of the cycle, so its checks are left
# out as well. Whether such a register resolves in time is not a question
# the simulator's unknown value can answer.
foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {[string match u_clocks.u_*_reset_sync.* $name] && $name ni $first_stages} {
        lappend first_stages $name
    }
}

set list [open $::env(SDF_FIRST_STAGES) w]
puts $list [join [lsort $first_stages] \n]
close $list
puts "write_sdf: [llength $first_stages] synchronizer registers without checks"

# ------------------------------------------------------------------------------
# Constant outputs
# ------------------------------------------------------------------------------
# An output that a tie cell drives through buffers never switches. The
# simulator leaves some of the sub-ps wires into such ports unapplied, so
# their rows are taken out of the SDF with this list.
proc tie_driven {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return 0
        }
        set master [get_property [get_cells -of_objects $driver] ref_name]
        if {[string match TIE* $master]} {
            return 1
        }
        if {![regexp {^(BUF|HB)} $master]} {
            return 0
        }
        set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
    }
    return 0
}

set constant_outputs {}
foreach port [all_outputs] {
    if {[tie_driven [get_nets -of_objects $port]]} {
        lappend constant_outputs [get_full_name $port]
    }
}
set list [open $::env(SDF_CONSTANT_OUTPUTS) w]
puts $list [join [lsort $constant_outputs] \n]
close $list
puts "write_sdf: [llength $constant_outputs] constant outputs"
