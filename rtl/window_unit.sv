// =============================================================================
// window_unit.sv : look start, window ROM and multiplier, table by scripts/gen_rom_tables.py
// =============================================================================

module window_unit #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        scan_en,

  // look start
  input  logic [15:0]                 centroid,
  input  logic                        half,
  input  logic [4:0]                  read_index,
  output logic [6:0]                  read_word_first,
  output logic                        read_half_first,
  output logic [6:0]                  read_word_second,
  output logic                        read_half_second,

  // weights
  input  logic [4:0]                  weight_index,
  output logic [15:0]                 weight_second,

  // window multiplier, [lane][0 = I, 1 = Q]
  input  logic                        operand_load,
  input  logic                        partial_load,
  input  logic                        product_load,
  input  logic [LANES-1:0][1:0][14:0] operand,
  output logic [LANES-1:0][1:0][15:0] product
);

  // ===========================================================================
  // Window table, w[j] for j = 0 to 32
  // ===========================================================================

  function automatic logic [14:0] window_weight(input logic [5:0] index);
    logic [14:0] value;
    case (index)
      6'd0  : value = 15'd1311;
      6'd1  : value = 15'd1347;
      6'd2  : value = 15'd1456;
      6'd3  : value = 15'd1635;
      6'd4  : value = 15'd1884;
      6'd5  : value = 15'd2201;
      6'd6  : value = 15'd2581;
      6'd7  : value = 15'd3021;
      6'd8  : value = 15'd3518;
      6'd9  : value = 15'd4066;
      6'd10 : value = 15'd4660;
      6'd11 : value = 15'd5295;
      6'd12 : value = 15'd5963;
      6'd13 : value = 15'd6660;
      6'd14 : value = 15'd7377;
      6'd15 : value = 15'd8109;
      6'd16 : value = 15'd8847;
      6'd17 : value = 15'd9586;
      6'd18 : value = 15'd10318;
      6'd19 : value = 15'd11035;
      6'd20 : value = 15'd11732;
      6'd21 : value = 15'd12400;
      6'd22 : value = 15'd13034;
      6'd23 : value = 15'd13629;
      6'd24 : value = 15'd14177;
      6'd25 : value = 15'd14673;
      6'd26 : value = 15'd15114;
      6'd27 : value = 15'd15494;
      6'd28 : value = 15'd15810;
      6'd29 : value = 15'd16059;
      6'd30 : value = 15'd16239;
      6'd31 : value = 15'd16348;
      6'd32 : value = 15'd16384;
      default: value = 15'd0;
    endcase
    return value;
  endfunction

  function automatic logic [4:0] reverse_five(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // ===========================================================================
  // Look start and spectrum bins
  // ===========================================================================

  // The first operand is look bin n + 32 and the second look bin n.
  logic [7:0] centroid_bin;
  logic [7:0] look_start;
  logic [4:0] read_bin;
  logic [7:0] bin_first;
  logic [7:0] bin_second;

  assign centroid_bin = 8'(({1'b0, centroid} + 17'd128) >> 8);
  assign look_start   = centroid_bin + {1'b1, half, 6'd0};
  assign read_bin     = reverse_five(read_index);
  assign bin_first    = look_start + {2'd0, 1'b1, read_bin};
  assign bin_second   = look_start + {3'd0, read_bin};

  assign read_word_first  = bin_first[6:0];
  assign read_half_first  = bin_first[7];
  assign read_word_second = bin_second[6:0];
  assign read_half_second = bin_second[7];

  // ===========================================================================
  // Weights
  // ===========================================================================

  logic [4:0]  weight_bin;
  logic [5:0]  weight_bin_first;
  logic [14:0] weight_first;

  assign weight_bin       = reverse_five(weight_index);
  assign weight_bin_first = 6'd32 - {1'b0, weight_bin};
  assign weight_first     = window_weight(weight_bin_first);
  assign weight_second    = {1'b0, window_weight({1'b0, weight_bin})};

  // ===========================================================================
  // Operand registers
  // ===========================================================================

  // Held outside window passes unless stress is set, so the multiplier stays quiet.
  logic [LANES-1:0][1:0][14:0] operand_held;
  logic [14:0]                 weight_held;
  logic                        operand_clock;

  clock_gate u_gate_operands (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_held <= operand;
    weight_held  <= weight_first;
  end

  // ===========================================================================
  // Window multiplier
  // ===========================================================================

  logic [LANES-1:0][1:0][22:0] partial_low;
  logic [LANES-1:0][1:0][22:0] partial_high;
  logic                        partial_clock;
  logic                        product_clock;

  clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (partial_load),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic signed [22:0] low;
      logic signed [22:0] high;
      logic signed [29:0] sum;

      // first stage: two 15x8 products
      assign low  = signed'(operand_held[lane][part]) * signed'({1'b0, weight_held[7:0]});
      assign high = signed'(operand_held[lane][part]) * signed'({1'b0, weight_held[14:8]});

      always_ff @(posedge partial_clock) begin
        partial_low[lane][part]  <= low;
        partial_high[lane][part] <= high;
      end

      // second stage: sum and Q14 rounding
      assign sum = 30'(signed'(partial_low[lane][part])) + (30'(signed'(partial_high[lane][part])) <<< 8) + 30'sd8192;

      always_ff @(posedge product_clock) begin
        product[lane][part] <= 16'(sum >>> 14);
      end
    end
  end

endmodule
