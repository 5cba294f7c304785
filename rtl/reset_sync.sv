// =============================================================================
// reset_sync.sv : two-stage reset synchronizer with test bypass
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic synced_n
);

  logic [1:0] stage;

  // asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan drives the raw reset straight through. A multiplexer cell keeps the
  // bypass from being built of gates that could pulse the clear.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage[1]),
    .A1 (reset_n),
    .S  (test_mode),
    .X  (synced_n)
  );

endmodule
