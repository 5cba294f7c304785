// =============================================================================
// sync_bit.sv : two-stage level synchronizer
// =============================================================================

module sync_bit (
  input  logic clk,
  input  logic rst_n,
  input  logic data,
  output logic synced
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], data};
    end
  end

  assign synced = stage[1];

endmodule
