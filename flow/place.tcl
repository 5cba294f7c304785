# ==============================================================================
# place.tcl : first global placement, before the chains are stitched
# ==============================================================================

source flow/common.tcl

load_stage $results/4_pdn.odb

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Multiplier padding
# ------------------------------------------------------------------------------

set padded {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach pattern $multiplier_patterns {
        if {[string match $pattern [$inst getName]]} { lappend padded [$inst getName]; break }
    }
}
puts "place: [llength $padded] multiplier cells padded by $multiplier_padding sites"
if {[llength $padded]} {
    set_placement_padding -instances $padded -left $multiplier_padding -right $multiplier_padding
}

# ------------------------------------------------------------------------------
# Exponent store region
# ------------------------------------------------------------------------------

# The scan swap rebuilt the store's flops, so its cells join the region here.
set store_region [$block findRegion exponent_store]
if {$store_region eq "NULL"} { error "place: no region exponent_store in the floorplan" }
set store_cells [unit_cells $store_pattern]
foreach inst $store_cells { $store_region addInst $inst }
puts "place: [llength $store_cells] cells in the exponent store's region"

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max
report_design_area

save_stage 5_gpl
