# ==============================================================================
# stage_session.tcl : a stage's database timed at the slow corner
# ==============================================================================

# The reports on a stage read the database with the slow Liberty, the mode
# file and wires estimated from placement. A stage with a clock tree is
# timed with the clocks propagated, one before it with ideal clocks.
proc open_stage_session {check database sdc} {
    global tech_lef cell_lef macro_lefs kit macros platform_dir
    set_thread_count 4
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib }
    if {![file exists $database]} {
        puts "$check: FAIL no database $database"
        exit 1
    }
    read_db $database
    set has_tree [llength [get_cells -quiet clkbuf*]]
    if {$has_tree} { set ::clock_tree_built 1 }
    read_sdc $sdc
    if {$has_tree} { set_propagated_clock [all_clocks] }
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    return $has_tree
}
