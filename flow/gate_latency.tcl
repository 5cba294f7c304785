# ==============================================================================
# gate_latency.tcl : clock gate arrivals of run 42, by scripts/gate_latency.tcl
# ==============================================================================

# Read from build/flow/5_cts.odb with func_125.sdc, slow corner, propagated
# clocks and wires estimated from placement. Times in ns.

# Mean register arrival by clock
set gate_latency_means {
    clk          2.044
    s_axi_aclk   2.038
}

# Gate arrival less its clock's mean, for gates that the table lacks: the
# mean over the 32 gates below, which range from -0.724 to -0.654.
set gate_latency_default -0.688

# Gate, its clock and the arrival at its clock pin
set gate_latency_arrivals {
    {u_exponents.g_buffer[0].g_group[0].u_gate.u_cell}  {clk 1.343}
    {u_exponents.g_buffer[0].g_group[1].u_gate.u_cell}  {clk 1.388}
    {u_exponents.g_buffer[0].g_group[2].u_gate.u_cell}  {clk 1.388}
    {u_exponents.g_buffer[0].g_group[3].u_gate.u_cell}  {clk 1.390}
    {u_exponents.g_buffer[0].g_group[4].u_gate.u_cell}  {clk 1.388}
    {u_exponents.g_buffer[0].g_group[5].u_gate.u_cell}  {clk 1.388}
    {u_exponents.g_buffer[0].g_group[6].u_gate.u_cell}  {clk 1.390}
    {u_exponents.g_buffer[0].g_group[7].u_gate.u_cell}  {clk 1.382}
    {u_exponents.g_buffer[0].g_group[8].u_gate.u_cell}  {clk 1.343}
    {u_exponents.g_buffer[0].g_group[9].u_gate.u_cell}  {clk 1.388}
    {u_exponents.g_buffer[0].g_group[10].u_gate.u_cell} {clk 1.343}
    {u_exponents.g_buffer[0].g_group[11].u_gate.u_cell} {clk 1.382}
    {u_exponents.g_buffer[0].g_group[12].u_gate.u_cell} {clk 1.388}
    {u_exponents.g_buffer[0].g_group[13].u_gate.u_cell} {clk 1.389}
    {u_exponents.g_buffer[0].g_group[14].u_gate.u_cell} {clk 1.338}
    {u_exponents.g_buffer[0].g_group[15].u_gate.u_cell} {clk 1.338}
    {u_exponents.g_buffer[1].g_group[0].u_gate.u_cell}  {clk 1.334}
    {u_exponents.g_buffer[1].g_group[1].u_gate.u_cell}  {clk 1.333}
    {u_exponents.g_buffer[1].g_group[2].u_gate.u_cell}  {clk 1.333}
    {u_exponents.g_buffer[1].g_group[3].u_gate.u_cell}  {clk 1.377}
    {u_exponents.g_buffer[1].g_group[4].u_gate.u_cell}  {clk 1.334}
    {u_exponents.g_buffer[1].g_group[5].u_gate.u_cell}  {clk 1.340}
    {u_exponents.g_buffer[1].g_group[6].u_gate.u_cell}  {clk 1.339}
    {u_exponents.g_buffer[1].g_group[7].u_gate.u_cell}  {clk 1.340}
    {u_exponents.g_buffer[1].g_group[8].u_gate.u_cell}  {clk 1.333}
    {u_exponents.g_buffer[1].g_group[9].u_gate.u_cell}  {clk 1.333}
    {u_exponents.g_buffer[1].g_group[10].u_gate.u_cell} {clk 1.320}
    {u_exponents.g_buffer[1].g_group[11].u_gate.u_cell} {clk 1.333}
    {u_exponents.g_buffer[1].g_group[12].u_gate.u_cell} {clk 1.377}
    {u_exponents.g_buffer[1].g_group[13].u_gate.u_cell} {clk 1.324}
    {u_exponents.g_buffer[1].g_group[14].u_gate.u_cell} {clk 1.340}
    {u_exponents.g_buffer[1].g_group[15].u_gate.u_cell} {clk 1.340}
}
