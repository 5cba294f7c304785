# ==============================================================================
# groute.tcl : global route of a placed stage, judged for overflow
# ==============================================================================

source flow/common.tcl

set stage $::env(STAGE)

load_stage $results/$stage.odb

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# The route is a judgement of the placement, not kept: it is allowed to end
# with overflow so that the report shows where.
global_route -allow_congestion -congestion_report_file $reports/congestion_$stage.rpt

estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Overflow by area
# ------------------------------------------------------------------------------

# Areas by name and box in um: the channels between facing macros, the arm's
# strip beside the corner-turn macros and the rest of the core.
proc macro_box {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set areas {}
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getName
}]]
foreach name $tiles {
    set inst [$block findInst $name]
    if {[$inst getOrient] ne "MX"} continue
    lassign [macro_box $inst] x0 y0 x1 y1
    # A mirrored macro's pins face up, into the channel above it.
    lappend areas [list "channel above $name" $x0 $y1 $x1 [expr {$y1 + $channel}]]
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set notch_x [expr {[um [$die xMax]] * (1.0 - $notch_width_share)}]
set notch_y [expr {[um [$die yMax]] * (1.0 - $notch_height_share)}]
set tile_right 0.0
foreach inst [$block getInsts] {
    if {[string match $tile_pattern [$inst getName]] && [[$inst getMaster] isBlock]} {
        set tile_right [expr {max($tile_right, [lindex [macro_box $inst] 2])}]
    }
}
lappend areas [list "arm strip" $tile_right $notch_y $notch_x [um [$core yMax]]]

# Markers of the congestion report: one box per overflowing gcell edge.
set markers {}
if {[file exists $reports/congestion_$stage.rpt]} {
    set handle [open $reports/congestion_$stage.rpt]
    set text [read $handle]
    close $handle
    foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text] {
        lappend markers [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
}

set summary [open $reports/groute_$stage.txt w]
puts $summary [format "%-44s %8s" area markers]
set in_channels 0
foreach area $areas {
    lassign $area name x0 y0 x1 y1
    set count 0
    foreach marker $markers {
        lassign $marker x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { incr count }
    }
    if {[string match channel* $name]} { incr in_channels $count }
    puts $summary [format "%-44s %8d" $name $count]
}
puts $summary [format "%-44s %8d" "all channels" $in_channels]
puts $summary [format "%-44s %8d" "whole core" [llength $markers]]
puts $summary "worst_slack_max [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $summary "tns_max         [sta::format_time [sta::total_negative_slack_cmd max] 3]"
close $summary

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/groute_paths_max.rpt
