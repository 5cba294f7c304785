// =============================================================================
// exponent_store.sv : pulse exponents and tile maximum for both buffers
// =============================================================================

module exponent_store (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // writes from the corner turn, one per pulse
  input  logic       write_enable,
  input  logic       write_buffer,
  input  logic [7:0] write_pulse,
  input  logic [6:0] write_exponent,

  // largest exponent of a tile
  input  logic       emax_buffer,
  output logic [6:0] tile_emax,

  // engine reads, registered
  input  logic       exp_rd_buffer,
  input  logic [5:0] exp_rd_word,
  output logic [6:0] exp_rd_pulse_0,
  output logic [6:0] exp_rd_pulse_1,
  output logic [6:0] exp_rd_pulse_2,
  output logic [6:0] exp_rd_pulse_3
);

  logic [6:0] exponent [2][256];
  logic [6:0] emax     [2];
  logic       group_clock [2][16];

  // ===========================================================================
  // Exponents
  // ===========================================================================

  // One gated clock per buffer and group of 16 pulses, so that only the group
  // being written is clocked.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar g = 0; g < 16; g++) begin : g_group
      logic group_write;

      assign group_write = write_enable & (write_buffer == 1'(b)) & (write_pulse[7:4] == 4'(g));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (group_write),
        .test_enable (scan_en),
        .gated_clk   (group_clock[b][g])
      );

      logic [6:0] entry [16];

      always_ff @(posedge group_clock[b][g]) begin
        for (int i = 0; i < 16; i++) begin
          if (write_pulse[3:0] == 4'(i)) begin
            entry[i] <= write_exponent;
          end
        end
      end

      for (genvar i = 0; i < 16; i++) begin : g_entry
        assign exponent[b][16 * g + i] = entry[i];
      end
    end
  end

  // ===========================================================================
  // Tile maximum
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emax[0] <= 7'd0;
      emax[1] <= 7'd0;
    end else if (write_enable) begin
      if (write_pulse == 8'd0 || write_exponent > emax[write_buffer]) begin
        emax[write_buffer] <= write_exponent;
      end
    end
  end

  assign tile_emax = emax[emax_buffer];

  // ===========================================================================
  // Read port
  // ===========================================================================

  always_ff @(posedge clk) begin
    exp_rd_pulse_0 <= exponent[exp_rd_buffer][{2'd0, exp_rd_word}];
    exp_rd_pulse_1 <= exponent[exp_rd_buffer][{2'd1, exp_rd_word}];
    exp_rd_pulse_2 <= exponent[exp_rd_buffer][{2'd2, exp_rd_word}];
    exp_rd_pulse_3 <= exponent[exp_rd_buffer][{2'd3, exp_rd_word}];
  end

endmodule
