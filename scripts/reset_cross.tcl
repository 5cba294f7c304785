# ==============================================================================
# reset_cross.tcl : AXI reset kept out of the core domain
# ==============================================================================

source flow/settings.tcl

set_thread_count 4

# ------------------------------------------------------------------------------
# Libraries and design, slow corner
# ------------------------------------------------------------------------------

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib }

# A layout database, or a gate-level netlist with its top for the bad input
if {[info exists ::env(NETLIST)]} {
    if {![file exists $::env(NETLIST)]} {
        puts "reset_cross: FAIL no netlist $::env(NETLIST)"
        exit 1
    }
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
} else {
    if {![file exists $::env(DATABASE)]} {
        puts "reset_cross: FAIL no database $::env(DATABASE)"
        exit 1
    }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    read_db $::env(DATABASE)
}
read_sdc $::env(CHECK_SDC)

# ------------------------------------------------------------------------------
# Paths of the AXI reset
# ------------------------------------------------------------------------------

# An AXI reset alone must change nothing that a core edge samples. With the
# arcs through clear pins opened, every register that the AXI reset clears
# passes its assertion on to its loads, so any path from s_axi_aresetn that
# ends at a clk register, gate, macro or port is a register of the core
# domain reached by it. Paths into the AXI domain must exist, or the session
# traced nothing.
set ::sta_preset_clear_arcs_enabled 1

set axi_paths [find_timing_paths -from [get_ports s_axi_aresetn] -to [get_clocks s_axi_aclk] \
    -path_delay max -group_path_count 10 -endpoint_path_count 1 -unconstrained]
if {![llength $axi_paths]} {
    puts "reset_cross: FAIL no path from s_axi_aresetn into the s_axi_aclk domain, nothing traced"
    exit 1
}
puts "reset_cross: paths from s_axi_aresetn into the s_axi_aclk domain traced, [llength $axi_paths] listed"

set core_paths [find_timing_paths -from [get_ports s_axi_aresetn] -to [get_clocks clk] \
    -path_delay max -group_path_count 100 -endpoint_path_count 1 -unconstrained]
foreach path $core_paths {
    puts "reset_cross: FAIL s_axi_aresetn reaches [get_full_name [get_property $path endpoint]] of the clk domain"
}
if {[llength $core_paths]} {
    report_checks -from [get_ports s_axi_aresetn] -to [get_clocks clk] -path_delay max -format full -unconstrained
    exit 1
}
puts "reset_cross: PASS s_axi_aresetn reaches no endpoint of the clk domain"
exit 0
