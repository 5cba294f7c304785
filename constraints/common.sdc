# ==============================================================================
# common.sdc : clocks, mode pins, environment and port budgets of all modes
# ==============================================================================

# The mode file sets clk_period, axi_period, port_share and case_values before
# sourcing this file. port_share is empty at speed, where each interface has
# its own budget, and a fraction of the period in scan shift, where every port
# gets that share. case_values pairs each held mode pin with its value.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk        -period $clk_period [get_ports clk]
create_clock -name s_axi_aclk -period $axi_period [get_ports s_axi_aclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Between the two clocks the divider's phase at the ports adds 0.15 ns, which
# hold must cover on top of the common 0.05 ns.
set_clock_uncertainty -setup 0.26 -from [get_clocks clk]        -to [get_clocks s_axi_aclk]
set_clock_uncertainty -setup 0.26 -from [get_clocks s_axi_aclk] -to [get_clocks clk]
set_clock_uncertainty -hold  0.20 -from [get_clocks clk]        -to [get_clocks s_axi_aclk]
set_clock_uncertainty -hold  0.20 -from [get_clocks s_axi_aclk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Mode pins
# ------------------------------------------------------------------------------

# The case values come before the loads and the port budgets, which count from
# the mean clock arrival of the registers that the mode leaves clocked.
foreach {port value} $case_values {
    # Mode pin held at the value of the mode file
    set_case_analysis $value [get_ports $port]
}

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk s_axi_aclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.030 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

proc budget_inputs {clock delay ports} {
    set_input_delay {*}[at_mean_arrival $clock] -max $delay $ports
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0    $ports
}

proc budget_outputs {clock delay ports} {
    set_output_delay {*}[at_mean_arrival $clock] -max $delay $ports
    set_output_delay {*}[at_mean_arrival $clock] -min 0.0    $ports
}

if {$port_share ne ""} {
    set stream_ns [expr {$port_share * $clk_period}]
    set look_ns   [expr {$port_share * $clk_period}]
    set axi_ns    [expr {$port_share * $axi_period}]
    set core_ns   [expr {$port_share * $clk_period}]
    set chain_ns  [expr {$port_share * $axi_period}]
    set reset_ns  [expr {$port_share * $axi_period}]
} else {
    set stream_ns 3.5
    set look_ns   4.3
    set axi_ns    9.5
    set core_ns   [expr {0.40 * $clk_period}]
    set chain_ns  [expr {0.40 * $axi_period}]
    set reset_ns  5.5
}

# ------------------------------------------------------------------------------
# Input stream (clk)
# ------------------------------------------------------------------------------

budget_inputs  clk $stream_ns [get_ports {in_data[*] in_valid}]
budget_outputs clk $stream_ns [get_ports in_ready]

# ------------------------------------------------------------------------------
# Look output (clk)
# ------------------------------------------------------------------------------

budget_inputs  clk $look_ns [get_ports out_ready]
budget_outputs clk $look_ns [get_ports {out_data[*] out_tag[*] out_valid}]

# ------------------------------------------------------------------------------
# AXI4-Lite (s_axi_aclk)
# ------------------------------------------------------------------------------

budget_inputs s_axi_aclk $axi_ns [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wvalid}]
budget_inputs s_axi_aclk $axi_ns [get_ports {s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]

budget_outputs s_axi_aclk $axi_ns [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid}]
budget_outputs s_axi_aclk $axi_ns [get_ports {s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]

# ------------------------------------------------------------------------------
# Resets (s_axi_aclk)
# ------------------------------------------------------------------------------

# Both resets are asserted only just after a rising edge of s_axi_aclk and
# released synchronously, so they are timed from that clock into the clear
# pins of the reset synchronizers and flags, the only registers that they
# reach at speed. The AXI reset reaches the AXI domain alone and keeps the
# interface budget of 9.5 ns. rst_n keeps 5.5 ns, the latest assertion of
# the specification's limits, for every clear pin; the specification's
# tighter bound for the stream ports is timed through the clear pins by make
# reset_path, since sign-off timing stops at them.
budget_inputs s_axi_aclk $axi_ns   [get_ports s_axi_aresetn]
budget_inputs s_axi_aclk $reset_ns [get_ports rst_n]

# ------------------------------------------------------------------------------
# Test and memory BIST pins (clk)
# ------------------------------------------------------------------------------

budget_inputs  clk $core_ns [get_ports {test_mode scan_en mbist_en}]
budget_outputs clk $core_ns [get_ports {mbist_done mbist_fail}]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}

budget_inputs  clk $core_ns [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]]
budget_outputs clk $core_ns [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]

# Chain 15 holds the AXI domain's registers.
budget_inputs  s_axi_aclk $chain_ns [get_ports {scan_in[15]}]
budget_outputs s_axi_aclk $chain_ns [get_ports {scan_out[15]}]
