# ==============================================================================
# reset_cross_bad.sdc : clocks and reset budgets of the crossing bad input
# ==============================================================================

create_clock -name clk        -period 8.0  [get_ports clk]
create_clock -name s_axi_aclk -period 16.0 [get_ports s_axi_aclk]

set_input_delay -clock s_axi_aclk -max 9.5 [get_ports {s_axi_aresetn request}]
set_input_delay -clock s_axi_aclk -max 5.5 [get_ports rst_n]
set_output_delay -clock clk -max 3.5 [get_ports taken]
