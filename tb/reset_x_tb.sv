// =============================================================================
// reset_x_tb.sv : control outputs known after both resets
// =============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD   = 8.695;
  localparam int  RESET_CYCLES = 8;
  localparam int  WATCHDOG_NS  = 100_000;

  localparam logic [7:0]  REG_CTRL = 8'h00;
  localparam logic [7:0]  REG_ID   = 8'h14;
  localparam logic [7:0]  REG_NONE = 8'h40;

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

  // s_axi_aclk toggles on every rising edge of clk, as the chip's divider does.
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
  // Checks
  // ---------------------------------------------------------------------------

  localparam int OUTPUTS = 11;

  string  names [OUTPUTS] = '{"in_ready", "out_valid", "s_axi_awready", "s_axi_wready",
                              "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "mbist_done",
                              "mbist_fail", "s_axi_bresp", "s_axi_rresp"};
  int     unknown [OUTPUTS];
  int     samples [OUTPUTS];
  int     check_cycles = 400;
  bit     checking     = 1'b0;

  task automatic sample(int index, logic [1:0] value, bit judged);
    if (!judged) return;
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        $display("unknown %s = %b at %0t", names[index], value, $realtime);
      unknown[index]++;
    end
  endtask

  // Outputs are read in the middle of the low phase, clear of both edges.
  always @(negedge clk) begin
    sample(0,  in_ready,      checking);
    sample(1,  out_valid,     checking);
    sample(2,  s_axi_awready, checking);
    sample(3,  s_axi_wready,  checking);
    sample(4,  s_axi_bvalid,  checking);
    sample(5,  s_axi_arready, checking);
    sample(6,  s_axi_rvalid,  checking);
    sample(7,  mbist_done,    checking);
    sample(8,  mbist_fail,    checking);
    sample(9,  s_axi_bresp,   checking && s_axi_bvalid === 1'b1);
    sample(10, s_axi_rresp,   checking && s_axi_rvalid === 1'b1);
  end

  // ---------------------------------------------------------------------------
  // AXI accesses
  // ---------------------------------------------------------------------------

  task automatic axi_write(logic [7:0] address, logic [31:0] data);
    @(posedge s_axi_aclk);
    #1;
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    do @(posedge s_axi_aclk); while (s_axi_awready !== 1'b1);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    do @(posedge s_axi_aclk); while (s_axi_bvalid !== 1'b1);
    $display("write %02h answered %b", address, s_axi_bresp);
  endtask

  task automatic axi_read(logic [7:0] address);
    @(posedge s_axi_aclk);
    #1;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    do @(posedge s_axi_aclk); while (s_axi_arready !== 1'b1);
    #1;
    s_axi_arvalid = 1'b0;
    do @(posedge s_axi_aclk); while (s_axi_rvalid !== 1'b1);
    $display("read %02h answered %b data %08h", address, s_axi_rresp, s_axi_rdata);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int failures = 0;

  initial begin
    void'($value$plusargs("check_cycles=%d", check_cycles));

    // both resets from time zero, released together after an AXI edge
    repeat (RESET_CYCLES) @(posedge clk);
    @(posedge s_axi_aclk);
    #1;
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    checking      = 1'b1;
    $display("resets released at %0t", $realtime);

    // responses of every kind, so that each valid is seen high
    repeat (20) @(posedge clk);
    axi_write(REG_CTRL, 32'h1);
    axi_read(REG_ID);
    axi_read(REG_NONE);

    while (samples[0] < check_cycles) @(posedge clk);
    checking = 1'b0;

    for (int index = 0; index < OUTPUTS; index++) begin
      $display("output %s unknown %0d of %0d samples", names[index], unknown[index], samples[index]);
      if (unknown[index] != 0 || samples[index] == 0) failures++;
    end
    if (failures == 0) $display("RESET_X PASS");
    else $display("RESET_X FAIL %0d outputs", failures);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("RESET_X FAIL watchdog at %0t", $realtime);
    $finish;
  end

endmodule
