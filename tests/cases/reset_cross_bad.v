// =============================================================================
// reset_cross_bad.v : AXI reset clearing a register that the core reads
// =============================================================================

module reset_cross_bad (
  input  wire clk,
  input  wire s_axi_aclk,
  input  wire s_axi_aresetn,
  input  wire rst_n,
  input  wire request,
  output wire taken
);

  wire request_q;

  // request toggle in the AXI domain, cleared by the AXI reset
  sg13g2_dfrbpq_1 u_request (
    .CLK     (s_axi_aclk),
    .RESET_B (s_axi_aresetn),
    .D       (request),
    .Q       (request_q)
  );

  // the core samples it
  sg13g2_dfrbpq_1 u_taken (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (request_q),
    .Q       (taken)
  );

endmodule
