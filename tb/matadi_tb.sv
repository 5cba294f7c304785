// =============================================================================
// matadi_tb.sv : self-checking top-level bench of the Matadi-SAS block
// =============================================================================

`timescale 1ns/1ps

module matadi_tb;

  // ---------------------------------------------------------------------------
  // Sizes and register map
  // ---------------------------------------------------------------------------

  localparam int PAR_MAX     = 4096;
  localparam int IN_MAX      = 32768;
  localparam int OUT_MAX     = 32768;
  localparam int RB_MAX      = 4096;
  localparam int BIN_SAMPLES = 256;
  localparam int TILE_INPUTS = 2048;
  localparam int ERROR_LIMIT = 8;

  // mbist_done rises at the 5,131st edge counting E, the first edge that
  // sees mbist_en high, as the first, and the bench sees it at the next one.
  localparam int BIST_DONE_CYCLES = 5132;

  // Access k of the March C- test (from 1) falls in the cycle after edge
  // k + 6: two synchronizer stages, the register after them and three cycles
  // before the first access. A miscompare in its read data passes the read,
  // compare and result registers, so mbist_fail rises at edge k + 9 and the
  // bench sees it at the next one (the integration description, section 9.2).
  localparam int BIST_FAIL_LATENCY = 10;
  localparam int MARCH_WORDS       = 512;

  // BIST at the ports, in edges after E (the interface description, section
  // 6): in_ready, out_valid and the AXI handshakes held from E + 4,
  // out_data and out_tag at 0 from E + 5, and mbist_done and mbist_fail seen
  // low at the fifth edge with mbist_en low.
  localparam int BIST_HOLD_EDGE  = 4;
  localparam int BIST_FALL_EDGES = 5;

  // Range-bin period with one butterfly, and the leads of an exponent fault
  // and a queue release over the first sample of their range bin, in clk
  // edges with out_ready high
  localparam int BIN_PERIOD    = 1972;
  localparam int EXPONENT_LEAD = 264;
  localparam int RELEASE_LEAD  = 5;

  // Edges of STATUS.BUSY's sources, with out_ready high. A tile is complete
  // at the edge after the acceptance of its last sample. The last look pass
  // of a range bin ends at edge E0, which sets looks_valid, and the output
  // macro's busy flag rises at E0 + 1. looks_valid falls at E0 + 261, and the
  // first sample reaches the output register at E0 + 265 and leaves at
  // E0 + LOOK_LAG.
  localparam int COMPLETE_LAG = 1;
  localparam int LOOK_LAG     = 266;

  // A burst whose earlier burst had no tile releases that burst's entry at
  // the edge ENTRY_LOOK after the acceptance of its last sample, where it
  // first looks for an entry. The bench proves that edge with pushes on a
  // full queue in test=directed.
  localparam int ENTRY_LOOK = 1100;

  // Either reset is asserted only after an s_axi_aclk edge, rst_n within
  // 1.5 ns of it (the specification, section 9.2). The AXI resets at a queue
  // release come 5.5 ns after the edge, inside the AXI input budget of 9.5 ns
  // (the integration description, section 7) and before the next clk edge.
  localparam real RESET_LATEST   = 1.5;
  localparam real AXI_RESET_LATE = 5.5;

  localparam logic [31:0] PAR_MAGIC = 32'h4D53_4331;
  localparam int SEGMENT_BASE  = 16;
  localparam int SEGMENT_WORDS = 16;
  localparam int OUT_SIGNATURE = 1;

  localparam logic [7:0] REG_CTRL   = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_TILES  = 8'h08;
  localparam logic [7:0] REG_QUEUE  = 8'h0C;
  localparam logic [7:0] REG_BURSTS = 8'h10;
  localparam logic [7:0] REG_ID     = 8'h14;

  localparam logic [31:0] BLOCK_ID = 32'h4D53_4102;
  localparam logic [31:0] ENABLE   = 32'h1;
  localparam logic [31:0] STRESS   = 32'h2;
  localparam logic [31:0] OVERFLOW = 32'h2;
  localparam logic [31:0] STICKY   = 32'h7;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Every drive lands one nanosecond after the edge that decides it, so no
  // sampler at an edge depends on the order of processes in that time step.
  localparam real DRIVE = 1.0;

  localparam int READY_FREE   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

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

  // s_axi_aclk toggles on every rising edge of clk, so its rising edges fall
  // in the same time step as every other rising edge of clk.
  real     period_ns = 8.695;
  realtime edge_time = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
    forever begin
      #(period_ns / 2.0);
      edge_time  = $realtime;
      clk        = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(period_ns / 2.0);
      clk        = 1'b0;
    end
  end

  longint cycle = 0;

  // Moves to the drive point of the current cycle.
  task automatic settle();
    realtime since = $realtime - edge_time;
    if (since < DRIVE) #(DRIVE - since);
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [31:0] par     [0:PAR_MAX-1];
  logic [51:0] in_mem  [0:IN_MAX-1];
  logic [71:0] out_mem [0:OUT_MAX-1];

  string test_name = "smoke";
  string cases_dir = "tests/cases";

  function automatic int seg_word(int segment, int index);
    return int'(par[SEGMENT_BASE + SEGMENT_WORDS * segment + index]);
  endfunction

  function automatic int cp_word(int segment, int checkpoint, int index);
    return int'(par[seg_word(segment, 8) + 8 * checkpoint + index]);
  endfunction

  function automatic logic [31:0] entry_word(int segment, int entry);
    return par[seg_word(segment, 6) + entry];
  endfunction

  // Push n of a segment at a queue edge, as the model judges it: its
  // response, and STATUS (QUEUE_COUNT and OVERFLOW) at the read after it.
  localparam int JUDGED_WORDS = 5;

  function automatic bit judged_missing(int segment, int n);
    if (n < seg_word(segment, 14)) return 1'b0;
    errors++;
    $display("BENCH FAIL test %s: segment %0d has no judged push %0d", test_name, segment, n);
    $error("no judged push");
    return 1'b1;
  endfunction

  function automatic logic [1:0] judged_response(int segment, int n);
    if (judged_missing(segment, n)) return 2'b11;
    return par[seg_word(segment, 13) + JUDGED_WORDS * n + 2][1:0];
  endfunction

  function automatic logic [31:0] judged_status(int segment, int n);
    if (judged_missing(segment, n)) return '1;
    return {25'b0, par[seg_word(segment, 13) + JUDGED_WORDS * n + 3][2:0], 4'b0} |
           par[seg_word(segment, 13) + JUDGED_WORDS * n + 4];
  endfunction

  // ---------------------------------------------------------------------------
  // Result reporting
  // ---------------------------------------------------------------------------

  int errors      = 0;
  int error_limit = ERROR_LIMIT;

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL at %0t cycle %0d test %s: %s", $realtime, cycle, test_name, message);
    $error("%s", message);
    if (errors >= error_limit) finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Scenario state
  // ---------------------------------------------------------------------------

  bit          mon_active         = 1'b0;
  int          mon_segment        = 0;
  int          mon_base           = 0;
  int          mon_count          = 0;
  int          mon_kind           = 0;
  int          out_idx            = 0;
  logic [31:0] look_crc           = '1;
  longint      rb_time [0:RB_MAX-1];
  longint      out_time [0:OUT_MAX-1];
  int          rb_count           = 0;

  int          in_idx             = 0;
  bit          abort              = 1'b0;
  bit          stop_axi           = 1'b0;
  bit          seg_running        = 1'b0;
  bit          enable_expected    = 1'b0;
  bit          bist_hold          = 1'b0;
  bit          bist_clear         = 1'b0;
  logic        entry_in_ready     = 1'b0;
  logic        entry_out_valid    = 1'b0;
  bit          in_gaps            = 1'b0;
  int          in_shift_at        = -1;
  bit          race_busy          = 1'b0;
  logic [31:0] ctrl_expected      = '0;
  logic [31:0] tiles_expected     = 32'd1;

  int          push_next          = 0;
  int          push_hold          = -1;
  bit          pusher_on          = 1'b0;
  bit          pusher_pause       = 1'b0;
  bit          pusher_busy        = 1'b0;

  int          out_ready_mode     = READY_FREE;
  int          bready_mode        = READY_FREE;
  int          rready_mode        = READY_FREE;

  longint      cycle_limit        = 200000;
  bit          checks_on          = 1'b0;
  longint      bist_request_cycle = 0;
  bit          fail_expected      = 1'b0;

  // ---------------------------------------------------------------------------
  // Ready drivers
  // ---------------------------------------------------------------------------

  function automatic logic ready_value(int mode);
    case (mode)
      READY_FREE:   return 1'b1;
      READY_RANDOM: return 1'($urandom_range(0, 1));
      default:      return 1'b0;
    endcase
  endfunction

  always @(posedge clk) begin
    #(DRIVE);
    out_ready = ready_value(out_ready_mode);
  end

  always @(posedge s_axi_aclk) begin
    #(DRIVE);
    s_axi_bready = ready_value(bready_mode);
    s_axi_rready = ready_value(rready_mode);
  end

  // ---------------------------------------------------------------------------
  // Output monitor
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [39:0] word);
    for (int position = 39; position >= 0; position--) begin
      logic feedback = crc[31] ^ word[position];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic string describe(logic [31:0] tag, logic [39:0] data);
    return $sformatf("seq %0d rb %0d look %0d az %0d mark %0d exp %0d i %0d q %0d",
                     tag[31:30], tag[29:18], tag[17:16], tag[15:0], data[39], data[38:32],
                     $signed(data[31:16]), $signed(data[15:0]));
  endfunction

  task automatic check_output();
    logic [71:0] expected;
    int          t;
    if (!mon_active) begin
      fail($sformatf("output with no scenario running: %s", describe(out_tag, out_data)));
      return;
    end
    if (out_idx >= mon_count) begin
      fail($sformatf("segment %0d output %0d beyond the %0d expected: %s",
                     mon_segment, out_idx, mon_count, describe(out_tag, out_data)));
      out_idx++;
      return;
    end
    t = out_idx % 64;
    if (mon_kind == OUT_SIGNATURE) begin
      expected = out_mem[mon_base + out_idx / 64];
      if (out_tag !== expected[71:40] || out_data[39] !== (t == 0))
        fail($sformatf("segment %0d look %0d sample %0d: expected tag %08h, seen %s",
                       mon_segment, out_idx / 64, t, expected[71:40], describe(out_tag, out_data)));
      look_crc = crc_step((t == 0) ? 32'hFFFF_FFFF : look_crc, out_data);
      if (t == 63 && look_crc !== expected[31:0])
        fail($sformatf("segment %0d look %0d (%s): signature %08h, expected %08h",
                       mon_segment, out_idx / 64, describe(out_tag, out_data), look_crc, expected[31:0]));
    end else begin
      expected = out_mem[mon_base + out_idx];
      if ({out_tag, out_data} !== expected)
        fail($sformatf("segment %0d output %0d: expected %s, seen %s", mon_segment, out_idx,
                       describe(expected[71:40], expected[39:0]), describe(out_tag, out_data)));
    end
    if (out_idx < OUT_MAX) out_time[out_idx] = cycle;
    if (out_tag[17:16] == 2'd0 && t == 0 && rb_count < RB_MAX) begin
      rb_time[rb_count] = cycle;
      rb_count++;
    end
    out_idx++;
  endtask

  logic        stall_prev = 1'b0;
  logic [71:0] stall_word = '0;

  always @(posedge clk) begin
    if (!checks_on || rst_n !== 1'b1 || mbist_en === 1'b1) begin
      stall_prev = 1'b0;
    end else begin
      if (stall_prev) begin
        if (out_valid !== 1'b1) fail("out_valid fell without a transfer");
        else if ({out_tag, out_data} !== stall_word) fail("out_data or out_tag changed while stalled");
      end
      stall_prev = (out_valid === 1'b1 && out_ready !== 1'b1);
      stall_word = {out_tag, out_data};
    end
    if (checks_on && out_valid === 1'b1 && out_ready === 1'b1) check_output();
  end

  // ---------------------------------------------------------------------------
  // Port rules in reset and BIST
  // ---------------------------------------------------------------------------

  always @(posedge clk) if (mbist_en === 1'b1) bist_request_cycle <= cycle;

  // bist_hold is on from edge E + 4, and out_data and out_tag read 0 one
  // edge later.
  always @(posedge clk) bist_clear <= bist_hold;

  always @(posedge clk) if (checks_on) begin
    if (rst_n !== 1'b1 && (in_ready !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("core reset: in_ready %b out_valid %b", in_ready, out_valid));
    if (bist_hold && (in_ready !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("BIST: in_ready %b out_valid %b", in_ready, out_valid));
    if ((rst_n !== 1'b1 || bist_clear) && {out_data, out_tag} !== '0)
      fail($sformatf("out_data %h out_tag %h not cleared in core reset or BIST", out_data, out_tag));
    if (!enable_expected && in_ready !== 1'b0)
      fail("in_ready high with CTRL.ENABLE clear");
    if (mbist_fail !== 1'b0 && !fail_expected)
      fail("mbist_fail set");
    if (mbist_en !== 1'b1 && cycle - bist_request_cycle > 200 && mbist_done !== 1'b0)
      fail("mbist_done high with no BIST request");
  end

  // ---------------------------------------------------------------------------
  // AXI protocol monitor
  // ---------------------------------------------------------------------------

  int          aw_pending = 0;
  int          w_pending  = 0;
  int          w_open     = 0;
  int          r_open     = 0;
  int          b_count    = 0;
  int          r_count    = 0;
  logic        b_stall    = 1'b0;
  logic        r_stall    = 1'b0;
  logic [1:0]  b_last     = '0;
  logic [33:0] r_last     = '0;

  bit trace_axi = 1'b0;

  always @(posedge s_axi_aclk) if (trace_axi)
    $display("%0t axi aw %b%b w %b%b b %b%b %b ar %b%b r %b%b %b %08h", $realtime, s_axi_awvalid, s_axi_awready,
             s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready,
             s_axi_rvalid, s_axi_rready, s_axi_rresp, s_axi_rdata);

  always @(posedge s_axi_aclk) if (checks_on) begin
    if (s_axi_aresetn !== 1'b1) begin
      if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
        fail("AXI reset: a ready or valid output is high");
      aw_pending = 0;
      w_pending  = 0;
      w_open     = 0;
      r_open     = 0;
      b_stall    = 1'b0;
      r_stall    = 1'b0;
    end else begin
      if (rst_n !== 1'b1 || bist_hold) begin
        if ((s_axi_awvalid && s_axi_awready === 1'b1) || (s_axi_wvalid && s_axi_wready === 1'b1) ||
            (s_axi_arvalid && s_axi_arready === 1'b1))
          fail(rst_n !== 1'b1 ? "AXI handshake during core reset" : "AXI handshake during BIST");
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) aw_pending++;
      if (s_axi_wvalid && s_axi_wready === 1'b1) w_pending++;
      if (aw_pending > 0 && w_pending > 0) begin
        aw_pending--;
        w_pending--;
        w_open++;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) r_open++;

      if (b_stall && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_last))
        fail("write response withdrawn or changed before s_axi_bready");
      if (r_stall && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_last))
        fail("read response withdrawn or changed before s_axi_rready");
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        if (w_open == 0) fail("write response with no write open");
        else w_open--;
        b_count++;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        if (r_open == 0) fail("read response with no read open");
        else r_open--;
        r_count++;
      end
      b_stall = (s_axi_bvalid === 1'b1 && !s_axi_bready);
      r_stall = (s_axi_rvalid === 1'b1 && !s_axi_rready);
      b_last  = s_axi_bresp;
      r_last  = {s_axi_rresp, s_axi_rdata};
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake edges
  // ---------------------------------------------------------------------------

  longint accept_edge = -1;
  longint ready_edge  = -1;
  longint write_edge  = -1;
  longint read_edge   = -1;

  always @(posedge clk) begin
    if (in_valid && in_ready === 1'b1) accept_edge = cycle;
    if (in_ready === 1'b1) ready_edge = cycle;
  end

  always @(posedge s_axi_aclk) begin
    if (s_axi_awvalid && s_axi_awready === 1'b1) write_edge = cycle;
    if (s_axi_arvalid && s_axi_arready === 1'b1) read_edge = cycle;
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  always @(posedge clk) if (cycle > cycle_limit) begin
    fail($sformatf("watchdog: %0d cycles, %0d inputs and %0d outputs in segment %0d",
                   cycle, in_idx, out_idx, mon_segment));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // AXI master
  // ---------------------------------------------------------------------------

  bit wr_lock = 1'b0;
  bit rd_lock = 1'b0;

  task automatic lock_write();
    while (wr_lock) @(posedge s_axi_aclk);
    wr_lock = 1'b1;
  endtask

  task automatic lock_read();
    while (rd_lock) @(posedge s_axi_aclk);
    rd_lock = 1'b1;
  endtask

  // Offers a write and waits for both halves to be taken; gives up on an AXI reset.
  task automatic write_address(logic [7:0] addr, logic [31:0] data, output bit lost);
    bit aw_done = 1'b0;
    bit w_done  = 1'b0;
    bit take_aw;
    bit take_w;
    lost = 1'b0;
    settle();
    s_axi_awaddr  = addr;
    s_axi_wdata   = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    while (!(aw_done && w_done)) begin
      @(posedge s_axi_aclk);
      if (s_axi_aresetn !== 1'b1) begin
        lost = 1'b1;
        break;
      end
      take_aw = s_axi_awvalid && s_axi_awready === 1'b1;
      take_w  = s_axi_wvalid && s_axi_wready === 1'b1;
      aw_done = aw_done || take_aw;
      w_done  = w_done || take_w;
      if (take_aw || take_w) begin
        settle();
        if (take_aw) s_axi_awvalid = 1'b0;
        if (take_w) s_axi_wvalid = 1'b0;
      end
    end
  endtask

  task automatic write_response(output logic [1:0] resp, output bit lost);
    lost = 1'b0;
    resp = 2'bxx;
    forever begin
      @(posedge s_axi_aclk);
      if (s_axi_aresetn !== 1'b1) begin
        lost = 1'b1;
        break;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        resp = s_axi_bresp;
        break;
      end
    end
  endtask

  task automatic read_address(logic [7:0] addr, output bit lost);
    lost = 1'b0;
    settle();
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;
    forever begin
      @(posedge s_axi_aclk);
      if (s_axi_aresetn !== 1'b1) begin
        lost = 1'b1;
        break;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        settle();
        s_axi_arvalid = 1'b0;
        break;
      end
    end
  endtask

  task automatic read_response(output logic [31:0] data, output logic [1:0] resp, output bit lost);
    lost = 1'b0;
    data = 'x;
    resp = 2'bxx;
    forever begin
      @(posedge s_axi_aclk);
      if (s_axi_aresetn !== 1'b1) begin
        lost = 1'b1;
        break;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        break;
      end
    end
  endtask

  task automatic axi_write(logic [7:0] addr, logic [31:0] data, output logic [1:0] resp);
    bit lost;
    lock_write();
    write_address(addr, data, lost);
    if (!lost) write_response(resp, lost);
    if (lost) resp = 2'bxx;
    wr_lock = 1'b0;
  endtask

  task automatic axi_read(logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit lost;
    lock_read();
    read_address(addr, lost);
    if (!lost) read_response(data, resp, lost);
    if (lost) begin
      data = 'x;
      resp = 2'bxx;
    end
    rd_lock = 1'b0;
  endtask

  task automatic write_expect(logic [7:0] addr, logic [31:0] data, logic [1:0] want);
    logic [1:0] resp;
    if (addr == REG_CTRL) begin
      ctrl_expected = data & 32'h3;
      if (data[0]) enable_expected = 1'b1;
    end
    axi_write(addr, data, resp);
    if (resp !== want)
      fail($sformatf("write %02h <= %08h: response %b, expected %b", addr, data, resp, want));
  endtask

  task automatic read_expect(logic [7:0] addr, logic [31:0] want, logic [31:0] mask = '1,
                             logic [1:0] want_resp = OKAY);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (resp !== want_resp || (data & mask) !== (want & mask))
      fail($sformatf("read %02h: %08h response %b, expected %08h (mask %08h) response %b",
                     addr, data, resp, want, mask, want_resp));
  endtask

  task automatic wait_axi_idle();
    while (wr_lock || rd_lock || pusher_busy) @(posedge s_axi_aclk);
  endtask

  // ---------------------------------------------------------------------------
  // Queue pusher
  // ---------------------------------------------------------------------------

  task automatic pusher(int segment);
    logic [31:0] status;
    logic [1:0]  resp;
    while (pusher_on && !abort && push_next < seg_word(segment, 7)) begin
      if (pusher_pause || stop_axi || (push_hold >= 0 && push_next >= push_hold)) begin
        @(posedge s_axi_aclk);
        continue;
      end
      pusher_busy = 1'b1;
      axi_read(REG_STATUS, status, resp);
      if (resp === OKAY && status[6:4] < 3'd4 && !abort) begin
        axi_write(REG_QUEUE, entry_word(segment, push_next), resp);
        if (resp !== OKAY && !abort)
          fail($sformatf("push of entry %0d with %0d queued: response %b", push_next, status[6:4], resp));
        push_next++;
      end
      pusher_busy = 1'b0;
      repeat (4) @(posedge s_axi_aclk);
    end
    pusher_busy = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Checkpoints
  // ---------------------------------------------------------------------------

  task automatic wait_outputs(int count, longint limit);
    longint start = cycle;
    while (out_idx < count && !abort) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("segment %0d: %0d of %0d outputs after %0d cycles", mon_segment, out_idx, count, limit));
        finish_run();
      end
    end
  endtask

  task automatic checkpoint(int segment, int index);
    int          want_out = cp_word(segment, index, 1);
    logic [31:0] flags    = cp_word(segment, index, 2);
    int          released = cp_word(segment, index, 3);
    logic [31:0] status;
    logic [1:0]  resp;
    wait_outputs(want_out, 60000);
    repeat (200) @(posedge clk);
    if (abort) return;
    if (out_idx != want_out)
      fail($sformatf("segment %0d checkpoint %0d: %0d outputs, expected %0d", segment, index, out_idx, want_out));
    pusher_pause = 1'b1;
    while (pusher_busy || race_busy) @(posedge s_axi_aclk);
    axi_read(REG_STATUS, status, resp);
    if (resp !== OKAY || status[2:0] !== flags[2:0] || status[6:4] !== 3'(push_next - released) ||
        status[8] !== flags[8] || {status[31:9], status[7], status[3]} !== '0)
      fail($sformatf("segment %0d checkpoint %0d at input %0d: STATUS %08h, expected sticky %03b queue %0d busy %b",
                     segment, index, cp_word(segment, index, 0), status, flags[2:0], push_next - released, flags[8]));
    read_expect(REG_BURSTS, cp_word(segment, index, 4));
    read_expect(REG_TILES, cp_word(segment, index, 5));
    read_expect(REG_CTRL, ctrl_expected);
    if (status[2:0] != 3'b0) begin
      write_expect(REG_STATUS, {29'b0, status[2:0]}, OKAY);
      read_expect(REG_STATUS, 32'h0, STICKY);
    end
    pusher_pause = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // STATUS.BUSY at its edges
  // ---------------------------------------------------------------------------

  // A STATUS read served at clk edge X returns BUSY as edge X - 1 left it.
  // A read alone is served at a clk edge between two s_axi_aclk edges. A read
  // taken together with a write to ID, which has no effect, is served at the
  // edge after the write, on an s_axi_aclk edge.
  task automatic aim_status(longint target, output logic [31:0] data);
    logic [1:0] resp;
    bit         lost;
    if (target % 2 == 0) begin
      aim_write_read(REG_ID, 32'h0, REG_STATUS, target - 1, resp, data);
      if (resp !== OKAY) fail($sformatf("write to ID beside a STATUS read: response %b", resp));
      return;
    end
    lock_read();
    do @(posedge s_axi_aclk); while (cycle < target - 7);
    if (cycle != target - 7) fail($sformatf("no read can be served at clk edge %0d", target));
    read_address(REG_STATUS, lost);
    read_response(data, resp, lost);
    rd_lock = 1'b0;
    if (read_edge + 1 != target)
      fail($sformatf("STATUS read aimed at clk edge %0d served at %0d", target, read_edge + 1));
    if (resp !== OKAY) fail($sformatf("STATUS read aimed at clk edge %0d: response %b", target, resp));
  endtask

  // The locks are taken only shortly before the edge, so that the pusher and
  // the checkpoints can go on while the read waits.
  task automatic busy_at(longint target, logic want, string place);
    logic [31:0] status;
    while (cycle + 100 < target) @(posedge clk);
    race_busy = 1'b1;
    aim_status(target, status);
    race_busy = 1'b0;
    $display("STATUS read served at clk edge %0d, %s: BUSY %b", target, place, status[8]);
    if (status[8] !== want)
      fail($sformatf("STATUS read served at clk edge %0d, %s: BUSY %b, expected %b",
                     target, place, status[8], want));
  endtask

  // Input first (from 0) of the segment starts a tile that goes into the
  // corner turn without a stall, with the engine idle and no look left. BUSY
  // is read served at the edge C + offset, where the tile is complete at C.
  task automatic tile_complete_busy(int first, int offset, logic want);
    longint start;
    longint last;
    longint seen;
    wait (in_idx >= first + 1);
    start = accept_edge;
    last  = start + TILE_INPUTS - 1;
    fork
      begin
        wait (in_idx >= first + TILE_INPUTS);
        seen = accept_edge;
      end
      busy_at(last + COMPLETE_LAG + offset, want,
              $sformatf("tile complete at %0d, engine idle", last + COMPLETE_LAG));
    join
    if (seen != last)
      fail($sformatf("last sample of the tile from input %0d taken at clk edge %0d, expected %0d", first, seen, last));
  endtask

  // Range bin 7 of the segment's last tile, with out_ready high: BUSY read
  // served at E0 + 1, held by looks_valid alone, and served at
  // E0 + LOOK_LAG - 2, held by the output macro's busy flag alone. E0 is
  // expected from the first sample of range bin 6 and checked from that of
  // range bin 7.
  task automatic last_pass_busy(int tile);
    longint previous;
    longint pass_end;
    longint first;
    bin_start(8 * tile + 6, previous);
    pass_end = previous + BIN_PERIOD - LOOK_LAG;
    busy_at(pass_end + 1, 1'b1, $sformatf("last look pass ended at %0d, engine idle", pass_end));
    busy_at(pass_end + LOOK_LAG - 2, 1'b1, "looks drained, none in the output register");
    bin_start(8 * tile + 7, first);
    if (first - LOOK_LAG != pass_end)
      fail($sformatf("range bin %0d: last look pass expected to end at clk edge %0d, first sample at %0d",
                     8 * tile + 7, pass_end, first));
  endtask

  // The last look of the segment is held on out_ready low once its first
  // sample has left, so the engine is idle, and BUSY must read 1. out_ready
  // is then raised so that the last transfer falls at edge T, with one
  // sample per edge, and BUSY is read served at T + after.
  task automatic hold_last_look(int cycles, int after, logic want);
    longint      release_edge;
    longint      last_edge;
    logic [31:0] status;
    logic [1:0]  resp;
    wait_outputs(mon_count - BIN_SAMPLES + 1, cycle_limit);
    out_ready_mode = READY_LOW;
    repeat (cycles) @(posedge clk);
    axi_read(REG_STATUS, status, resp);
    if (resp !== OKAY || status[8] !== 1'b1)
      fail($sformatf("STATUS %08h response %b with a look held on out_ready and the engine idle, expected BUSY 1",
                     status, resp));
    release_edge = cycle + 40;
    last_edge    = release_edge + (mon_count - out_idx);
    fork
      busy_at(last_edge + after, want, $sformatf("last transfer at %0d", last_edge));
      begin
        do @(posedge clk); while (cycle < release_edge);
        out_ready_mode = READY_FREE;
      end
    join
    wait_outputs(mon_count, 1000);
    if (out_time[mon_count - 1] != last_edge)
      fail($sformatf("out_ready raised at clk edge %0d: last transfer at %0d, expected %0d",
                     release_edge, out_time[mon_count - 1], last_edge));
  endtask

  // ---------------------------------------------------------------------------
  // Input driver
  // ---------------------------------------------------------------------------

  task automatic drive_sample(logic [39:0] word);
    settle();
    in_data  = word;
    in_valid = 1'b1;
    do @(posedge clk); while (in_ready !== 1'b1 && !abort);
    settle();
    in_valid = 1'b0;
  endtask

  // A marker accepted at an edge chosen so that a TILES write can take
  // effect at the next edge, and that write (the next sample's, which is
  // then not written again).
  task automatic marker_with_tiles(logic [39:0] word, logic [7:0] tiles);
    longint     target;
    logic [1:0] resp;
    while (stop_axi && !abort) @(posedge clk);
    pusher_pause = 1'b1;
    do @(posedge s_axi_aclk); while (pusher_busy || wr_lock);
    target = cycle + 11;
    fork
      aim_write(REG_TILES, {24'b0, tiles}, target, resp);
      begin
        do @(posedge clk); while (cycle < target - 2);
        settle();
        in_data  = word;
        in_valid = 1'b1;
        @(posedge clk);
        settle();
        in_valid = 1'b0;
      end
    join
    if (resp !== OKAY) fail($sformatf("TILES write beside a marker: response %b", resp));
    if (accept_edge != target - 1 || write_edge + 1 != target)
      fail($sformatf("marker taken at clk edge %0d and TILES write at %0d, expected %0d and %0d",
                     accept_edge, write_edge + 1, target - 1, target));
    $display("marker taken at clk edge %0d, TILES <= %0d at clk edge %0d", accept_edge, tiles, write_edge + 1);
    tiles_expected = {24'b0, tiles};
    pusher_pause   = 1'b0;
  endtask

  task automatic send_input(int segment);
    int          offset   = seg_word(segment, 0);
    int          count    = seg_word(segment, 1);
    int          repeats  = seg_word(segment, 2);
    int          cp_count = seg_word(segment, 9);
    int          cp_next  = 0;
    int          index;
    logic [51:0] word;
    for (int pass = 0; pass < repeats; pass++) begin
      for (int k = 0; k < count; k++) begin
        index = pass * count + k;
        while (cp_next < cp_count && cp_word(segment, cp_next, 0) == index) begin
          checkpoint(segment, cp_next);
          cp_next++;
        end
        if (abort) return;
        word = in_mem[offset + k];
        if (word[49] && pass > 0) word[39] = 1'b0;
        if (word[48] && !word[50]) begin
          while (stop_axi && !abort) @(posedge clk);
          if (abort) return;
          write_expect(REG_TILES, {24'b0, word[47:40]}, OKAY);
          tiles_expected = {24'b0, word[47:40]};
        end
        if (in_gaps && $urandom_range(0, 3) == 0) repeat ($urandom_range(1, 3)) @(posedge clk);
        if (index == in_shift_at) @(posedge clk);
        if (k + 1 < count && in_mem[offset + k + 1][50]) marker_with_tiles(word[39:0], in_mem[offset + k + 1][47:40]);
        else drive_sample(word[39:0]);
        if (abort) return;
        in_idx = index + 1;
      end
    end
    while (cp_next < cp_count) begin
      checkpoint(segment, cp_next);
      cp_next++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Segments
  // ---------------------------------------------------------------------------

  task automatic start_segment(int segment, bit with_pusher = 1'b1);
    watch_segment(segment);
    write_expect(REG_CTRL, seg_word(segment, 12), OKAY);
    pusher_on = with_pusher;
    if (with_pusher) fork pusher(segment); join_none
  endtask

  // Monitor and driver state for a segment, before its CTRL write
  task automatic watch_segment(int segment);
    mon_segment    = segment;
    mon_base       = seg_word(segment, 3);
    mon_count      = seg_word(segment, 4) * ((seg_word(segment, 5) == OUT_SIGNATURE) ? 64 : 1);
    mon_kind       = seg_word(segment, 5);
    out_idx        = 0;
    in_idx         = 0;
    abort          = 1'b0;
    stop_axi       = 1'b0;
    push_next      = 0;
    push_hold      = -1;
    pusher_pause   = 1'b0;
    tiles_expected = 32'd1;
    mon_active     = 1'b1;
  endtask

  task automatic run_segment(int segment, bit with_pusher = 1'b1);
    seg_running = 1'b1;
    start_segment(segment, with_pusher);
    send_input(segment);
    pusher_on   = 1'b0;
    seg_running = 1'b0;
  endtask

  // Reaches the abort point of an aborted segment: its input index or output count.
  task automatic wait_abort_point(int segment);
    int abort_in  = seg_word(segment, 10);
    int abort_out = seg_word(segment, 11);
    if (abort_in != 0) wait (in_idx >= abort_in);
    else wait_outputs(abort_out, 60000);
    stop_axi = 1'b1;
    wait_axi_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Releases a reset right after an s_axi_aclk edge (phase 0) or right after
  // the clk edge between two s_axi_aclk edges (phase 1).
  task automatic release_point(int phase);
    if (phase == 0) @(posedge s_axi_aclk);
    else do @(posedge clk); while (s_axi_aclk !== 1'b0);
    #1;
  endtask

  // Asserts rst_n at a time after the s_axi_aclk edge of the current cycle,
  // within RESET_LATEST and not yet passed. Times are compared to 1 ps.
  task automatic assert_core_reset(real at = 1.0);
    realtime since = $realtime - edge_time;
    if (s_axi_aclk !== 1'b1 || since > at + 0.001 || at > RESET_LATEST)
      fail($sformatf("core reset aimed at %0.3f ns after an s_axi_aclk edge, placed %0.3f ns after a clk edge with s_axi_aclk %b",
                     at, since, s_axi_aclk));
    else if (at - since >= 0.001)
      #(at - since);
    rst_n           = 1'b0;
    abort           = 1'b1;
    mon_active      = 1'b0;
    enable_expected = 1'b0;
    #0.5;
    if ({in_ready, out_valid, s_axi_awready, s_axi_wready, s_axi_arready} !== 5'b0)
      fail($sformatf("core reset: in_ready %b out_valid %b awready %b wready %b arready %b not low at once",
                     in_ready, out_valid, s_axi_awready, s_axi_wready, s_axi_arready));
  endtask

  task automatic assert_axi_reset(real after = 1.0);
    #(after);
    s_axi_aresetn = 1'b0;
    s_axi_awvalid =  1'b0;
    s_axi_wvalid  =  1'b0;
    s_axi_arvalid =  1'b0;
    #0.5;
    if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
         s_axi_rvalid, s_axi_rresp, s_axi_rdata} !== '0)
      fail("AXI reset: s_axi outputs not low at once");
  endtask

  task automatic check_reset_values();
    read_expect(REG_STATUS, 32'h0);
    read_expect(REG_TILES, 32'h1);
    read_expect(REG_QUEUE, 32'h0);
    read_expect(REG_BURSTS, 32'h0);
    read_expect(REG_ID, BLOCK_ID);
  endtask

  // Core reset after an aborted segment, with an access right after it.
  task automatic plain_core_reset(int phase);
    @(posedge s_axi_aclk);
    assert_core_reset();
    wait (!seg_running);
    repeat (6) @(posedge s_axi_aclk);
    release_point(phase);
    rst_n = 1'b1;
    repeat (2) @(posedge s_axi_aclk);
    read_expect(REG_CTRL, 32'h0);
    check_reset_values();
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic test_plain();
    run_segment(0);
  endtask

  // BUSY at edges where one source holds it alone: a complete tile waiting,
  // looks_valid and the output macro's busy flag. After a hold of the last
  // look, BUSY must be clear at the edge after the last transfer.
  task automatic test_smoke();
    fork
      run_segment(0);
      begin
        tile_complete_busy(0, 1, 1'b1);
        last_pass_busy(0);
        hold_last_look(300, 1, 1'b0);
      end
    join
  endtask

  // The edge at which the first tile is complete, where a partly filled tile
  // does not hold BUSY, and the last transfer of the run after a hold, where
  // the output register still does.
  task automatic test_workload();
    longint first;
    longint last;
    fork
      run_segment(0);
      begin
        tile_complete_busy(0, 0, 1'b0);
        hold_last_look(600, 0, 1'b1);
      end
    join
    first = rb_count / 6;
    last  = rb_count - rb_count / 6 - 1;
    if (last <= first) fail("too few range bins for the cycles-per-bin figure");
    else begin
      $display("range bins %0d to %0d: %0d cycles from first to last", first, last, rb_time[last] - rb_time[first]);
      $display("FIGURE cycles_per_bin %0d", (rb_time[last] - rb_time[first] + (last - first) / 2) / (last - first));
    end
  endtask

  // Offers a write and a read at the same edge, which must be taken at the
  // same edge too.
  task automatic write_read_together(logic [7:0] waddr, logic [31:0] wdata, logic [7:0] raddr,
                                     output logic [31:0] rdata, input logic [1:0] want_wresp = OKAY);
    logic [1:0] wresp;
    logic [1:0] rresp;
    bit         lost;
    lock_write();
    lock_read();
    if (waddr == REG_CTRL) ctrl_expected = wdata & 32'h3;
    fork
      begin
        write_address(waddr, wdata, lost);
        write_response(wresp, lost);
      end
      begin
        read_address(raddr, lost);
        read_response(rdata, rresp, lost);
      end
    join
    if (write_edge != read_edge)
      fail($sformatf("write %02h and read %02h offered together, taken at cycles %0d and %0d",
                     waddr, raddr, write_edge, read_edge));
    if (wresp !== want_wresp || rresp !== OKAY)
      fail($sformatf("write %02h and read %02h together: responses %b %b", waddr, raddr, wresp, rresp));
    wr_lock = 1'b0;
    rd_lock = 1'b0;
  endtask

  // Random register traffic that leaves the model's state alone.
  bit traffic_on = 1'b0;

  task automatic axi_traffic();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [31:0] value;
    while (traffic_on) begin
      case ($urandom_range(0, 9))
        0: read_expect(REG_ID, BLOCK_ID);
        1: read_expect(REG_CTRL, ctrl_expected);
        2: write_expect(REG_CTRL, ENABLE | (ctrl_expected ^ STRESS), OKAY);
        3: begin
          write_expect(REG_ID, 32'h0, OKAY);
          read_expect(REG_ID, BLOCK_ID);
        end
        4: read_expect(8'h40 + 8'($urandom_range(0, 40) * 4), 32'h0, '1, SLVERR);
        5: write_expect(8'h18 + 8'($urandom_range(0, 50) * 4), 32'hFFFF_FFFF, SLVERR);
        6: begin
          axi_read(8'h06, data, resp);
          if (resp !== SLVERR) fail($sformatf("unaligned read: response %b", resp));
        end
        7: write_expect(8'h09, 32'h5, SLVERR);
        8: begin
          value = ENABLE | (ctrl_expected ^ STRESS);
          write_read_together(REG_CTRL, value, REG_CTRL, data);
          if (data !== value) fail($sformatf("read beside a write of CTRL: %08h, expected %08h", data, value));
        end
        default: begin
          write_expect(REG_BURSTS, 32'hFF, OKAY);
          write_expect(REG_STATUS, 32'h0, OKAY);
        end
      endcase
      repeat ($urandom_range(0, 5)) @(posedge s_axi_aclk);
    end
  endtask

  // Clears CTRL.ENABLE in mid-burst. The write takes effect at the clk edge
  // after its handshake, and in_ready may be seen high at the edge after that
  // at the latest, then stays low until ENABLE is set again.
  task automatic enable_pause(int after, int cycles);
    int         held;
    logic [1:0] resp;
    wait (in_idx >= after);
    lock_write();
    ctrl_expected = ctrl_expected & ~ENABLE;
    write_address(REG_CTRL, ctrl_expected, held);
    write_response(resp, held);
    enable_expected = 1'b0;
    if (resp !== OKAY) fail($sformatf("CTRL write clearing ENABLE: response %b", resp));
    held = in_idx;
    repeat (cycles) @(posedge clk);
    if (in_idx != held) fail($sformatf("%0d samples taken with CTRL.ENABLE clear", in_idx - held));
    if (ready_edge > write_edge + 2)
      fail($sformatf("CTRL.ENABLE cleared at clk edge %0d, in_ready still high at %0d", write_edge + 1, ready_edge));
    wr_lock = 1'b0;
    write_expect(REG_CTRL, ctrl_expected | ENABLE, OKAY);
    $display("input paused by CTRL.ENABLE at sample %0d for %0d cycles", held, cycles);
  endtask

  task automatic test_ready_toggle();
    out_ready_mode = READY_RANDOM;
    bready_mode    = READY_RANDOM;
    rready_mode    = READY_RANDOM;
    in_gaps        = 1'b1;
    traffic_on     = 1'b1;
    fork
      begin
        wait (mon_active);
        axi_traffic();
      end
      begin
        run_segment(0);
      end
      begin
        enable_pause(3000, 600);
        wait (in_idx >= seg_word(0, 1));
        traffic_on = 1'b0;
      end
    join
    $display("write responses %0d, read responses %0d", b_count, r_count);
  endtask

  // Holds out_ready low and reports how many samples leave in the 900 cycles
  // after the release, which shows how far the engine had filled the look
  // buffer and set L while it waited. The next range bin was drained into the
  // other macro during the hold, so it must follow the held one after at most
  // one idle cycle.
  task automatic hold_output(int after, int cycles);
    int start;
    int boundary;
    wait_outputs(after, 60000);
    out_ready_mode = READY_LOW;
    repeat (cycles) @(posedge clk);
    out_ready_mode = READY_FREE;
    start    = out_idx;
    boundary = (after / BIN_SAMPLES + 1) * BIN_SAMPLES;
    repeat (900) @(posedge clk);
    $display("out_ready low for %5d cycles from output %5d: %4d samples in the 900 cycles after the release",
             cycles, after, out_idx - start);
    if (out_idx <= boundary)
      fail($sformatf("hold from output %0d: output %0d not sent 900 cycles after the release", after, boundary));
    else if (out_time[boundary] - out_time[boundary - 1] > 2)
      fail($sformatf("hold from output %0d: range bin at output %0d sent %0d cycles after the one before",
                     after, boundary, out_time[boundary] - out_time[boundary - 1]));
  endtask

  // The holds are set in range-bin periods, measured on the stream before the
  // first hold. Those after the first step the release across the point where
  // set L fills and the next range bin's window pass starts to wait for the drain.
  real hold_periods [9] = '{1.2, 1.5, 1.8, 2.1, 2.4, 2.7, 3.0, 3.3, 3.8};

  task automatic test_backpressure();
    real period;
    fork
      run_segment(0);
      begin
        wait_outputs(6 * 256, 60000);
        period = real'(rb_time[5] - rb_time[1]) / 4.0;
        $display("range-bin period before the holds: %0.1f cycles", period);
        hold_output(6 * 256 + 1, (period * 3.3 > 3500.0) ? int'(period * 3.3) : 3500);
        for (int episode = 0; episode < 9; episode++)
          hold_output((12 + 4 * episode) * 256 + 1, int'(period * hold_periods[episode]));
      end
    join
  endtask

  // One AXI transaction held in a given phase when a reset strikes:
  // 1 offered and not taken, 2 taken and not answered, 3 answered and not accepted.
  // Each returns in the time step of an s_axi_aclk edge. The response of a
  // taken transaction is held by its ready until the test collects it.
  task automatic offer_write(logic [7:0] addr, logic [31:0] data, int phase);
    bit lost;
    if (phase == 1) begin
      settle();
      s_axi_awaddr  = addr;
      s_axi_wdata   = data;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid  = 1'b1;
      return;
    end
    bready_mode = READY_LOW;
    write_address(addr, data, lost);
    if (phase == 3) begin
      do @(posedge s_axi_aclk); while (s_axi_bvalid !== 1'b1);
      if (s_axi_bresp !== OKAY) fail($sformatf("write %02h answered %b before the reset", addr, s_axi_bresp));
    end
  endtask

  task automatic offer_read(logic [7:0] addr, int phase);
    bit lost;
    if (phase == 1) begin
      settle();
      s_axi_araddr  = addr;
      s_axi_arvalid = 1'b1;
      return;
    end
    rready_mode = READY_LOW;
    read_address(addr, lost);
    if (phase == 3) do @(posedge s_axi_aclk); while (s_axi_rvalid !== 1'b1);
  endtask

  // Finishes a transaction that was open across a core reset.
  task automatic finish_write(int phase, logic [1:0] want);
    logic [1:0] resp;
    bit         lost;
    if (phase == 1) begin
      write_address(s_axi_awaddr, s_axi_wdata, lost);
    end
    bready_mode = READY_FREE;
    write_response(resp, lost);
    if (resp !== want) fail($sformatf("write open across a core reset in phase %0d: response %b, expected %b",
                                      phase, resp, want));
  endtask

  task automatic finish_read(int phase, logic [1:0] want, logic [31:0] want_data);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          lost;
    if (phase == 1) read_address(s_axi_araddr, lost);
    rready_mode = READY_FREE;
    read_response(data, resp, lost);
    if (resp !== want || (want == OKAY && data !== want_data))
      fail($sformatf("read open across a core reset in phase %0d: %08h response %b, expected %08h %b",
                     phase, data, resp, want_data, want));
  endtask

  // Starts a segment of one burst of one tile with four entries queued, and
  // returns once its input has been taken.
  task automatic full_queue_segment(int segment);
    seg_running = 1'b1;
    start_segment(segment, 1'b0);
    for (int entry = 0; entry < 4; entry++) write_expect(REG_QUEUE, entry_word(segment, entry), OKAY);
    push_next = 4;
    send_input(segment);
    seg_running = 1'b0;
  endtask

  // A fifth push aimed at the release of burst 0 on the full queue (edge X),
  // with the core reset asserted RESET_LATEST after the s_axi_aclk edge
  // X + offset. s_axi_bready is held low until three edges after the
  // assertion, so that the response is seen to be kept. After the release
  // the registers hold their reset values.
  task automatic reset_at_release_push(int segment, int offset, logic [1:0] want);
    longint     target;
    logic [1:0] resp;
    full_queue_segment(segment);
    release_target(0, target);
    bready_mode = READY_LOW;
    fork
      aim_write(REG_QUEUE, entry_word(segment, 4), target, resp);
      begin
        do @(posedge s_axi_aclk); while (cycle < target + offset);
        assert_core_reset(RESET_LATEST);
        repeat (3) @(posedge s_axi_aclk);
        bready_mode = READY_FREE;
      end
    join
    $display("push at the release of burst 0 (clk edge %0d), core reset after clk edge %0d: answered %b",
             target, target + offset, resp);
    if (resp !== want)
      fail($sformatf("push at the release of a full queue, core reset after clk edge X %s 1: response %b, expected %b",
                     (offset < 0) ? "-" : "+", resp, want));
    repeat (6) @(posedge s_axi_aclk);
    release_point(segment % 2);
    rst_n = 1'b1;
    repeat (2) @(posedge s_axi_aclk);
    read_expect(REG_CTRL, 32'h0);
    check_reset_values();
  endtask

  task automatic test_core_reset();
    for (int event_index = 0; event_index < 6; event_index++) begin
      int         phase         = event_index % 3 + 1;
      bit         is_read       = event_index >= 3;
      int         release_phase = event_index % 2;
      logic [1:0] want          = (phase == 2) ? SLVERR : OKAY;
      fork
        run_segment(event_index);
      join_none
      wait (seg_running);
      wait_abort_point(event_index);
      lock_write();
      lock_read();
      @(posedge s_axi_aclk);
      if (is_read) offer_read(REG_ID, phase);
      else offer_write(REG_CTRL, ENABLE | STRESS, phase);
      assert_core_reset(RESET_LATEST);
      if (!is_read && phase == 1) enable_expected = 1'b1;
      wait (!seg_running);
      repeat (6) @(posedge s_axi_aclk);
      release_point(release_phase);
      rst_n = 1'b1;
      repeat (2) @(posedge s_axi_aclk);
      if (is_read) begin
        wr_lock = 1'b0;
        fork
          write_expect(REG_TILES, 32'h1, OKAY);
          finish_read(phase, want, BLOCK_ID);
        join
        rd_lock = 1'b0;
        read_expect(REG_CTRL, 32'h0);
      end else begin
        rd_lock = 1'b0;
        fork
          read_expect(REG_TILES, 32'h1);
          finish_write(phase, want);
        join
        wr_lock = 1'b0;
        read_expect(REG_CTRL, (phase == 1) ? (ENABLE | STRESS) : 32'h0);
      end
      check_reset_values();
      $display("core reset with a %s in phase %0d, released at phase %0d, after %0d outputs: passed",
               is_read ? "read" : "write", phase, release_phase, out_idx);
    end
    reset_at_release_push(6, -1, SLVERR);
    reset_at_release_push(7, 1, judged_response(7, 0));
    run_segment(8);
  endtask

  // AXI reset with a write and a read held in given phases; the later phase
  // is reached first so that the reset strikes right after the other's edge.
  task automatic axi_reset_event(logic [7:0] waddr, logic [31:0] wdata, int wphase,
                                 logic [7:0] raddr, int rphase, int release_phase);
    lock_write();
    lock_read();
    @(posedge s_axi_aclk);
    if (rphase > wphase) begin
      offer_read(raddr, rphase);
      offer_write(waddr, wdata, wphase);
    end else begin
      offer_write(waddr, wdata, wphase);
      offer_read(raddr, rphase);
    end
    assert_axi_reset();
    bready_mode = READY_FREE;
    rready_mode = READY_FREE;
    repeat (5) @(posedge s_axi_aclk);
    release_point(release_phase);
    s_axi_aresetn = 1'b1;
    repeat (2) @(posedge s_axi_aclk);
    wr_lock = 1'b0;
    rd_lock = 1'b0;
  endtask

  task automatic queue_state(output int count, output logic [31:0] last);
    logic [31:0] status;
    logic [1:0]  resp;
    axi_read(REG_STATUS, status, resp);
    count = int'(status[6:4]);
    axi_read(REG_QUEUE, last, resp);
  endtask

  task automatic test_axi_reset();
    longint      last_bin;
    int          count;
    logic [31:0] last;
    logic [31:0] data;
    logic [1:0]  resp;
    fork
      run_segment(0, 1'b0);
      begin
        wait (mon_active);
        write_expect(REG_QUEUE, entry_word(0, 0), OKAY);
        push_next = 1;
        wait_outputs(256, 60000);

        // write offered, read taken
        axi_reset_event(REG_QUEUE, entry_word(0, 1), 1, REG_STATUS, 2, 0);
        fork
          write_expect(REG_QUEUE, entry_word(0, 1), OKAY);
          read_expect(REG_STATUS, 32'h20, 32'h77);
        join
        push_next = 2;
        read_expect(REG_QUEUE, entry_word(0, 1));

        // Write taken and not answered, read answered and held. The push's
        // handshake came before the AXI reset, so the core takes it once and
        // it takes effect (the specification, section 9.2).
        axi_reset_event(REG_QUEUE, entry_word(0, 2), 2, REG_ID, 3, 1);
        fork
          write_expect(REG_CTRL, ENABLE | STRESS, OKAY);
          queue_state(count, last);
        join
        $display("push taken and not answered before the AXI reset: queue count %0d, last entry %08h", count, last);
        if (last !== entry_word(0, 2) || count != 3)
          fail($sformatf("push taken before an AXI reset: queue count %0d, last entry %08h, expected 3 and %08h",
                         count, last, entry_word(0, 2)));
        push_next = 3;
        read_expect(REG_QUEUE, entry_word(0, 2));
        read_expect(REG_STATUS, 32'h30, 32'h77);

        // write answered and held, read offered
        axi_reset_event(REG_QUEUE, entry_word(0, 3), 3, REG_TILES, 1, 0);
        fork
          read_expect(REG_STATUS, 32'h40, 32'h77);
          write_expect(REG_CTRL, ENABLE, OKAY);
        join
        push_next = 4;
        read_expect(REG_QUEUE, entry_word(0, 3));

        // register write offered, register read answered and held
        axi_reset_event(REG_CTRL, ENABLE | STRESS, 1, REG_CTRL, 3, 1);
        fork
          read_expect(REG_CTRL, ENABLE);
          write_expect(REG_TILES, 32'h1, OKAY);
        join
        read_expect(REG_ID, BLOCK_ID);

        // Entry 4 aimed at the release of burst 0 on the full queue, with the
        // AXI reset after the edge that follows the push edge: taken, and the
        // response presented is lost.
        axi_reset_at_release_push(0, entry_word(0, 4), 1);
        read_expect(REG_STATUS, judged_status(0, 0), 32'h72);
        read_expect(REG_QUEUE, entry_word(0, 4));
        push_next = 5;

        // Entry 5 fills the queue again after the release of burst 1. A push
        // aimed at the release of burst 2 on the full queue has its handshake
        // at the edge before the push edge, and the AXI reset comes after
        // that edge. The core still takes the push at the push edge, so push
        // and release both take effect as for entry 4. No burst uses the
        // entry. (The release of burst 1 falls on an s_axi_aclk edge, where
        // no write takes effect.)
        bin_start(15, last_bin);
        write_expect(REG_QUEUE, entry_word(0, 5), OKAY);
        push_next = 6;
        read_expect(REG_STATUS, 32'h40, 32'h72);
        axi_reset_at_release_push(2, 32'hDEAD_BEEF, -1);
        push_next = 7;
        read_expect(REG_STATUS, judged_status(0, 0), 32'h72);
        read_expect(REG_QUEUE, 32'hDEAD_BEEF);
      end
    join
  endtask

  // A push aimed at the release of a burst on the full queue (edge X), with
  // the AXI reset asserted AXI_RESET_LATE after the s_axi_aclk edge
  // X + offset. No response may come, and the core goes on, so the release
  // is checked at its edge.
  task automatic axi_reset_at_release_push(int burst, logic [31:0] entry, int offset);
    longint     target;
    logic [1:0] resp;
    bit         lost;
    release_target(burst, target);
    fork
      aim_write_lost(REG_QUEUE, entry, target, resp, lost);
      begin
        do @(posedge s_axi_aclk); while (cycle < target + offset);
        assert_axi_reset(AXI_RESET_LATE);
        repeat (5) @(posedge s_axi_aclk);
        release_point(burst % 2);
        s_axi_aresetn = 1'b1;
        repeat (2) @(posedge s_axi_aclk);
      end
    join
    $display("push at the release of burst %0d (clk edge %0d), AXI reset after clk edge %0d: %s",
             burst, target, target + offset, lost ? "no response" : $sformatf("response %b", resp));
    if (!lost)
      fail($sformatf("push at the release of burst %0d cut by an AXI reset: response %b, expected none", burst, resp));
    check_release(burst, target);
  endtask

  // STATUS.FRAMING cleared against new faults. An early marker is recorded at
  // the second clk edge after its acceptance and a write takes effect at the
  // first clk edge after its handshake. The markers are stepped across the
  // write, and a fault at the edge of the clear must win.
  task automatic framing_clear_race();
    logic [39:0] marker = 40'h80_0000_0000;
    logic [31:0] bursts;
    logic [31:0] status;
    logic [1:0]  resp;
    bit          lost;
    bit          want;
    int          met = 0;
    axi_read(REG_BURSTS, bursts, resp);
    drive_sample(marker);
    for (int delay = 0; delay < 10; delay++) begin
      lock_write();
      fork
        begin
          write_address(REG_STATUS, 32'h1, lost);
          write_response(resp, lost);
        end
        begin
          repeat (delay) @(posedge clk);
          drive_sample(marker);
        end
      join
      wr_lock = 1'b0;
      want = (accept_edge + 2 >= write_edge + 1);
      if (accept_edge + 2 == write_edge + 1) met++;
      axi_read(REG_STATUS, status, resp);
      if (resp !== OKAY || status[0] !== want)
        fail($sformatf("early marker taken at cycle %0d, STATUS clear at %0d: FRAMING %b, expected %b",
                       accept_edge, write_edge, status[0], want));
    end
    if (met == 0) fail("no early marker was recorded at the edge of a STATUS clear");
    read_expect(REG_BURSTS, (bursts + 11) & 32'hFF);
    $display("STATUS.FRAMING clear met a new fault %0d times in 10 steps", met);
  endtask

  task automatic test_framing();
    fork
      run_segment(0);
    join_none
    wait (seg_running);
    wait_abort_point(0);
    plain_core_reset(1);
    fork
      run_segment(1);
      begin
        // burst 1's tile, in the second buffer, after checkpoint 0
        wait (seg_running);
        tile_complete_busy(2048, 1, 1'b1);
      end
    join
    wait_outputs(mon_count, 60000);
    framing_clear_race();
  endtask

  // Counts clk edges from the drive point until mbist_done is seen high.
  task automatic wait_bist_done(longint want, string start);
    longint edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (mbist_done !== 1'b1 && edges <= want + 1000);
    $display("mbist_done seen %0d cycles after %s", edges, start);
    if (edges != want) fail($sformatf("mbist_done seen %0d cycles after %s, expected %0d", edges, start, want));
  endtask

  // Called at the drive point where mbist_en has just risen, so that the next
  // edge is E. Keeps in_ready and out_valid as seen at E + 3, the edge of
  // their fall, and turns the hold's port checks on from E + 4.
  task automatic hold_from_entry();
    longint entry = cycle;
    do @(posedge clk); while (cycle < entry + BIST_HOLD_EDGE - 1);
    entry_in_ready  = in_ready;
    entry_out_valid = out_valid;
    settle();
    bist_hold = 1'b1;
  endtask

  task automatic leave_bist();
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0)
      fail($sformatf("BIST ended with done %b fail %b", mbist_done, mbist_fail));
    @(posedge s_axi_aclk);
    settle();
    mbist_en        = 1'b0;
    bist_hold       = 1'b0;
    abort           = 1'b1;
    mon_active      = 1'b0;
    enable_expected = 1'b0;
  endtask

  task automatic test_bist();
    logic [1:0]  wresp;
    logic [1:0]  rresp;
    logic [31:0] data;
    fork
      run_segment(0);
    join_none
    wait (seg_running);
    wait_abort_point(0);

    @(posedge s_axi_aclk);
    settle();
    mbist_en = 1'b1;
    fork
      begin
        hold_from_entry();
        fork
          axi_write(REG_CTRL, STRESS, wresp);
          axi_read(REG_ID, data, rresp);
        join
      end
      begin
        wait_bist_done(BIST_DONE_CYCLES, "the rise of mbist_en");
        repeat (100) @(posedge clk);
        leave_bist();
      end
    join
    $display("write held over BIST answered %b, read answered %b", wresp, rresp);
    if (!(wresp === OKAY || wresp === SLVERR) || !(rresp === SLVERR || (rresp === OKAY && data === BLOCK_ID)))
      fail($sformatf("access held over BIST: write %b, read %08h %b", wresp, data, rresp));
    wait (!seg_running);
    read_expect(REG_CTRL, (wresp === OKAY) ? STRESS : 32'h0);
    check_reset_values();

    // Second entry while a look is held by out_ready and the engine still
    // works on the burst's last tile, then a core reset in mid-test. The reset
    // clears the synchronized request, so the test starts again two cycles
    // later than from a rise of mbist_en.
    fork
      run_segment(1);
    join_none
    wait (seg_running);
    wait_outputs(2 * BIN_SAMPLES + 1, 60000);
    out_ready_mode = READY_LOW;
    repeat (50) @(posedge clk);
    if (out_valid !== 1'b1) fail("no look held by out_ready before the second BIST entry");
    @(posedge s_axi_aclk);
    settle();
    mbist_en = 1'b1;
    hold_from_entry();
    if (entry_out_valid !== 1'b1) fail("out_valid fell before E + 3 with a look held by out_ready");
    abort          = 1'b1;
    mon_active     = 1'b0;
    out_ready_mode = READY_FREE;
    repeat (2000) @(posedge clk);
    @(posedge s_axi_aclk);
    #1;
    rst_n           = 1'b0;
    enable_expected = 1'b0;
    repeat (6) @(posedge s_axi_aclk);
    release_point(0);
    rst_n = 1'b1;
    wait_bist_done(BIST_DONE_CYCLES + 2, "the release of a core reset in BIST");
    repeat (100) @(posedge clk);
    leave_bist();
    wait (!seg_running);
    repeat (4) @(posedge s_axi_aclk);
    read_expect(REG_CTRL, 32'h0);
    check_reset_values();

    // Third entry, left in the middle of march element 4 (accesses 3,585 to
    // 4,608). Leaving acts as a core reset, so the burst then runs again in
    // full on macros that hold a part-written background.
    @(posedge s_axi_aclk);
    settle();
    mbist_en = 1'b1;
    hold_from_entry();
    repeat (4100) @(posedge clk);
    if (mbist_done !== 1'b0) fail("mbist_done high before the test has ended");
    @(posedge s_axi_aclk);
    settle();
    mbist_en  = 1'b0;
    bist_hold = 1'b0;
    repeat (4) @(posedge s_axi_aclk);
    check_reset_values();
    run_segment(1);

    // Fourth and fifth entries, at a push aimed at the release of burst 0 on
    // a full queue: mbist_en raised after the clk edge four edges before the
    // push edge lets the push take effect before the hold, and five edges
    // before, the hold refuses it.
    plain_core_reset(0);
    bist_at_release_push(2, 4, judged_response(2, 0));
    bist_at_release_push(3, 5, SLVERR);
  endtask

  // A fifth push aimed at the release of burst 0 on the full queue (edge X),
  // with mbist_en raised after the clk edge X - lead, so that E is
  // X - lead + 1. The push's handshake is at X - 1, which is E + 2 for a lead
  // of 4, taken by the core at E + 3 and answered as usual, and E + 3 for a
  // lead of 5, answered SLVERR (the interface description, section 6).
  // After the exit the registers hold their reset values.
  task automatic bist_at_release_push(int segment, int lead, logic [1:0] want);
    longint     target;
    logic [1:0] resp;
    full_queue_segment(segment);
    release_target(0, target);
    fork
      aim_write(REG_QUEUE, entry_word(segment, 4), target, resp);
      begin
        do @(posedge clk); while (cycle < target - lead);
        settle();
        mbist_en = 1'b1;
        fork
          hold_from_entry();
          begin
            wait_bist_done(BIST_DONE_CYCLES, "the rise of mbist_en");
            repeat (100) @(posedge clk);
            leave_bist();
          end
        join
      end
    join
    $display("push at the release of burst 0 (clk edge %0d), mbist_en raised after clk edge %0d, handshake at E + %0d: answered %b",
             target, target - lead, lead - 2, resp);
    if (resp !== want)
      fail($sformatf("push at the release of a full queue, mbist_en raised after clk edge X - %0d: response %b, expected %b",
                     lead, resp, want));
    repeat (4) @(posedge s_axi_aclk);
    read_expect(REG_CTRL, 32'h0);
    check_reset_values();
  endtask

  // Offers a write so that it takes effect at a given clk edge. Offered after
  // the s_axi_aclk edge numbered n, it is taken at edge n + 6 and takes
  // effect at edge n + 7, the clk edge between two s_axi_aclk edges.
  task automatic aim_write(logic [7:0] addr, logic [31:0] data, longint target, output logic [1:0] resp);
    bit lost;
    aim_write_lost(addr, data, target, resp, lost);
  endtask

  // As aim_write, and says whether an AXI reset took the response.
  task automatic aim_write_lost(logic [7:0] addr, logic [31:0] data, longint target, output logic [1:0] resp,
                                output bit lost);
    lock_write();
    do @(posedge s_axi_aclk); while (cycle < target - 7);
    if (cycle != target - 7) fail($sformatf("no write can take effect at clk edge %0d", target));
    write_address(addr, data, lost);
    write_response(resp, lost);
    wr_lock = 1'b0;
    if (write_edge + 1 != target)
      fail($sformatf("write %02h aimed at clk edge %0d took effect at %0d", addr, target, write_edge + 1));
  endtask

  // Transfer edge of the first sample of range bin rb, once it has left.
  task automatic bin_start(int rb, output longint at);
    wait_outputs(rb * BIN_SAMPLES + 1, 60000);
    at = out_time[rb * BIN_SAMPLES];
  endtask

  // Clears of STATUS.EXPONENT are aimed two edges before, at and two edges
  // after the faults of range bins 1 to 5 of burst 1, whose looks all exceed
  // 127. Bins 6 and 7 set the bit again for the checkpoint.
  int exponent_steps [5] = '{-2, 0, 2, 0, -2};

  task automatic exponent_clear_race();
    longint      previous;
    longint      fault;
    longint      clear;
    logic [31:0] status;
    logic [1:0]  resp;
    bit          want;
    int          met = 0;
    for (int step = 0; step < 5; step++) begin
      bin_start(8 + step, previous);
      race_busy = 1'b1;
      aim_write(REG_STATUS, 32'h4, previous + BIN_PERIOD - EXPONENT_LEAD + exponent_steps[step], resp);
      clear = write_edge + 1;
      axi_read(REG_STATUS, status, resp);
      bin_start(9 + step, fault);
      fault = fault - EXPONENT_LEAD;
      want  = (fault >= clear);
      if (fault == clear) met++;
      if (status[2] !== want)
        fail($sformatf("exponent fault at clk edge %0d, STATUS clear at %0d: EXPONENT %b, expected %b",
                       fault, clear, status[2], want));
      race_busy = 1'b0;
    end
    if (met == 0) fail("no exponent fault was recorded at the edge of a STATUS clear");
    $display("STATUS.EXPONENT clear met a new fault %0d times in 5 steps", met);
  endtask

  // Offers a write and a read together so that the write takes effect at a
  // given clk edge. Both are taken at the same s_axi_aclk edge, and the read,
  // which the core serves after the write, returns the state after that edge.
  task automatic aim_write_read(logic [7:0] waddr, logic [31:0] wdata, logic [7:0] raddr, longint target,
                                output logic [1:0] wresp, output logic [31:0] rdata);
    logic [1:0] rresp;
    bit         lost;
    lock_write();
    lock_read();
    do @(posedge s_axi_aclk); while (cycle < target - 7);
    if (cycle != target - 7) fail($sformatf("no write can take effect at clk edge %0d", target));
    fork
      begin
        write_address(waddr, wdata, lost);
        write_response(wresp, lost);
      end
      begin
        read_address(raddr, lost);
        read_response(rdata, rresp, lost);
      end
    join
    wr_lock = 1'b0;
    rd_lock = 1'b0;
    if (write_edge != read_edge || write_edge + 1 != target)
      fail($sformatf("write %02h aimed at clk edge %0d took effect at %0d, read %02h taken at s_axi_aclk edge %0d",
                     waddr, target, write_edge + 1, raddr, read_edge));
    if (rresp !== OKAY) fail($sformatf("read %02h beside an aimed write: response %b", raddr, rresp));
  endtask

  // The clk edge of the release of a burst's entry, which comes with the
  // drain of its last range bin, as expected from the first sample of its
  // range bin 6.
  task automatic release_target(int burst, output longint target);
    longint previous;
    bin_start(8 * burst + 6, previous);
    target = previous + BIN_PERIOD - RELEASE_LEAD;
  endtask

  // Checks, from the first sample of range bin 7, that the release of a
  // burst came at the edge given.
  task automatic check_release(int burst, longint target);
    longint release_edge;
    bin_start(8 * burst + 7, release_edge);
    release_edge = release_edge - RELEASE_LEAD;
    if (release_edge != target)
      fail($sformatf("push aimed at clk edge %0d, release of burst %0d at %0d", target, burst, release_edge));
  endtask

  // A push aimed at the release of a burst's entry, with a read of QUEUE
  // beside it if asked.
  task automatic push_at_release(int burst, logic [31:0] entry, logic [1:0] want, bit with_read,
                                 output logic [31:0] data);
    longint      target;
    logic [1:0]  resp;
    release_target(burst, target);
    race_busy = 1'b1;
    if (with_read) aim_write_read(REG_QUEUE, entry, REG_QUEUE, target, resp, data);
    else aim_write(REG_QUEUE, entry, target, resp);
    check_release(burst, target);
    if (resp !== want)
      fail($sformatf("push at the release of burst %0d: response %b, expected %b", burst, resp, want));
    $display("push at the release of burst %0d (clk edge %0d) answered %b", burst, target, resp);
  endtask

  task automatic test_exponent_queue();
    logic [31:0] data;

    // Burst 1 starts a cycle later, so that its exponent faults fall on the
    // clk edges between s_axi_aclk edges, where a write can take effect.
    in_shift_at = 2048;
    fork
      run_segment(0, 1'b0);
      begin
        wait (mon_active);
        for (int entry = 0; entry < 3; entry++) write_expect(REG_QUEUE, entry_word(0, entry), OKAY);

        // a push and a read of QUEUE taken together: the push goes first
        write_read_together(REG_QUEUE, entry_word(0, 3), REG_QUEUE, data);
        if (data !== entry_word(0, 3)) fail($sformatf("QUEUE read beside its push: %08h", data));
        push_next = 4;
        read_expect(REG_STATUS, 32'h40, 32'h177);

        // a fifth push on the full queue at an edge without a release is refused
        write_read_together(REG_QUEUE, 32'hDEAD_BEEF, REG_QUEUE, data, judged_response(0, 0));
        if (data !== entry_word(0, 3)) fail($sformatf("QUEUE read beside a refused push: %08h", data));
        read_expect(REG_STATUS, judged_status(0, 0), 32'h77);
        write_read_together(REG_STATUS, OVERFLOW, REG_STATUS, data);
        if ((data & 32'h77) !== 32'h40) fail($sformatf("STATUS read beside its clear: %08h", data));

        // The queue is full at the release of burst 0, and fullness is judged
        // after the release of the same edge, so the entry of burst 4 pushed
        // there is taken. The read of QUEUE beside it returns that entry.
        push_at_release(0, entry_word(0, 4), judged_response(0, 1), 1'b1, data);
        if (data !== entry_word(0, 4))
          fail($sformatf("QUEUE read beside the push at the release of burst 0: %08h, expected %08h",
                         data, entry_word(0, 4)));
        push_next = 5;
        read_expect(REG_STATUS, judged_status(0, 1), 32'h77);

        // the queue is full again, and a push before the release of burst 1 is refused
        write_expect(REG_QUEUE, 32'hDEAD_BEEF, judged_response(0, 2));
        read_expect(REG_STATUS, judged_status(0, 2), 32'h77);
        read_expect(REG_QUEUE, entry_word(0, 4));
        write_expect(REG_STATUS, OVERFLOW, OKAY);
        race_busy = 1'b0;

        exponent_clear_race();

        push_hold = 5;
        pusher_on = 1'b1;
        fork pusher(0); join_none

        wait (in_idx >= seg_word(0, 1));
        wait_outputs(5 * 2048, 80000);
        repeat (3000) @(posedge clk);
        if (out_idx != 5 * 2048) fail($sformatf("burst 5 sent %0d samples before its entry", out_idx - 5 * 2048));
        read_expect(REG_STATUS, 32'h100, 32'h177);
        push_hold = -1;

        // a push that meets the release of burst 5 on a queue that is not
        // full, after which one entry is left
        push_at_release(5, 32'h0BAD_F00D, judged_response(0, 3), 1'b0, data);
        push_next++;
        read_expect(REG_STATUS, judged_status(0, 3), 32'h72);
        read_expect(REG_QUEUE, 32'h0BAD_F00D);
        race_busy = 1'b0;
      end
    join
  endtask

  // ---------------------------------------------------------------------------
  // Directed cases: macro faults in BIST, a push at the edge of the take of
  // an entry, and a TILES write at the edge after a marker
  // ---------------------------------------------------------------------------

  // Field n (from 0) of a comma-separated fault text, as tb/macro_fault.sv
  // reads it: instance,sa,word,bit,value or
  // instance,cfid,aggressor word,aggressor bit,rise|fall,victim word,victim bit,value.
  function automatic string fault_field(string text, int n);
    int first = 0;
    int index = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        if (index == n) return text.substr(first, i - 1);
        index++;
        first = i + 1;
      end
    end
    return "";
  endfunction

  // The March C- test of the specification's section 10 on one macro with
  // the fault, over 512 addresses with solid backgrounds: up (w0), up (r0,
  // w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0). Gives the number
  // of the first access (from 1) whose read differs from the background, or
  // 0. element4_up runs element 4 upwards instead. start is the content of
  // every cell before the test.
  function automatic int march_first_miss(string spec, bit element4_up, bit start,
                                          output int element, output int address);
    bit [63:0] content [MARCH_WORDS];
    string     kind = fault_field(spec, 1);
    int        word, position, victim, victim_bit, aggressor, aggressor_bit;
    bit        value, rise;
    int        access = 0;
    element = -1;
    address = -1;
    if (kind == "sa") begin
      victim     = fault_field(spec, 2).atoi();
      victim_bit = fault_field(spec, 3).atoi();
      value      = fault_field(spec, 4).atoi() != 0;
      aggressor  = -1;
    end else if (kind == "cfid") begin
      aggressor     = fault_field(spec, 2).atoi();
      aggressor_bit = fault_field(spec, 3).atoi();
      rise          = fault_field(spec, 4) == "rise";
      victim        = fault_field(spec, 5).atoi();
      victim_bit    = fault_field(spec, 6).atoi();
      value         = fault_field(spec, 7).atoi() != 0;
    end else begin
      return -1;
    end
    for (int w = 0; w < MARCH_WORDS; w++) content[w] = {64{start}};
    for (int e = 0; e < 6; e++) begin
      for (int step = 0; step < MARCH_WORDS; step++) begin
        bit down = (e == 3) || (e == 4 && !element4_up);
        word = down ? MARCH_WORDS - 1 - step : step;
        for (int op = 0; op < ((e == 0 || e == 5) ? 1 : 2); op++) begin
          bit        is_read = (e != 0) && (op == 0);
          bit        bg      = (e == 0) ? 1'b0 : (e[0] ? op[0] : !op[0]);
          bit [63:0] seen;
          access++;
          if (is_read) begin
            seen = content[word];
            if (kind == "sa" && word == victim) seen[victim_bit] = value;
            if (seen != {64{bg}}) begin
              element = e;
              address = word;
              return access;
            end
          end else begin
            if (kind == "cfid" && word == aggressor && content[word][aggressor_bit] != bg && bg == rise)
              content[victim][victim_bit] = value;
            content[word] = {64{bg}};
          end
        end
      end
    end
    return 0;
  endfunction

  // BIST entry n of the run, with the fault of +macro_fault<n> planted in the
  // kit's macro model. mbist_fail must be seen first exactly at the edge that
  // the March C- order gives for the fault, stay high, and mbist_done must
  // still be seen at edge 5,132.
  task automatic fault_bist(int n, bit element4_only);
    string  spec;
    int     first, first_ones, upward, element, address, up_element, up_address;
    longint want, edges = 0, fail_seen = -1, done_seen = -1;
    bit     found;
    case (n)
      1:       found = $value$plusargs("macro_fault1=%s", spec);
      default: found = $value$plusargs("macro_fault2=%s", spec);
    endcase
    if (!found) begin
      fail($sformatf("no +macro_fault%0d plusarg for the fault of BIST entry %0d", n, n));
      return;
    end
    first      = march_first_miss(spec, 1'b0, 1'b0, element, address);
    first_ones = march_first_miss(spec, 1'b0, 1'b1, element, address);
    upward     = march_first_miss(spec, 1'b1, 1'b0, up_element, up_address);
    if (first <= 0 || first != first_ones) begin
      fail($sformatf("fault %s: March C- finds it at access %0d from zeros and %0d from ones", spec, first, first_ones));
      return;
    end
    want = first + BIST_FAIL_LATENCY;
    $display("macro fault %0d (%s): first miscompare at access %0d (element %0d, address %0d), mbist_fail expected at edge %0d, seen at %0d",
             n, spec, first, element, address, want - 1, want);
    if (upward == 0) $display("macro fault %0d: with element 4 run upwards, no access miscompares", n);
    else $display("macro fault %0d: with element 4 run upwards, first miscompare at access %0d (element %0d)", n, upward, up_element);
    if (element4_only && (element != 4 || upward != 0))
      fail($sformatf("fault %s is not one that only element 4 in its stated direction finds", spec));

    @(posedge s_axi_aclk);
    settle();
    mbist_en      = 1'b1;
    fail_expected = 1'b1;
    fork
      hold_from_entry();
    join_none
    do begin
      @(posedge clk);
      edges++;
      if (mbist_fail === 1'b1 && fail_seen < 0) fail_seen = edges;
      if (mbist_fail !== 1'b1 && fail_seen >= 0)
        fail($sformatf("mbist_fail fell at edge %0d of BIST entry %0d", edges, n));
      if (mbist_done === 1'b1 && done_seen < 0) done_seen = edges;
    end while (edges < BIST_DONE_CYCLES + 100);
    $display("macro fault %0d: mbist_fail seen %0d cycles after the rise of mbist_en, mbist_done %0d", n, fail_seen, done_seen);
    if (fail_seen != want)
      fail($sformatf("macro fault %0d: mbist_fail seen %0d cycles after the rise of mbist_en, expected %0d", n, fail_seen, want));
    if (done_seen != BIST_DONE_CYCLES)
      fail($sformatf("macro fault %0d: mbist_done seen %0d cycles after the rise of mbist_en, expected %0d",
                     n, done_seen, BIST_DONE_CYCLES));
    @(posedge s_axi_aclk);
    settle();
    mbist_en  = 1'b0;
    bist_hold = 1'b0;
    edges     = 0;
    do begin
      @(posedge clk);
      edges++;
    end while ((mbist_fail !== 1'b0 || mbist_done !== 1'b0) && edges < 100);
    $display("macro fault %0d: mbist_fail and mbist_done seen low %0d cycles after the fall of mbist_en", n, edges);
    // Both fall after the fourth edge at which mbist_en is low (the interface
    // description, section 6), so the bench sees them low at the fifth.
    if (edges != BIST_FALL_EDGES)
      fail($sformatf("macro fault %0d: mbist_fail and mbist_done seen low %0d cycles after mbist_en fell, expected %0d",
                     n, edges, BIST_FALL_EDGES));
    fail_expected = 1'b0;
    repeat (4) @(posedge s_axi_aclk);
    check_reset_values();
  endtask

  // Segments 0 to 3 and 5 to 7 of test=directed. In segments 0 to 3 burst 0
  // has no tile, and burst 1 releases its entry at edge X, ENTRY_LOOK after
  // its last sample. In segments 5 to 7 burst 0 has one tile and first looks
  // for its entry at X. One push is aimed at X + offset, and its response and
  // the STATUS read after it are those that the model judged. The first
  // output comes a fixed number of edges after the last sample, which is
  // returned.
  task automatic entry_segment(int segment, int early, int aimed_entry, int offset,
                               logic [31:0] data, output longint delay);
    int          count = seg_word(segment, 1);
    longint      last;
    longint      target;
    logic [1:0]  resp;
    logic [1:0]  want  = judged_response(segment, 0);
    seg_running = 1'b1;
    start_segment(segment, 1'b0);
    for (int entry = 0; entry < early; entry++) write_expect(REG_QUEUE, entry_word(segment, entry), OKAY);
    push_next = early;
    // The first sample is taken at the next edge and the last 2,048 edges
    // later, with in_ready high throughout. The aimed edge must be one at
    // which a write can take effect, between two s_axi_aclk edges.
    @(posedge s_axi_aclk);
    if (((cycle + 1 + (count - 1) + ENTRY_LOOK + offset) % 2) != 1) @(posedge clk);
    fork
      send_input(segment);
      begin
        wait (in_idx >= count);
        last      = accept_edge;
        target    = last + ENTRY_LOOK + offset;
        race_busy = 1'b1;
        aim_write(REG_QUEUE, data, target, resp);
        $display("segment %0d: last sample at clk edge %0d, push at %0d (X %s %0d) answered %b",
                 segment, last, write_edge + 1, (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset, resp);
        if (resp !== want)
          fail($sformatf("segment %0d: push at clk edge %0d answered %b, expected %b", segment, write_edge + 1, resp, want));
        if (resp === OKAY && aimed_entry >= 0) push_next = aimed_entry + 1;
        read_expect(REG_STATUS, judged_status(segment, 0), 32'h72);
        read_expect(REG_QUEUE, (want === OKAY) ? data : entry_word(segment, early - 1));
        if (resp === SLVERR) write_expect(REG_STATUS, OVERFLOW, OKAY);
        race_busy = 1'b0;
      end
    join
    seg_running = 1'b0;
    delay = out_time[0] - last;
    $display("segment %0d: first output %0d edges after the last sample", segment, delay);
  endtask

  task automatic test_directed();
    longint delay [4];
    longint take_delay [3];

    // A stuck cell in bank S1, then a coupling fault that only march element
    // 4 in its stated direction finds.
    fault_bist(1, 1'b0);
    fault_bist(2, 1'b1);

    // Edge X: a fifth push on the full queue at X - 1 is refused, and one at
    // X is taken, since fullness is judged after the release of the same
    // edge. So the unused entry of burst 0 is released at X. The entry of
    // burst 1 pushed at X is taken in time, and pushed at X + 1, the edge at
    // which burst 1 looks for it, delays the burst by exactly one edge.
    entry_segment(0, 4, -1, -1, 32'hDEAD_BEEF, delay[0]);
    plain_core_reset(0);
    entry_segment(1, 4, 4, 0, entry_word(1, 4), delay[1]);
    plain_core_reset(1);
    entry_segment(2, 1, 1, 0, entry_word(2, 1), delay[2]);
    plain_core_reset(0);
    entry_segment(3, 1, 1, 1, entry_word(3, 1), delay[3]);
    if (delay[1] != delay[0] || delay[2] != delay[0] || delay[3] != delay[0] + 1)
      fail($sformatf("first output after the last sample: %0d, %0d with the entries queued, %0d pushed at X, %0d at X + 1",
                     delay[0], delay[1], delay[2], delay[3]));
    $display("entry pushed at X + 1 delays the burst by %0d edge(s)", delay[3] - delay[0]);
    plain_core_reset(1);

    // A TILES write at the edge after the marker of burst 0 applies to burst 1.
    run_segment(4);

    // A take frees no slot: a fifth push on the full queue one edge before,
    // at and one edge after the edge where burst 0 first looks for its entry
    // is refused, and burst 0 still takes entry 0 with the same timing.
    for (int aim = 0; aim < 3; aim++) begin
      plain_core_reset(aim % 2);
      entry_segment(5 + aim, 4, -1, aim - 1, 32'hDEAD_BEEF, take_delay[aim]);
    end
    // Burst 0 finds its entry at the head at X and takes it one edge earlier
    // than burst 1 of segment 0, whose head entry goes only with the release
    // at X, so its first output comes one edge earlier after its last sample.
    if (take_delay[0] != delay[0] - 1 || take_delay[1] != delay[0] - 1 || take_delay[2] != delay[0] - 1)
      fail($sformatf("first output after the last sample with a refused push at X - 1, X and X + 1: %0d, %0d, %0d, expected %0d",
                     take_delay[0], take_delay[1], take_delay[2], delay[0] - 1));
  endtask

  // ---------------------------------------------------------------------------
  // Last sample of a tile
  // ---------------------------------------------------------------------------

  // Offers inputs first to first + count - 1 of the segment with in_valid
  // high at every edge. Each after the first must be accepted at the edge
  // after the one before. Returns the edges of the first and last acceptance,
  // and leaves in_valid high.
  task automatic stream_inputs(int segment, int first, int count, output longint start, output longint last);
    int offset = seg_word(segment, 0);
    int taken  = 0;
    start = -1;
    last  = -1;
    settle();
    in_data  = in_mem[offset + first][39:0];
    in_valid = 1'b1;
    while (taken < count) begin
      @(posedge clk);
      if (in_ready === 1'b1) begin
        if (start < 0) start = cycle;
        last = cycle;
        taken++;
        in_idx = first + taken;
        settle();
        if (taken < count) in_data = in_mem[offset + first + taken][39:0];
      end else if (start >= 0) begin
        fail($sformatf("in_ready low at clk edge %0d with input %0d offered at every edge", cycle, first + taken));
        return;
      end
    end
  endtask

  // Offers input index of the segment at the edges X + 2, X + 4 and so on,
  // with in_valid low at the edges between, until it is accepted. X is the
  // edge of the acceptance before, and the call comes at its drive point.
  // in_ready must be high at X + 1 and the input accepted at X + 2. A marker
  // completes no tile, so the rest of the segment follows from X + 3 at
  // every edge. With the other buffer full, in_ready must be low at the edge
  // after the acceptance of a tile's last sample (the specification, section
  // 3.2). Returns the edge of the last acceptance.
  task automatic offer_with_gaps(int segment, int index, longint edge_x, output longint last);
    longint      taken  = -1;
    longint      start;
    logic        ready_first;
    logic        ready_after;
    logic [39:0] word   = in_mem[seg_word(segment, 0) + index][39:0];
    bit          marker = word[39];
    string       what   = marker ? "marker" : "last sample of a tile";
    settle();
    in_data  = word;
    in_valid = 1'b0;
    @(posedge clk);
    ready_first = in_ready;
    while (taken < 0 && cycle < edge_x + 20000) begin
      settle();
      in_valid = 1'b1;
      @(posedge clk);
      if (in_ready === 1'b1) taken = cycle;
      settle();
      in_valid = 1'b0;
      if (taken < 0) @(posedge clk);
    end
    in_idx = index + 1;
    $display("%s offered at every other edge after clk edge X = %0d: in_ready %b at X + 1, accepted at X + %0d",
             what, edge_x, ready_first, taken - edge_x);
    if (ready_first !== 1'b1)
      fail($sformatf("in_ready %b at clk edge %0d (X + 1) with a tile's last sample to come, expected 1",
                     ready_first, edge_x + 1));
    if (taken != edge_x + 2)
      fail($sformatf("%s offered from clk edge %0d (X + 2) accepted at %0d", what, edge_x + 2, taken));
    if (marker) begin
      stream_inputs(segment, index + 1, seg_word(segment, 1) - index - 1, start, last);
      if (start != taken + 1)
        fail($sformatf("sample after a marker accepted at clk edge %0d, expected %0d", start, taken + 1));
      in_valid = 1'b0;
    end else begin
      last = taken;
    end
    @(posedge clk);
    ready_after = in_ready;
    if (ready_after !== 1'b0)
      fail($sformatf("in_ready %b at clk edge %0d after the last sample of a tile, expected 0", ready_after, last + 1));
  endtask

  // Waits until in_ready rises once a tile buffer is free, and gives the edge.
  task automatic wait_buffer_free(longint from, output longint free_edge);
    while (in_ready !== 1'b1 && cycle < from + 20000) @(posedge clk);
    free_edge = cycle;
  endtask

  // The engine frees burst 0's buffer once the first pass of range bin 7 has
  // read it (the specification, section 3.4). That pass follows the last look
  // pass of range bin 6 (E0 of range bin 6) and ends before the last look pass
  // of range bin 7, so in_ready may rise only between the two.
  task automatic check_buffer_free(longint free_edge);
    longint bin6;
    longint bin7;
    bin_start(6, bin6);
    bin_start(7, bin7);
    $display("in_ready rose at clk edge %0d, %0d edges after the last look pass of range bin 6", free_edge,
             free_edge - (bin6 - LOOK_LAG));
    if (free_edge <= bin6 - LOOK_LAG || free_edge > bin7 - LOOK_LAG)
      fail($sformatf("in_ready rose at clk edge %0d, outside the first pass of range bin 7 (after %0d, up to %0d)",
                     free_edge, bin6 - LOOK_LAG, bin7 - LOOK_LAG));
  endtask

  // A segment of test=last_sample. TILES is 1, the entries are queued and
  // CTRL.ENABLE is set. The inputs up to index 4,094 go in at every edge, and
  // input 4,095, the last sample of burst 1 or the marker of burst 2, is
  // offered only at every other edge while the engine holds burst 0's tile.
  task automatic last_sample_segment(int segment);
    longint      start;
    longint      edge_x;
    longint      last;
    longint      free_edge;
    logic [1:0]  resp;
    bit          lost;
    seg_running = 1'b1;
    watch_segment(segment);
    write_expect(REG_TILES, 32'h1, OKAY);
    for (int entry = 0; entry < seg_word(segment, 7); entry++)
      write_expect(REG_QUEUE, entry_word(segment, entry), OKAY);
    push_next = seg_word(segment, 7);
    write_expect(REG_CTRL, seg_word(segment, 12), OKAY);
    stream_inputs(segment, 0, 2 * TILE_INPUTS - 1, start, edge_x);
    if (edge_x != start + 2 * TILE_INPUTS - 2)
      fail($sformatf("inputs 0 to %0d taken from clk edge %0d to %0d", 2 * TILE_INPUTS - 2, start, edge_x));
    offer_with_gaps(segment, 2 * TILE_INPUTS - 1, edge_x, last);
    wait_buffer_free(last, free_edge);
    check_buffer_free(free_edge);

    // The software's sequence before BIST (the specification, section 10)
    lock_write();
    ctrl_expected = 32'h0;
    write_address(REG_CTRL, 32'h0, lost);
    write_response(resp, lost);
    wr_lock = 1'b0;
    enable_expected = 1'b0;
    if (resp !== OKAY) fail($sformatf("CTRL write clearing ENABLE: response %b", resp));
    seg_running = 1'b0;
  endtask

  // Reads STATUS until BUSY is 0, which may come only once every output has
  // left, the last one before the edge at which the read is served.
  task automatic read_until_idle();
    logic [31:0] status;
    logic [1:0]  resp;
    longint      start = cycle;
    do begin
      axi_read(REG_STATUS, status, resp);
      if (resp !== OKAY) fail($sformatf("STATUS read: response %b", resp));
    end while (status[8] !== 1'b0 && cycle < start + 100000);
    $display("STATUS BUSY 0 read served at clk edge %0d, %0d of %0d outputs, the last at %0d",
             read_edge + 1, out_idx, mon_count, (out_idx > 0) ? out_time[out_idx - 1] : -1);
    if (out_idx != mon_count || out_time[mon_count - 1] >= read_edge + 1)
      fail($sformatf("STATUS BUSY 0 served at clk edge %0d with %0d of %0d outputs sent", read_edge + 1,
                     out_idx, mon_count));
  endtask

  task automatic test_last_sample();
    last_sample_segment(0);
    read_until_idle();
    checkpoint(0, 0);

    // BIST entry after BUSY has read 0 discards nothing. The stream is
    // complete, and any further output fails the monitor.
    @(posedge s_axi_aclk);
    settle();
    mbist_en = 1'b1;
    fork
      hold_from_entry();
      wait_bist_done(BIST_DONE_CYCLES, "the rise of mbist_en");
    join
    repeat (100) @(posedge clk);
    if (out_idx != mon_count) fail($sformatf("%0d of %0d outputs at the end of BIST", out_idx, mon_count));
    leave_bist();
    repeat (4) @(posedge s_axi_aclk);
    read_expect(REG_CTRL, 32'h0);
    check_reset_values();

    // A marker where the last sample of burst 1 was expected
    last_sample_segment(1);
    checkpoint(1, 0);
  endtask

  // ---------------------------------------------------------------------------
  // AXI port at BIST entry
  // ---------------------------------------------------------------------------

  // Expected answers of a handshake, from its edge and the entry's E (the
  // interface description, section 6): as usual up to E + 2, SLVERR at
  // E + 3, none from E + 4 to the exit, and after the exit either OKAY with
  // its effect or SLVERR without.
  localparam int PORT_USUAL  = 0;
  localparam int PORT_ERROR  = 1;
  localparam int PORT_EITHER = 2;
  localparam int PORT_HELD   = 3;

  // Steps of one s_axi_aclk period in the delay from the start of the
  // requests to the raise of mbist_en. The request cycle takes four periods
  // at free ready inputs, and six steps place E at each of its phases.
  localparam int PORT_STEPS = 6;

  bit          port_on       = 1'b0;
  bit          port_writing  = 1'b0;
  bit          port_reading  = 1'b0;
  longint      port_entry    = -1;
  longint      port_exit     = -1;
  logic [31:0] port_tiles    = 32'd1;
  int          port_value    = 0;
  int          usual_writes  = 0;
  int          usual_reads   = 0;
  int          error_writes  = 0;
  int          error_reads   = 0;
  longint      write_last    = -1;
  longint      read_last     = -1;

  function automatic int port_class(longint handshake);
    if (port_entry < 0 || handshake <= port_entry + 2) return PORT_USUAL;
    if (handshake == port_entry + 3) return PORT_ERROR;
    if (port_exit >= 0 && handshake >= port_exit) return PORT_EITHER;
    return PORT_HELD;
  endfunction

  function automatic string class_name(int kind);
    case (kind)
      PORT_USUAL: return "as usual";
      PORT_ERROR: return "SLVERR";
      default:    return "OKAY or SLVERR";
    endcase
  endfunction

  // Writes of TILES, each valid held high until its handshake and the next
  // write offered right after it, with a new value each time. Each answer is
  // matched to the oldest open write. The offers stop at the first handshake
  // after port_on falls.
  task automatic port_write_traffic();
    longint      handshake [$];
    int          kind [$];
    logic [31:0] value [$];
    bit          offered = 1'b1;
    port_writing = 1'b1;
    settle();
    s_axi_awaddr  = REG_TILES;
    s_axi_wdata   = 32'(2 + port_value % 250);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    while (offered || handshake.size() > 0) begin
      @(posedge s_axi_aclk);
      if (s_axi_bvalid === 1'b1 && s_axi_bready && handshake.size() > 0) begin
        longint      edge_taken = handshake.pop_front();
        int          expected   = kind.pop_front();
        logic [31:0] data       = value.pop_front();
        if (expected == PORT_USUAL && edge_taken == port_entry + 2 && s_axi_bresp === OKAY) usual_writes++;
        if (expected == PORT_ERROR && s_axi_bresp === SLVERR) error_writes++;
        if (expected == PORT_EITHER && s_axi_bresp === OKAY) port_tiles = {24'b0, data[7:0]};
        if ((expected == PORT_USUAL && s_axi_bresp !== OKAY) || (expected == PORT_ERROR && s_axi_bresp !== SLVERR) ||
            (expected == PORT_EITHER && s_axi_bresp !== OKAY && s_axi_bresp !== SLVERR))
          fail($sformatf("write taken at clk edge %0d (E = %0d): response %b, expected %s",
                         edge_taken, port_entry, s_axi_bresp, class_name(expected)));
      end
      if (offered && s_axi_awvalid && s_axi_awready === 1'b1) begin
        if (s_axi_wready !== 1'b1) fail($sformatf("write address taken without its data at clk edge %0d", cycle));
        handshake.push_back(cycle);
        kind.push_back(port_class(cycle));
        value.push_back(s_axi_wdata);
        write_last = cycle;
        if (kind[$] == PORT_HELD)
          fail($sformatf("write taken at clk edge %0d with the BIST hold on (E = %0d)", cycle, port_entry));
        settle();
        port_value++;
        if (port_on) begin
          s_axi_wdata = 32'(2 + port_value % 250);
        end else begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid  = 1'b0;
          offered       = 1'b0;
        end
      end
    end
    port_writing = 1'b0;
  endtask

  // Reads of ID, offered as the writes are
  task automatic port_read_traffic();
    longint handshake [$];
    int     kind [$];
    bit     offered = 1'b1;
    port_reading = 1'b1;
    settle();
    s_axi_araddr  = REG_ID;
    s_axi_arvalid = 1'b1;
    while (offered || handshake.size() > 0) begin
      @(posedge s_axi_aclk);
      if (s_axi_rvalid === 1'b1 && s_axi_rready && handshake.size() > 0) begin
        longint edge_taken = handshake.pop_front();
        int     expected   = kind.pop_front();
        bit     usual      = s_axi_rresp === OKAY && s_axi_rdata === BLOCK_ID;
        if (expected == PORT_USUAL && edge_taken == port_entry + 2 && usual) usual_reads++;
        if (expected == PORT_ERROR && s_axi_rresp === SLVERR) error_reads++;
        if ((expected == PORT_USUAL && !usual) || (expected == PORT_ERROR && s_axi_rresp !== SLVERR) ||
            (expected == PORT_EITHER && !usual && s_axi_rresp !== SLVERR))
          fail($sformatf("read taken at clk edge %0d (E = %0d): %08h response %b, expected %s",
                         edge_taken, port_entry, s_axi_rdata, s_axi_rresp, class_name(expected)));
      end
      if (offered && s_axi_arvalid && s_axi_arready === 1'b1) begin
        handshake.push_back(cycle);
        kind.push_back(port_class(cycle));
        read_last = cycle;
        if (kind[$] == PORT_HELD)
          fail($sformatf("read taken at clk edge %0d with the BIST hold on (E = %0d)", cycle, port_entry));
        if (!port_on) begin
          settle();
          s_axi_arvalid = 1'b0;
          offered       = 1'b0;
        end
      end
    end
    port_reading = 1'b0;
  endtask

  // in_ready high up to E + 3 and the AXI ready outputs low at every edge
  // after the first s_axi_aclk edge from E + 2 on, up to the exit
  task automatic port_edges(longint closed);
    do begin
      @(posedge clk);
      if (cycle <= port_entry + 3 && in_ready !== 1'b1)
        fail($sformatf("in_ready %b at clk edge E + %0d with both tile buffers free, expected 1", in_ready,
                       cycle - port_entry));
      if (cycle > closed && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
        fail($sformatf("awready %b wready %b arready %b at clk edge E + %0d, after the s_axi_aclk edge E + %0d",
                       s_axi_awready, s_axi_wready, s_axi_arready, cycle - port_entry, closed - port_entry));
    end while (port_exit < 0 || cycle < port_exit);
  endtask

  // One BIST entry with the requests running. They start after an s_axi_aclk
  // edge or after the clk edge between two, and mbist_en rises 8 + 2 x steps
  // edges later, or one edge more, so that E is an s_axi_aclk edge or the
  // clk edge between two. A full entry runs the test to mbist_done, and the others
  // leave after 40 cycles. After the exit the requests stop, the registers
  // must hold their reset values, TILES that of a write answered OKAY after
  // the exit, and a new write and read of TILES must work.
  task automatic port_bist_entry(bit entry_at_aclk, bit start_mid, int steps, bit full);
    longint closed;
    longint write_held;
    longint read_held;
    int     edges = 0;
    string  entry_place = entry_at_aclk ? "an s_axi_aclk edge" : "the clk edge between two";
    string  start_place = start_mid ? "the clk edge between two" : "an s_axi_aclk edge";
    write_expect(REG_CTRL, ENABLE, OKAY);
    while (in_ready !== 1'b1) @(posedge clk);
    @(posedge s_axi_aclk);
    if (start_mid) @(posedge clk);
    port_entry = -1;
    port_exit  = -1;
    port_on    = 1'b1;
    fork
      port_write_traffic();
      port_read_traffic();
    join_none
    repeat (8 + 2 * steps) @(posedge clk);
    settle();
    if ((s_axi_aclk === 1'b0) != entry_at_aclk) begin
      @(posedge clk);
      settle();
    end
    mbist_en   = 1'b1;
    port_entry = cycle;
    closed     = port_entry + (entry_at_aclk ? 2 : 3);
    fork
      hold_from_entry();
      port_edges(closed);
    join_none
    if (full) wait_bist_done(BIST_DONE_CYCLES, "the rise of mbist_en");
    else repeat (40) @(posedge clk);
    if (full && (mbist_done !== 1'b1 || mbist_fail !== 1'b0))
      fail($sformatf("BIST ended with done %b fail %b", mbist_done, mbist_fail));
    @(posedge s_axi_aclk);
    settle();
    write_held      = write_last - port_entry;
    read_held       = read_last - port_entry;
    mbist_en        = 1'b0;
    bist_hold       = 1'b0;
    enable_expected = 1'b0;
    port_exit       = cycle;
    port_tiles      = 32'd1;
    port_on         = 1'b0;
    if (full) begin
      do begin
        @(posedge clk);
        edges++;
      end while ((mbist_fail !== 1'b0 || mbist_done !== 1'b0) && edges < 100);
      if (edges != BIST_FALL_EDGES)
        fail($sformatf("mbist_done seen low %0d cycles after mbist_en fell, expected %0d", edges, BIST_FALL_EDGES));
    end
    wait (!port_writing && !port_reading);
    $display("BIST entry with E at %s, requests from %s, %0d periods: E at clk edge %0d, last write taken at E %s %0d, last read at E %s %0d, exit at E + %0d",
             entry_place, start_place, steps, port_entry, (write_held < 0) ? "-" : "+", (write_held < 0) ? -write_held : write_held,
             (read_held < 0) ? "-" : "+", (read_held < 0) ? -read_held : read_held, port_exit - port_entry);
    read_expect(REG_CTRL, 32'h0);
    read_expect(REG_STATUS, 32'h0);
    read_expect(REG_TILES, port_tiles);
    read_expect(REG_QUEUE, 32'h0);
    read_expect(REG_BURSTS, 32'h0);
    read_expect(REG_ID, BLOCK_ID);
    write_expect(REG_TILES, 32'h3C, OKAY);
    read_expect(REG_TILES, 32'h3C);
  endtask

  task automatic test_bist_port();
    for (int phase = 0; phase < 2; phase++)
      for (int start = 0; start < 2; start++)
        for (int steps = 0; steps < PORT_STEPS; steps++)
          port_bist_entry(phase == 0, start == 1, steps, start == 0 && steps == 0);
    $display("handshakes at E + 2 answered as usual: %0d writes, %0d reads; at E + 3 answered SLVERR: %0d writes, %0d reads",
             usual_writes, usual_reads, error_writes, error_reads);
    if (usual_writes == 0 || usual_reads == 0 || error_writes == 0 || error_reads == 0)
      fail("no write or no read taken at E + 2 or at E + 3 in any entry");
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  // +test=NAME selects the first test of the run and +then=NAME a second one,
  // which follows a core reset and loads its own vectors.
  string then_name = "";

  // test bist_port sends no samples and has no vectors
  function automatic bit has_vectors(string name);
    return name != "bist_port";
  endfunction

  task automatic load_case();
    string base = {cases_dir, "/", test_name};
    for (int i = 0; i < PAR_MAX; i++) par[i] = '0;
    for (int i = 0; i < IN_MAX; i++) in_mem[i] = '0;
    for (int i = 0; i < OUT_MAX; i++) out_mem[i] = '0;
    $readmemh({base, ".par.hex"}, par);
    $readmemh({base, ".in.hex"}, in_mem);
    $readmemh({base, ".out.hex"}, out_mem);
    if (par[0] !== PAR_MAGIC) begin
      fail($sformatf("no vectors for test %s in %s", test_name, cases_dir));
      finish_run();
    end
  endtask

  // Scenario state as at the start of a run
  task automatic clear_scenario();
    mon_active      = 1'b0;
    mon_segment     = 0;
    mon_base        = 0;
    mon_count       = 0;
    mon_kind        = 0;
    out_idx         = 0;
    look_crc        = '1;
    rb_count        = 0;
    in_idx          = 0;
    abort           = 1'b0;
    stop_axi        = 1'b0;
    enable_expected = 1'b0;
    in_gaps         = 1'b0;
    in_shift_at     = -1;
    ctrl_expected   = '0;
    tiles_expected  = 32'd1;
    push_next       = 0;
    push_hold       = -1;
    pusher_pause    = 1'b0;
    out_ready_mode  = READY_FREE;
    bready_mode     = READY_FREE;
    rready_mode     = READY_FREE;
    fail_expected   = 1'b0;
    traffic_on      = 1'b0;
    port_entry      = -1;
    port_exit       = -1;
    port_tiles      = 32'd1;
    port_value      = 0;
    usual_writes    = 0;
    usual_reads     = 0;
    error_writes    = 0;
    error_reads     = 0;
    write_last      = -1;
    read_last       = -1;
  endtask

  // watchdog of each test, in cycles from its start
  function automatic longint test_cycles(string name);
    case (name)
      "centroid_sweep": return 1600000;
      "long_burst":     return 500000;
      "backpressure":   return 400000;
      default:          return 300000;
    endcase
  endfunction

  task automatic run_test();
    longint start = cycle;
    case (test_name)
      "smoke":          test_smoke();
      "workload":       test_workload();
      "centroid_sweep": test_plain();
      "long_burst":     test_plain();
      "ready_toggle":   test_ready_toggle();
      "backpressure":   test_backpressure();
      "core_reset":     test_core_reset();
      "axi_reset":      test_axi_reset();
      "framing":        test_framing();
      "bist":           test_bist();
      "exponent_queue": test_exponent_queue();
      "directed":       test_directed();
      "last_sample":    test_last_sample();
      "bist_port":      test_bist_port();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge clk);
    if (mon_active && out_idx != mon_count)
      fail($sformatf("segment %0d ended with %0d of %0d outputs", mon_segment, out_idx, mon_count));
    $display("test %s: %0d cycles, from clk edge %0d to %0d", test_name, cycle - start, start, cycle);
  endtask

  // The second test starts from a core reset, with the registers read at
  // their reset values, and from the bench's state at the start of a run.
  task automatic next_test(string name);
    wait_axi_idle();
    plain_core_reset(0);
    clear_scenario();
    test_name   = name;
    cycle_limit = cycle + test_cycles(name);
    if (has_vectors(test_name)) load_case();
  endtask

  int seed = 1;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("cases=%s", cases_dir));
    trace_axi = $test$plusargs("trace_axi");
    void'($value$plusargs("error_limit=%d", error_limit));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (has_vectors(test_name)) load_case();
    cycle_limit = test_cycles(test_name);

    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (8) @(posedge s_axi_aclk);
    #1;
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    checks_on     = 1'b1;
    repeat (2) @(posedge s_axi_aclk);
    read_expect(REG_ID, BLOCK_ID);
    read_expect(REG_CTRL, 32'h0);
    check_reset_values();

    run_test();
    if (then_name != "") begin
      next_test(then_name);
      run_test();
    end
    $display("run: %0d cycles", cycle);
    finish_run();
  end

endmodule
