// =============================================================================
// block_scaler.sv : block headroom count and exponent update
// =============================================================================

module block_scaler (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // words being written, lane 0 in the upper halves
  input  logic            count_enable,
  input  logic [63:0]     count_even,
  input  logic [63:0]     count_odd,

  // exponent update between passes
  input  logic            update,
  input  logic            update_common,
  input  logic            update_save,
  input  logic            update_restore,
  input  logic            load,
  input  logic [7:0]      load_exponent,

  // alignment of the next pass, shift -2 to 13
  output logic [1:0][4:0] shift,
  output logic [1:0][7:0] exponent
);

  // ===========================================================================
  // Redundant sign bits
  // ===========================================================================

  // A component has n redundant sign bits where its n upper bit pairs are equal,
  // so the block minimum is the leading-zero count of the OR of all pair masks.
  function automatic logic [14:0] sign_changes(input logic [15:0] value);
    return value[15:1] ^ value[14:0];
  endfunction

  function automatic logic [3:0] leading_zeros(input logic [14:0] mask);
    logic [3:0] count;
    count = 4'd15;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (mask[bit_index]) begin
        count = 4'(14 - bit_index);
      end
    end
    return count;
  endfunction

  // ===========================================================================
  // Block minimum
  // ===========================================================================

  logic [1:0][14:0] change_mask;
  logic [1:0][14:0] written_changes;
  logic             mask_clock;

  always_comb begin
    written_changes[0] = sign_changes(count_even[63:48]) | sign_changes(count_even[47:32])
                       | sign_changes(count_odd[63:48])  | sign_changes(count_odd[47:32]);
    written_changes[1] = sign_changes(count_even[31:16]) | sign_changes(count_even[15:0])
                       | sign_changes(count_odd[31:16])  | sign_changes(count_odd[15:0]);
  end

  // The gates of registers with a reset also open while it is asserted, so
  // that a simulation that starts with the reset low sets those registers.
  clock_gate u_gate_mask (
    .clk         (clk),
    .enable      (update | count_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (mask_clock)
  );

  always_ff @(posedge mask_clock or negedge rst_n) begin
    if (!rst_n) begin
      change_mask <= '0;
    end else if (update) begin
      change_mask <= '0;
    end else begin
      change_mask[0] <= change_mask[0] | written_changes[0];
      change_mask[1] <= change_mask[1] | written_changes[1];
    end
  end

  // ===========================================================================
  // Exponent update
  // ===========================================================================

  logic [1:0][4:0] next_shift;
  logic [1:0][7:0] next_exponent;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [14:0]       mask;
    logic [3:0]        headroom;
    logic signed [4:0] wanted;

    assign mask     = update_common ? change_mask[0] | change_mask[1] : change_mask[lane];
    assign headroom = leading_zeros(mask);
    assign wanted   = signed'({1'b0, headroom}) - 5'sd2;

    // The exponent never falls below 0.
    always_comb begin
      if (wanted > 5'sd0 && exponent[lane] < 8'(wanted)) begin
        next_shift[lane] = exponent[lane][4:0];
      end else begin
        next_shift[lane] = wanted;
      end

      next_exponent[lane] = exponent[lane] - 8'(signed'(next_shift[lane]));
    end
  end

  // ===========================================================================
  // State
  // ===========================================================================

  logic [4:0] window_shift;
  logic [7:0] window_exponent;
  logic       shift_update;
  logic       window_update;
  logic       exponent_clock;
  logic       shift_clock;
  logic       window_clock;

  // A load takes priority over an update of the same cycle.
  assign shift_update  = update & ~load;
  assign window_update = shift_update & ~update_restore & update_save;

  clock_gate u_gate_exponent (
    .clk         (clk),
    .enable      (load | update | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (exponent_clock)
  );

  always_ff @(posedge exponent_clock or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= '0;
    end else if (load) begin
      exponent[0] <= load_exponent;
      exponent[1] <= load_exponent;
    end else if (update_restore) begin
      exponent[0] <= window_exponent;
      exponent[1] <= window_exponent;
    end else begin
      exponent <= next_exponent;
    end
  end

  clock_gate u_gate_shift (
    .clk         (clk),
    .enable      (shift_update | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (shift_clock)
  );

  always_ff @(posedge shift_clock or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else if (update_restore) begin
      shift[0] <= window_shift;
      shift[1] <= window_shift;
    end else begin
      shift <= next_shift;
    end
  end

  // shift and exponent saved for the second half's window pass
  clock_gate u_gate_window (
    .clk         (clk),
    .enable      (window_update | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      window_shift    <= '0;
      window_exponent <= '0;
    end else begin
      window_shift    <= next_shift[0];
      window_exponent <= next_exponent[0];
    end
  end

endmodule
