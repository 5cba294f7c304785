# ==============================================================================
# final.tcl : fill, last repairs and the final views of the routed design
# ==============================================================================

source flow/common.tcl

load_tree_stage $results/7_route.odb

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------------------------

# The last misses after routing, such as the recovery of the core reset's
# synchronizer from rst_n, are mended on the extracted wires, rerouted and
# extracted again. Hold keeps a smaller margin here than before the route.
load_extraction_rules $platform_dir/IHP_rcx_patterns.rules
repair_extracted $final_setup_margin $final_hold_margin \
    [list -slew_margin $route_slew_margin -cap_margin $route_cap_margin] \
    [list -top_routing_layer $route_top_layer]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fill cells only: the kit's decap cells break rule M1.b beside some
# cells.
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/placement_faults_final.rpt

# ------------------------------------------------------------------------------
# Markers left by the router
# ------------------------------------------------------------------------------

proc router_markers {report} {
    detailed_route -check_only -output_drc $report
    set handle [open $report]
    set count [regexp -all {violation type:} [read $handle]]
    close $handle
    return $count
}

set markers [router_markers $reports/final_drc.rpt]
if {$markers > 0} {
    clear_router_markers
    set markers [router_markers $reports/final_drc.rpt]
}
puts "final: $markers router markers"
set antennas [check_antennas -report_file $reports/antenna_8_final.rpt]

# ------------------------------------------------------------------------------
# Supply taps
# ------------------------------------------------------------------------------

# Sign-off feeds the supply drop at the taps alone, so each must stand on
# TopMetal2 metal of its own net in the final layout.
source flow/taps.tcl

set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set taps_found 0
foreach {net_name taps} [list $power_net $taps_power $ground_net $taps_ground] {
    set net [$block findNet $net_name]
    foreach tap $taps {
        set x [dbu [lindex $tap 0]]
        set y [dbu [lindex $tap 1]]
        set covered 0
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] eq $layer && [$wire xMin] <= $x && [$wire xMax] >= $x &&
                    [$wire yMin] <= $y && [$wire yMax] >= $y} { set covered 1 }
            }
        }
        if {!$covered} { error "final: tap $net_name at $tap has no TopMetal2 metal of its net" }
        incr taps_found
    }
}

set handle [open $reports/final_checks.txt w]
puts $handle "router_markers  $markers"
puts $handle "antenna_nets    $antennas"
puts $handle "supply_taps     $taps_found on TopMetal2 metal of their nets"
close $handle

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

# Written before extraction, which drops the router's patches.
save_stage 8_final
write_verilog -remove_cells $fill_cells $results/8_final.v

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------

extract_parasitics
write_spef $results/8_final.spef
extract_parasitics -for_timing
report_stage final
