# ==============================================================================
# route.tcl : detailed route on Metal1 to Metal5
# ==============================================================================

source flow/common.tcl

load_tree_stage $results/6_grt.odb

set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route \
    -top_routing_layer $route_top_layer \
    -output_drc        $reports/route_drc.rpt \
    -droute_end_iter   $route_iterations \
    -verbose           1

check_antennas -report_file $reports/antenna_7_route.rpt

save_stage 7_route
