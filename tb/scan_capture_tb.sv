// =============================================================================
// scan_capture_tb.sv : scan load, one capture clock and unload
// =============================================================================

`timescale 1ns/1ps

module scan_capture_tb;

  localparam real PERIOD       = 40.0;
  localparam int  CHAINS       = 16;
  localparam int  MAX_LENGTH   = 2048;
  localparam int  MAX_PATTERNS = 256;
  localparam int  INPUT_BITS   = 95;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b1;
  wire  [39:0] in_data;
  wire         in_valid;
  wire         in_ready;
  wire  [39:0] out_data;
  wire  [31:0] out_tag;
  wire         out_valid;
  wire         out_ready;
  logic        s_axi_aclk    = 1'b0;
  logic        s_axi_aresetn = 1'b1;
  wire  [7:0]  s_axi_awaddr;
  wire         s_axi_awvalid;
  wire         s_axi_awready;
  wire  [31:0] s_axi_wdata;
  wire         s_axi_wvalid;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_bready;
  wire  [7:0]  s_axi_araddr;
  wire         s_axi_arvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  wire         s_axi_rready;
  logic        test_mode     = 1'b1;
  logic        scan_en       = 1'b1;
  logic [15:0] scan_in       = '0;
  wire  [15:0] scan_out;
  logic        mbist_en      = 1'b0;
  wire         mbist_done;
  wire         mbist_fail;

  // The order of this word is the one that scan_capture.py writes.
  logic [INPUT_BITS-1:0] functional = '0;

  assign {in_data, in_valid, out_ready, s_axi_awaddr, s_axi_awvalid, s_axi_wdata, s_axi_wvalid,
          s_axi_bready, s_axi_araddr, s_axi_arvalid, s_axi_rready} = functional;

  matadi dut (.*);

  // Output pins of the macros, written by scan_capture.py for the netlist
  `include "scan_capture_probes.svh"

  // ---------------------------------------------------------------------------
  // Pattern files
  // ---------------------------------------------------------------------------

  logic [CHAINS-1:0]     load_word  [MAX_PATTERNS * MAX_LENGTH];
  logic [INPUT_BITS-1:0] input_word [MAX_PATTERNS];
  logic [MAX_LENGTH-1:0] unload     [CHAINS];

  // ---------------------------------------------------------------------------
  // Load, capture and unload
  // ---------------------------------------------------------------------------

  // Both clocks pulse together, as on the tester. Inputs change in the low
  // phase only. The unload of a pattern overlaps the load of the next one,
  // and scan_out is read before each shift edge, so that the first bit read
  // is the last flop's capture. An unload is printed at the full width of
  // its register, of which the last +length characters hold the reads.
  task automatic pulse();
    #(PERIOD / 2.0);
    clk        = 1'b1;
    s_axi_aclk = 1'b1;
    #(PERIOD / 2.0);
    clk        = 1'b0;
    s_axi_aclk = 1'b0;
  endtask

  initial begin
    int    patterns;
    int    length;
    int    cycles;
    string load_file;
    string input_file;
    patterns = 0;
    length   = 0;
    cycles   = 0;
    if (!$value$plusargs("patterns=%d", patterns) || !$value$plusargs("length=%d", length) ||
        !$value$plusargs("loads=%s", load_file) || !$value$plusargs("inputs=%s", input_file)) begin
      $display("SCAN_CAPTURE FAIL plusargs patterns, length, loads and inputs are needed");
      $finish;
    end
    if (patterns < 1 || patterns > MAX_PATTERNS || length < 1 || length > MAX_LENGTH) begin
      $display("SCAN_CAPTURE FAIL %0d patterns of %0d shifts out of range", patterns, length);
      $finish;
    end
    $readmemb(load_file, load_word, 0, patterns * length - 1);
    $readmemb(input_file, input_word, 0, patterns - 1);

    #(PERIOD / 4.0);
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      for (int chain = 0; chain < CHAINS; chain++) unload[chain] = '0;

      // Shift
      scan_en = 1'b1;
      for (int shift = 0; shift < length; shift++) begin
        for (int chain = 0; chain < CHAINS; chain++) unload[chain] = {unload[chain][MAX_LENGTH-2:0], scan_out[chain]};
        scan_in = (pattern < patterns) ? load_word[pattern * length + shift] : '0;
        pulse();
        cycles++;
      end
      if (pattern > 0) begin
        for (int chain = 0; chain < CHAINS; chain++)
          $display("unload %0d %0d %b", pattern - 1, chain, unload[chain]);
      end

      // Capture
      if (pattern < patterns) begin
        scan_en    = 1'b0;
        scan_in    = '0;
        functional = input_word[pattern];
        #(PERIOD / 4.0);
        $display("capture %0d macros %b", pattern, macro_outputs);
        #(PERIOD / 4.0);
        clk        = 1'b1;
        s_axi_aclk = 1'b1;
        #(PERIOD / 2.0);
        clk        = 1'b0;
        s_axi_aclk = 1'b0;
        scan_en    = 1'b1;
        cycles++;
      end
    end

    $display("capture clocks clk %.3f ns s_axi_aclk %.3f ns", PERIOD, PERIOD);
    $display("SCAN_CAPTURE DONE %0d patterns %0d cycles", patterns, cycles);
    $finish;
  end

endmodule
