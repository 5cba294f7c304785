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

  // scan drives the raw reset straight through
  assign synced_n = test_mode ? reset_n : stage[1];

endmodule
