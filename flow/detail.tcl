# ==============================================================================
# detail.tcl : repair and detailed placement of the stitched design
# ==============================================================================

source flow/common.tcl

load_stage $results/5_stitch.odb

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_gate_latencies detail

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

# Cells that the repair puts into a region, the exponent store's or a bank
# channel's, join it. The legalizer keeps other cells out of a region and
# would move them up to half its width away from their nets.
proc adopt_region_cells {name} {
    set region [[ord::get_db_block] findRegion $name]
    set adopted 0
    foreach box [$region getBoundaries] {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] x y
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $region addInst $inst
                incr adopted
            }
        }
    }
    puts "detail: $adopted repair cells join the region $name"
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Stream flags
# The flags of in_ready and out_valid and their gates move beside their pins
# before the ports get their buffers, so that no repeater of the repair falls
# between a gate and its output buffer. Each steps inward from its edge.
set die [$block getDieArea]
foreach {port prefix} $stream_flags {
    set box [[$block findBTerm $port] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] <= [$die yMin]} {
        set step [list 0 [dbu 6.0]]
    } elseif {[$box xMin] <= [$die xMin]} {
        set step [list [dbu 6.0] 0]
    } else {
        set step [list [dbu -6.0] 0]
    }
    set flops [lmap inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] != 0 || ![[$inst getMaster] isSequential]} continue
        set inst
    }]
    set gates {}
    foreach flop $flops {
        set q [$flop findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
        foreach iterm [[$q getNet] getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isSequential]} continue
            lappend gates [$iterm getInst]
        }
    }
    if {[llength $flops] != 2 || [llength $gates] != 1} {
        error "detail: [llength $flops] flops and [llength $gates] gates of the flag $prefix, 2 and 1 expected"
    }
    foreach cell [concat $gates $flops] {
        set x [expr {$x + [lindex $step 0]}]
        set y [expr {$y + [lindex $step 1]}]
        $cell setLocation $x $y
    }
    puts [format "detail: %s flag and gate beside the pin at (%.1f, %.1f)" $port [um $x] [um $y]]
}

# The cells' own slew limit of 2.5 ns lets a weak gate drive a long wire for
# most of a cycle, so the repair works to the flow's tighter limit.
set_max_transition $repair_max_slew [current_design]

estimate_parasitics -placement

# Case analysis on the mode pins would leave scan_en and test_mode with all
# their thousands of loads, so it is lifted while the ports get their buffers
# and the design rules are repaired, and set again for timing.
foreach {port value} $::case_values { unset_case_analysis [get_ports $port] }
buffer_ports -inputs -outputs
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
foreach {port value} $::case_values { set_case_analysis $value [get_ports $port] }

repair_timing -setup -setup_margin $repair_setup_margin

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

# The repair moves gates along with other cells, by up to 20 um in the
# store, so each legalization starts with the gates at their registers.
place_clock_gates detail
foreach region [$block getRegions] { adopt_region_cells [$region getName] }
detailed_placement -report_file_name $reports/legalization.rpt
estimate_parasitics -placement

# Legalization moves the buffers of the repair off crowded rows, which
# lengthens their wires, so a second repair follows on the legal placement.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin
place_clock_gates detail
foreach region [$block getRegions] { adopt_region_cells [$region getName] }
detailed_placement
check_placement -verbose -report_file_name $reports/placement_faults.rpt
place_clock_gates detail 0

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set timing [open $reports/place_timing.rpt w]
puts $timing "worst_slack_max [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $timing "tns_max         [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $timing "worst_slack_min [sta::format_time [sta::worst_slack_cmd min] 3]"
set enables [enable_slacks]
set timed [lsearch -all -inline -index 2 $enables timed]
set short [llength [lmap entry $timed { if {[lindex $entry 1] >= $enable_setup_target} continue; set entry }]]
if {[llength $timed]} {
    lassign [lindex $timed 0] worst_gate worst_enable
    puts $timing [format "enable_slack    %.3f at %s, %d of %d gates under %.2f ns" \
        $worst_enable $worst_gate $short [llength $enables] $enable_setup_target]
} else {
    puts $timing "enable_slack    none timed, [llength $enables] gates"
}
close $timing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/place_paths_max.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_paths_min.rpt
report_design_area

save_stage 6_dpl
