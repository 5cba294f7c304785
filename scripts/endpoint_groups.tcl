# ==============================================================================
# endpoint_groups.tcl : worst setup path of every endpoint at one stage
# ==============================================================================

# Writes one line per endpoint whose setup slack at the slow corner lies under
# SLACK_MAX: slack, startpoint, endpoint, and whether each end is a macro or a
# port. scripts/endpoint_groups.py sorts the lines into the design's groups.
# A stage before the tree is timed with ideal clocks, a later one with the
# clocks propagated.

source flow/settings.tcl
source scripts/stage_session.tcl

set database $::env(DATABASE)
set sdc      $::env(CHECK_SDC)
set output   $::env(ENDPOINTS)
set slack_max 1.0
if {[info exists ::env(SLACK_MAX)]} { set slack_max $::env(SLACK_MAX) }

set has_tree [open_stage_session endpoint_groups $database $sdc]

# end of a path: port, macro or register
proc end_kind {pin} {
    if {[get_property $pin is_port]} { return port }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} { return macro }
    return register
}

set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $slack_max]
set handle [open $output w]
puts $handle "# clock_tree $has_tree slack_max $slack_max"
foreach path $paths {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    puts $handle [format "%.3f %s %s %s %s" [get_property $path slack] \
        [end_kind $start] [get_full_name $start] [end_kind $end] [get_full_name $end]]
}
close $handle
puts "endpoint_groups: [llength $paths] endpoints under $slack_max ns written to $output"
