# ==============================================================================
# eco_final.tcl : database, netlist and parasitics of the changed layout
# ==============================================================================

source flow/common.tcl

set eco_def $::env(ECO_DEF)
set output  $::env(ECO_OUTPUT)

read_corner_libraries
read_def $eco_def
read_tree_modes
source $platform_dir/setRC.tcl

# The routing layers are kept in the database, as the flow's stages keep
# them, so that estimates on it price wires as on release 1.4's.
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Checks of the routed change
# ------------------------------------------------------------------------------

# The router's own check over the whole layout, and the antenna check.
detailed_route -check_only -output_drc $reports/eco_final_drc.rpt
set handle [open $reports/eco_final_drc.rpt]
set markers [regexp -all {violation type:} [read $handle]]
close $handle
set antennas [check_antennas -report_file $reports/antenna_eco.rpt]
check_placement -verbose -report_file_name $reports/placement_faults_eco.rpt

set handle [open $reports/eco_checks.txt w]
puts $handle "router_markers  $markers"
puts $handle "antenna_nets    $antennas"
close $handle
puts "eco_final: $markers router markers, $antennas antenna nets"

# ------------------------------------------------------------------------------
# Database and netlist
# ------------------------------------------------------------------------------

write_db $output.odb
write_verilog -remove_cells $fill_cells $output.v

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------

load_extraction_rules $platform_dir/IHP_rcx_patterns.rules
extract_parasitics
write_spef $output.spef
extract_parasitics -for_timing
report_stage eco
