# ==============================================================================
# layout_hooks.tcl : layout steps that use the layout tool's own commands
# ==============================================================================

# Extraction rules for extract_parasitics
proc load_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

# Repair on extracted wires, rerouting each round
proc repair_extracted {setup_margin hold_margin design_args route_args} {
    repair_routed_timing \
        -setup_margin $setup_margin \
        -hold_margin  $hold_margin \
        -design_args  $design_args \
        -route_args   $route_args
}

# Last router markers
proc clear_router_markers {} {
    finish_route
}
