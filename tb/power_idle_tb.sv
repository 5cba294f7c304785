// =============================================================================
// power_idle_tb.sv : idle block with its queue loaded, for power
// =============================================================================

`timescale 1ns/1ps

module power_idle_tb;

  localparam int WINDOW_CYCLES = 10000;
  localparam int QUEUE_ENTRIES = 4;
  localparam int BUSY_TRIES    = 100;

  localparam logic [7:0] REG_CTRL   = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_QUEUE  = 8'h0C;
  localparam logic [7:0] REG_ID     = 8'h14;

  localparam logic [31:0] ENABLE      = 32'h1;
  localparam logic [31:0] STATUS_BUSY = 32'h100;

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

  // clk falls at every whole multiple of the period, where the window opens.
  real period_ns = 8.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.0;
    forever begin
      #(period_ns / 2.0);
      clk        = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(period_ns / 2.0);
      clk        = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("POWER_IDLE FAIL at %0t: %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (errors == 0) $display("POWER_IDLE PASS");
    else $display("POWER_IDLE FAIL %0d errors", errors);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // AXI master
  // ---------------------------------------------------------------------------

  task automatic drive_point();
    @(posedge s_axi_aclk);
    #1;
  endtask

  task automatic axi_write(logic [7:0] address, logic [31:0] data);
    bit address_taken = 1'b0;
    bit data_taken    = 1'b0;
    drive_point();
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    while (!(address_taken && data_taken)) begin
      @(posedge s_axi_aclk);
      if (s_axi_awready === 1'b1) address_taken = 1'b1;
      if (s_axi_wready === 1'b1) data_taken = 1'b1;
      #1;
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
    end
    do @(posedge s_axi_aclk); while (s_axi_bvalid !== 1'b1);
    if (s_axi_bresp !== 2'b00) fail($sformatf("write of %02h answered %b", address, s_axi_bresp));
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data);
    drive_point();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    do @(posedge s_axi_aclk); while (s_axi_arready !== 1'b1);
    #1;
    s_axi_arvalid = 1'b0;
    do @(posedge s_axi_aclk); while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    if (s_axi_rresp !== 2'b00) fail($sformatf("read of %02h answered %b", address, s_axi_rresp));
  endtask

  // ---------------------------------------------------------------------------
  // Window watch
  // ---------------------------------------------------------------------------

  bit     in_window = 1'b0;
  longint edges     = 0;

  always @(posedge clk) if (in_window) begin
    edges++;
    if (in_ready !== 1'b1) fail($sformatf("in_ready %b with CTRL.ENABLE set", in_ready));
    if (out_valid !== 1'b0) fail($sformatf("out_valid %b with no input", out_valid));
    if ({s_axi_bvalid, s_axi_rvalid, mbist_done, mbist_fail} !== 4'b0) fail("AXI response or BIST output in the window");
  end

  initial begin
    #1;
    #(window_from_ps / 1000.0 + (WINDOW_CYCLES + 1000) * period_ns);
    fail("watchdog: the run did not end");
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // The window opens at +window_from_ps, which must be a falling edge of clk
  // after the STATUS read that returns BUSY 0. The activity file of the
  // simulator starts at the same time.
  real         window_from_ps = 0.0;
  real         window_end_ps  = 0.0;
  logic [31:0] status_value   = '0;
  int          tries          = 0;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("window_from_ps=%f", window_from_ps)) begin
      fail("no +window_from_ps");
      finish_run();
    end

    repeat (8) @(posedge s_axi_aclk);
    #1;
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (2) @(posedge s_axi_aclk);

    axi_read(REG_ID, status_value);
    if (status_value !== 32'h4D53_4102) fail($sformatf("ID %08h", status_value));
    axi_write(REG_CTRL, ENABLE);
    for (int entry = 0; entry < QUEUE_ENTRIES; entry++)
      axi_write(REG_QUEUE, {16'(entry * 4099 + 1234), 16'(entry * 256 + 100)});

    do begin
      axi_read(REG_STATUS, status_value);
      tries++;
    end while (status_value[8] !== 1'b0 && tries < BUSY_TRIES);
    if (status_value[8] !== 1'b0) fail($sformatf("STATUS.BUSY still set after %0d reads", tries));
    if (status_value[6:4] !== 3'(QUEUE_ENTRIES))
      fail($sformatf("STATUS %08h, queue count %0d expected", status_value, QUEUE_ENTRIES));
    $display("power_idle STATUS %08h at %0t, BUSY 0 after %0d reads", status_value, $realtime, tries);

    if ($realtime * 1000.0 >= window_from_ps) fail($sformatf("window start %0.0f ps not after the STATUS read", window_from_ps));
    #(window_from_ps / 1000.0 - $realtime);
    if ($rtoi($realtime * 1000.0) % $rtoi(period_ns * 1000.0) != 0)
      fail($sformatf("window start %0.0f ps is not a falling edge of clk", window_from_ps));
    in_window = 1'b1;
    #(WINDOW_CYCLES * period_ns);
    window_end_ps = $realtime * 1000.0;
    if (edges != WINDOW_CYCLES) fail($sformatf("%0d clk edges in the window, %0d expected", edges, WINDOW_CYCLES));
    $display("power_idle window_ps %0.0f %0.0f edges %0d period_ns %0.3f", window_from_ps, window_end_ps, edges, period_ns);
    finish_run();
  end

endmodule
