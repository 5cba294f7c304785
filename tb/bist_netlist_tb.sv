// =============================================================================
// bist_netlist_tb.sv : memory BIST run on a gate-level netlist
// =============================================================================

`timescale 1ns/1ps

module bist_netlist_tb;

  localparam real CLK_PERIOD   = 8.695;
  localparam int  RESET_CYCLES = 8;
  localparam int  ACCESSES     = 5120;

  // Two synchronizer stages, the controller's entry and settle states, and the
  // read, compare and result registers behind the last access.
  localparam int  SYNC_CYCLES  = 16;
  localparam int  HOLD_CYCLES  = 200;
  localparam int  EXIT_CYCLES  = 8;
  localparam int  WATCHDOG_NS  = 200_000;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic [39:0] in_data       = '0;
  logic        in_valid      = 1'b0;
  wire         in_ready;
  wire  [39:0] out_data;
  wire  [31:0] out_tag;
  wire         out_valid;
  logic        out_ready     = 1'b1;
  logic        s_axi_aclk    = 1'b0;
  logic        s_axi_aresetn = 1'b0;
  logic [7:0]  s_axi_awaddr  = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata   = '0;
  logic        s_axi_wvalid  = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready  = 1'b1;
  logic [7:0]  s_axi_araddr  = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready  = 1'b1;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [15:0] scan_in       = '0;
  wire  [15:0] scan_out;
  logic        mbist_en      = 1'b0;
  wire         mbist_done;
  wire         mbist_fail;

  matadi dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk        = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(CLK_PERIOD / 2.0);
      clk        = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Result watch
  // ---------------------------------------------------------------------------

  int  cycle       = 0;
  int  start_cycle = -1;
  int  done_cycle  = -1;
  int  fail_cycle  = -1;
  int  leave_cycle = -1;
  int  clear_cycle = -1;
  int  unknown     = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (start_cycle >= 0) begin
      if ($isunknown({mbist_done, mbist_fail})) unknown++;
      if (done_cycle < 0 && mbist_done === 1'b1) done_cycle = cycle;
      if (fail_cycle < 0 && mbist_fail === 1'b1) fail_cycle = cycle;
    end
    if (leave_cycle >= 0 && clear_cycle < 0 && mbist_done === 1'b0 && mbist_fail === 1'b0)
      clear_cycle = cycle;
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // A run with a planted macro fault is started with +expect_fail=1 and
  // passes only if mbist_fail rises and holds.
  initial begin
    int  expect_fail;
    int  elapsed;
    int  cleared;
    bit  fail_end;
    bit  done_end;
    bit  result_good;
    bit  passed;

    expect_fail = 0;
    void'($value$plusargs("expect_fail=%d", expect_fail));

    repeat (RESET_CYCLES) @(posedge clk);
    @(posedge s_axi_aclk);
    #1;
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (20) @(posedge clk);

    // Entry
    @(posedge s_axi_aclk);
    #1;
    mbist_en    = 1'b1;
    start_cycle = cycle;

    while (done_cycle < 0 && cycle - start_cycle < ACCESSES + 4 * SYNC_CYCLES) @(posedge clk);
    repeat (HOLD_CYCLES) @(posedge clk);
    @(negedge clk);
    done_end = mbist_done === 1'b1;
    fail_end = mbist_fail === 1'b1;

    // Exit
    @(posedge s_axi_aclk);
    #1;
    mbist_en    = 1'b0;
    leave_cycle = cycle;
    while (clear_cycle < 0 && cycle - leave_cycle < EXIT_CYCLES) @(posedge clk);
    @(negedge clk);

    elapsed     = done_cycle < 0 ? -1 : done_cycle - start_cycle;
    cleared     = clear_cycle < 0 ? -1 : clear_cycle - leave_cycle;
    result_good = expect_fail ? fail_cycle >= 0 && fail_end : fail_cycle < 0;
    passed      = done_cycle >= 0 && elapsed >= ACCESSES && elapsed <= ACCESSES + SYNC_CYCLES &&
                  result_good && unknown == 0 && done_end && cleared >= 0;
    $display("bist clock_ns %.3f expect_fail %0d", CLK_PERIOD, expect_fail);
    $display("bist done_cycles %0d bound %0d fail_cycles %0d unknown %0d done_at_end %b fail_at_end %b",
             elapsed, ACCESSES + SYNC_CYCLES, fail_cycle < 0 ? -1 : fail_cycle - start_cycle,
             unknown, done_end, fail_end);
    $display("bist exit_cycles %0d bound %0d", cleared, EXIT_CYCLES);
    if (passed) $display("BIST_NETLIST PASS");
    else $display("BIST_NETLIST FAIL");
    $finish;
  end

  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("BIST_NETLIST FAIL watchdog at %0t", $realtime);
    $finish;
  end

endmodule
