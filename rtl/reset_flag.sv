// =============================================================================
// reset_flag.sv : two-stage reset synchronizer whose output gates ports
// =============================================================================

module reset_flag (
  input  logic clk,
  input  logic reset_n,
  output logic flag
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

  // No test bypass: the flag gates data, not clear pins, so scan may load it.
  assign flag = stage[1];

endmodule
