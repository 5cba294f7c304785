// =============================================================================
// scan_shift_tb.sv : pattern shift through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  CHAINS       = 16;
  localparam int  PATTERN_BITS = 64;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b1;
  logic [39:0] in_data       = '0;
  logic        in_valid      = 1'b0;
  wire         in_ready;
  wire  [39:0] out_data;
  wire  [31:0] out_tag;
  wire         out_valid;
  logic        out_ready     = 1'b0;
  logic        s_axi_aclk    = 1'b0;
  logic        s_axi_aresetn = 1'b1;
  logic [7:0]  s_axi_awaddr  = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata   = '0;
  logic        s_axi_wvalid  = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [7:0]  s_axi_araddr  = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;
  logic        test_mode     = 1'b1;
  logic        scan_en       = 1'b1;
  logic [15:0] scan_in       = '0;
  wire  [15:0] scan_out;
  logic        mbist_en      = 1'b0;
  wire         mbist_done;
  wire         mbist_fail;

  matadi dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Both clocks shift at the same period with aligned rising edges. The resets
  // stay high, since test_mode passes the reset pins straight to the clears.
  initial begin
    forever begin
      #(SHIFT_PERIOD / 2.0);
      clk        = 1'b1;
      s_axi_aclk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      clk        = 1'b0;
      s_axi_aclk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // A 0110 header, the chain number in four bits, then a single one whose gap
  // to the previous one grows by a bit each time, so that no shifted copy of
  // the pattern matches itself. Zeros follow it.
  function automatic logic pattern_bit(int chain, int index);
    int gap_start;
    if (index < 4) return (index == 1 || index == 2);
    if (index < 8) return chain[7 - index];
    if (index >= PATTERN_BITS) return 1'b0;
    gap_start = 0;
    for (int step = 1; gap_start <= index - 8; step++) begin
      if (gap_start == index - 8) return 1'b1;
      gap_start += step;
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  // Bit j of the pattern enters at rising edge j + 1 and reaches scan_out
  // after edge j + length, so the first known output bit gives the length.
  int cycles = 0;
  int first_known [CHAINS];
  int compared    [CHAINS];
  int mismatches  [CHAINS];

  initial begin
    int shift_cycles;
    int failures;
    shift_cycles = 1024;
    failures     = 0;
    void'($value$plusargs("cycles=%d", shift_cycles));
    for (int chain = 0; chain < CHAINS; chain++) first_known[chain] = -1;

    #(SHIFT_PERIOD / 4.0);
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern_bit(chain, 0);

    while (cycles < shift_cycles) begin
      @(negedge clk);
      cycles++;
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic observed;
        observed = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(observed)) first_known[chain] = cycles;
        if (first_known[chain] >= 0) begin
          int index;
          index = cycles - first_known[chain];
          if (index < PATTERN_BITS) begin
            compared[chain]++;
            if (observed !== pattern_bit(chain, index)) begin
              if (mismatches[chain] == 0)
                $display("chain %0d: bit %0d of the pattern reads %b", chain, index, observed);
              mismatches[chain]++;
            end
          end
        end
        scan_in[chain] = pattern_bit(chain, cycles);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = first_known[chain];
      $display("chain %0d length %0d compared %0d mismatches %0d", chain, length, compared[chain],
               mismatches[chain]);
      if (length < 0 || compared[chain] != PATTERN_BITS || mismatches[chain] != 0) failures++;
    end
    $display("shift clocks clk %.3f ns s_axi_aclk %.3f ns", SHIFT_PERIOD, SHIFT_PERIOD);
    if (failures == 0) $display("SCAN_SHIFT PASS %0d cycles", cycles);
    else $display("SCAN_SHIFT FAIL %0d chains", failures);
    $finish;
  end

endmodule
