// =============================================================================
// butterfly.sv : radix-2 butterfly with pipelined complex multiplier
// =============================================================================

module butterfly (
  input  logic                    clk,
  input  logic                    scan_en,

  // stage loads, one per pipeline step
  input  logic                    product_load,
  input  logic                    rounded_load,
  input  logic                    result_load,

  input  logic                    window,

  // aligned inputs, [0 = I, 1 = Q]
  input  logic [1:0][14:0]        first,
  input  logic [1:0][14:0]        second,
  input  logic signed [15:0]      coefficient_real,
  input  logic signed [15:0]      coefficient_imag,
  input  logic signed [15:0]      coefficient_imag_negated,

  // weighted first input of a window pass, one cycle before the last stage
  input  logic [1:0][15:0]        window_product,

  output logic [1:0][15:0]        sum,
  output logic [1:0][15:0]        difference
);

  // ===========================================================================
  // First stage: products split at coefficient bit 8
  // ===========================================================================

  // Products 0 and 1 form the real part, 2 and 3 the imaginary part.
  logic [3:0][14:0]        factor;
  logic [3:0][15:0]        coefficient;
  logic [3:0][22:0]        partial_low;
  logic [3:0][22:0]        partial_high;
  logic [1:0][14:0]        first_delayed;
  logic                    product_clock;

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  assign factor[0]      = second[0];
  assign factor[1]      = second[1];
  assign factor[2]      = second[0];
  assign factor[3]      = second[1];
  assign coefficient[0] = coefficient_real;
  assign coefficient[1] = coefficient_imag_negated;
  assign coefficient[2] = coefficient_imag;
  assign coefficient[3] = coefficient_real;

  for (genvar product = 0; product < 4; product++) begin : g_product
    logic signed [22:0] low;
    logic signed [22:0] high;

    assign low  = signed'(factor[product]) * signed'({1'b0, coefficient[product][7:0]});
    assign high = signed'(factor[product]) * signed'(coefficient[product][15:8]);

    always_ff @(posedge product_clock) begin
      partial_low[product]  <= low;
      partial_high[product] <= high;
    end
  end

  always_ff @(posedge product_clock) begin
    first_delayed <= first;
  end

  // ===========================================================================
  // Second stage: sums of products with one rounding
  // ===========================================================================

  logic [1:0][16:0]        rounded;
  logic [1:0][14:0]        first_aligned;
  logic                    rounded_clock;

  clock_gate u_gate_rounded (
    .clk         (clk),
    .enable      (rounded_load),
    .test_enable (scan_en),
    .gated_clk   (rounded_clock)
  );

  for (genvar part = 0; part < 2; part++) begin : g_sum
    logic signed [30:0] total;

    assign total = 31'(signed'(partial_low[2*part]))
                 + (31'(signed'(partial_high[2*part])) <<< 8)
                 + 31'(signed'(partial_low[2*part+1]))
                 + (31'(signed'(partial_high[2*part+1])) <<< 8)
                 + 31'sd8192;

    always_ff @(posedge rounded_clock) begin
      rounded[part] <= 17'(total >>> 14);
    end
  end

  always_ff @(posedge rounded_clock) begin
    first_aligned <= first_delayed;
  end

  // ===========================================================================
  // Third stage: sum and difference
  // ===========================================================================

  logic                    result_clock;

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  for (genvar part = 0; part < 2; part++) begin : g_output
    logic signed [16:0] operand;

    assign operand = window ? 17'(signed'(window_product[part])) : 17'(signed'(first_aligned[part]));

    always_ff @(posedge result_clock) begin
      sum[part]        <= 16'(operand + signed'(rounded[part]));
      difference[part] <= 16'(operand - signed'(rounded[part]));
    end
  end

endmodule
