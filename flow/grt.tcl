# ==============================================================================
# grt.tcl : macro diodes, global route, repair and antennas
# ==============================================================================

source flow/common.tcl

load_tree_stage $results/5_cts.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Spare flip-flops
# ------------------------------------------------------------------------------

# The spare gates and tie cells are kept from repair since their placement;
# the spare flip-flops join them once the clock tree is built.
set kept 0
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "grt: $kept spare flip-flops kept from repair"

# ------------------------------------------------------------------------------
# Macro input diodes
# ------------------------------------------------------------------------------

# The macros' LEF views give no antenna gate area, so the router's antenna
# check cannot see a long wire into a macro input. Each such input gets a
# diode in the channel in front of its pin. Nets from tie cells, which stand
# beside the pin, and the clock pins are left out.
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in $macro_clock_pin_names} continue
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
        }
        if {$tied} continue
        lassign [$iterm getAvgXY] found x y
        if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
            set y [expr {[$box yMin] - [dbu [expr {$macro_halo + 2.0}]]}]
        } else {
            set y [expr {[$box yMax] + [dbu [expr {$macro_halo + 2.0}]]}]
        }
        set diode [odb::dbInst_create $block $diode_master macro_diode_$diodes]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr diodes
    }
}
puts "grt: $diodes diodes at macro inputs"
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

foreach {layer share} $route_stage_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

global_route -allow_congestion -congestion_report_file $reports/congestion_6_grt.rpt
report_overflow $reports/congestion_6_grt.rpt $reports/overflow_6_grt.txt

# ------------------------------------------------------------------------------
# Repair on the global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing

global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_hold
detailed_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
global_connect
check_placement -verbose -report_file_name $reports/placement_faults_grt.rpt

estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_stage grt

save_stage 6_grt
