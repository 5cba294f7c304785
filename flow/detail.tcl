# ==============================================================================
# detail.tcl : repair and detailed placement of the stitched design
# ==============================================================================

source flow/common.tcl

load_stage $results/5_stitch.odb

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

set padded {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach pattern $multiplier_patterns {
        if {[string match $pattern [$inst getName]]} { lappend padded [$inst getName]; break }
    }
}
if {[llength $padded]} {
    set_placement_padding -instances $padded -left $multiplier_padding -right $multiplier_padding
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement

# scan_en is held by case analysis in the functional constraints, and would
# keep all its thousands of loads without -case_ports.
repair_design -case_ports
repair_timing -setup

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose -report_file_name $reports/placement_faults.rpt

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set timing [open $reports/place_timing.rpt w]
puts $timing "worst_slack_max [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $timing "tns_max         [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $timing "worst_slack_min [sta::format_time [sta::worst_slack_cmd min] 3]"
close $timing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/place_paths_max.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_paths_min.rpt
report_design_area

save_stage 6_dpl
