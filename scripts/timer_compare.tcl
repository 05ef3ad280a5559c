# ------------------------------------------------------------------------------
# timer_compare.tcl  Endpoint slacks of a routed layout, flow's timer
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(THREADS)

set mode     $::env(TIMER_MODE)
set tag_at   [lsearch -exact $view_corners $::env(TIMER_CORNER)]
if {$tag_at < 1 || $tag_at % 2 == 0} {
    error "timer_compare: corner $::env(TIMER_CORNER) is none of $view_corners"
}
set corner   [lindex $view_corners [expr {$tag_at - 1}]]
set out_file $::env(TIMER_OUT)
set hook     [expr {[info exists ::env(TIMER_HOOK)] ? $::env(TIMER_HOOK) : ""}]

# ------------------------------------------------------------------------------
# Layout at one corner
# ------------------------------------------------------------------------------
foreach lib $lib_files($corner) {
    read_liberty $lib
}
read_db $::env(TIMER_DB)

# Constraints and hook in the order of the layout stages
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
source $platform_dir/setRC.tcl
if {$hook ne ""} {
    source $hook
}

# Extraction as in the ECO and final stages. The SPEF is large and is
# removed once read.
set spef_file [file rootname $out_file].spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef_file
read_spef $spef_file
file delete $spef_file

# ------------------------------------------------------------------------------
# Slack of every endpoint
# ------------------------------------------------------------------------------
# One line per path end: side, check, slack (ps), endpoint pin. An endpoint
# in several path groups appears once per group.
set table [open $out_file w]
puts $table [join [list table $mode $::env(TIMER_CORNER) [file tail $hook]] \t]
foreach side {max min} {
    puts $table [format "worst\t%s\t%.4f" $side [expr {[sta::worst_slack_cmd $side] * 1e12}]]
    set count 0
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        puts $table [format "slack\t%s\t%s\t%.4f\t%s" $side [$end check_role] \
            [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
        incr count
    }
    puts $table [format "count\t%s\t%d" $side $count]
}
puts $table end
close $table
puts "timer_compare: $mode $::env(TIMER_CORNER) [file tail $hook] written to $out_file"
