// =============================================================================
// sram_512x64.sv : 512x64 single-port macro with test port
// =============================================================================

module sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,

  // functional port
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout,

  // test port
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,

  // test compare
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic [7:0]  bist_miss
);

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_BM        (bm),
    .A_DOUT      (dout),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm),
    .A_DLY       (1'b1)
  );

  // A full word compare does not fit behind the macro's access time, so each
  // group of eight bits is reduced into a register first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_miss <= '0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        bist_miss[g] <= bist_check & (dout[8 * g +: 8] != {8{bist_expect}});
      end
    end
  end

endmodule
