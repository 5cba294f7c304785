// =============================================================================
// mbist_controller.sv : March C- memory test of all fourteen macros
// =============================================================================

module mbist_controller (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // synchronized test request, the functional hold and the AXI port's open
  input  logic               request_early,
  output logic               func_release,
  output logic               release_next,
  output logic               core_open,

  // test port of every macro
  output logic               bist_en,
  output logic               tile_men,
  output logic               bank_men,
  output logic               out_men,
  output logic               bist_wen,
  output logic               bist_ren,
  output logic [8:0]         bist_addr,
  output logic [13:0]        bist_value,

  // compare in every macro wrapper
  output logic               tile_check,
  output logic               bank_check,
  output logic               out_check,
  output logic               expect_value,
  input  logic [4*8-1:0]     tile_miss,
  input  logic [8*8-1:0]     bank_miss,
  input  logic [2*4-1:0]     out_miss,

  output logic               mbist_done,
  output logic               mbist_fail
);

  typedef enum logic [2:0] {
    OFF    = 3'd0,
    ENTER  = 3'd1,
    SETTLE = 3'd2,
    RUN    = 3'd3,
    FINISH = 3'd4,
    DONE   = 3'd5,
    LEAVE  = 3'd6,
    EXIT   = 3'd7
  } state_t;

  state_t     state;
  logic       request;
  logic [2:0] element;
  logic [8:0] count;
  logic       phase;
  logic       two_ops;
  logic       last_op;
  logic       read_op;
  logic [8:0] address;
  logic       value;

  logic       check;
  logic       compared;
  logic       background;
  logic       test_clock;

  // ===========================================================================
  // March C- sequence
  // ===========================================================================

  // up w0 ; up r0 w1 ; up r1 w0 ; down r0 w1 ; down r1 w0 ; up r0
  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign read_op = (element != 3'd0) & ~phase;
  assign value   = (element != 3'd0) & (~element[0] ^ phase);
  assign address = (element == 3'd3 || element == 3'd4) ? ~count : count;
  assign last_op = (element == 3'd5) & (count == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= 3'd0;
      count   <= 9'd0;
      phase   <= 1'b0;
    end else if (state != RUN) begin
      element <= 3'd0;
      count   <= 9'd0;
      phase   <= 1'b0;
    end else if (two_ops && !phase) begin
      phase <= 1'b1;
    end else begin
      phase <= 1'b0;
      count <= count + 9'd1;
      if (count == 9'd511) begin
        element <= element + 3'd1;
      end
    end
  end

  // ===========================================================================
  // Request and AXI port
  // ===========================================================================

  // The controller acts one edge after the synchronizer's output, and
  // core_open clears from that output on. The AXI ready registers load at
  // AXI edges only while core_open is set, so they are low at every AXI edge
  // at which the hold is on, whatever the phase of mbist_en.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= request_early;
    end
  end

  assign core_open = func_release & (state == OFF) & ~request & ~request_early;

  // The stream ports' registers load the hold from this at the edge at which
  // it begins, since their clear through rst_func_n is not timed to the pins.
  assign release_next = (state == OFF) ? ~request : ((state == EXIT) | func_release);

  // ===========================================================================
  // Mode sequence
  // ===========================================================================

  // The hold starts a cycle before bist_en rises and ends a cycle after it
  // falls. The macros see no access at the edge before, at and after the one
  // that first samples a new bist_en.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= OFF;
      func_release <= 1'b0;
      bist_en      <= 1'b0;
    end else begin
      func_release <= release_next;
      case (state)
        OFF: begin
          if (request) begin
            state <= ENTER;
          end
        end
        ENTER: begin
          bist_en <= request;
          state   <= request ? SETTLE : LEAVE;
        end
        SETTLE: begin
          state <= request ? RUN : LEAVE;
        end
        RUN: begin
          if (!request) begin
            state <= LEAVE;
          end else if (last_op) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (!request) begin
            state <= LEAVE;
          end else if (!bist_ren && !check && !compared) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (!request) begin
            state <= LEAVE;
          end
        end
        LEAVE: begin
          bist_en <= 1'b0;
          state   <= EXIT;
        end
        EXIT: begin
          state <= OFF;
        end
        default: begin
          state <= OFF;
        end
      endcase
    end
  end

  // ===========================================================================
  // Access registers
  // ===========================================================================

  // the small macros take part only at the addresses they have
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_men <= 1'b0;
      bank_men <= 1'b0;
      out_men  <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end else begin
      tile_men <= (state == RUN) & request;
      bank_men <= (state == RUN) & request & (address[8:6] == 3'd0);
      out_men  <= (state == RUN) & request & ~address[8];
      bist_wen <= (state == RUN) & request & ~read_op;
      bist_ren <= (state == RUN) & request & read_op;
    end
  end

  // Address, data and compare registers are clocked outside OFF. LEAVE and
  // EXIT clear them, except expect_value, which is read only with a check.
  // The gate also opens while the reset is asserted, so that a simulation
  // that starts with the reset low sets them.
  clock_gate u_gate_test (
    .clk         (clk),
    .enable      ((state != OFF) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (test_clock)
  );

  always_ff @(posedge test_clock or negedge rst_n) begin
    if (!rst_n) begin
      bist_addr  <= 9'd0;
      background <= 1'b0;
    end else begin
      bist_addr  <= address;
      background <= value;
    end
  end

  // Each macro takes its write data from a copy of its own, tiles 0 to 3,
  // banks S0 to L3, then the two look outputs. One register had 832 data
  // inputs across the block, and their hold delay sat on its shared trunk.
  always_ff @(posedge test_clock or negedge rst_n) begin
    if (!rst_n) begin
      bist_value <= '0;
    end else begin
      bist_value <= {14{value}};
    end
  end

  // ===========================================================================
  // Compare
  // ===========================================================================

  // Data of a read are valid in the cycle after the access registers. Each
  // wrapper registers its own group misses in the cycle after that. The enable
  // stays one per kind of macro, because a bank or output macro that is not read
  // at an address holds its last word, which need not match the background.
  always_ff @(posedge test_clock or negedge rst_n) begin
    if (!rst_n) begin
      check        <= 1'b0;
      tile_check   <= 1'b0;
      bank_check   <= 1'b0;
      out_check    <= 1'b0;
      expect_value <= 1'b0;
      compared     <= 1'b0;
    end else begin
      check        <= bist_ren;
      tile_check   <= bist_ren & tile_men;
      bank_check   <= bist_ren & bank_men;
      out_check    <= bist_ren & out_men;
      expect_value <= background;
      compared     <= check;
    end
  end

  // ===========================================================================
  // Result
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (!request) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      if (state == DONE) begin
        mbist_done <= 1'b1;
      end
      if (tile_miss != '0 || bank_miss != '0 || out_miss != '0) begin
        mbist_fail <= 1'b1;
      end
    end
  end

endmodule
