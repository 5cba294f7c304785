// =============================================================================
// corner_turn.sv : burst framing and tile write into ping-pong macros
// =============================================================================

module corner_turn (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // control and status
  input  logic          enable,
  input  logic          release_next,
  input  logic [7:0]    tiles,
  output logic          framing_fault,
  output logic [7:0]    bursts,

  // input stream
  input  logic [39:0]   in_data,
  input  logic          in_valid,
  output logic          in_ready,

  // exponent store writes
  output logic          exp_write_enable,
  output logic          exp_write_buffer,
  output logic [7:0]    exp_write_pulse,
  output logic [6:0]    exp_write_exponent,

  // tile hand-off
  output logic          tile_valid,
  output logic          tile_buffer,
  output logic [7:0]    tile_burst,
  output logic [7:0]    tile_index,
  output logic          tile_last,
  output logic          tile_waiting,
  input  logic          tile_take,
  input  logic          tile_release,

  // engine reads
  input  logic          tile_rd_en,
  input  logic          tile_rd_buffer,
  input  logic [8:0]    tile_rd_addr,
  output logic [63:0]   tile_rd_data_0,
  output logic [63:0]   tile_rd_data_1,

  // memory test
  input  logic          rst_core_n,
  input  logic          bist_en,
  input  logic          bist_men,
  input  logic          bist_wen,
  input  logic          bist_ren,
  input  logic [8:0]    bist_addr,
  input  logic [3:0]    bist_value,
  input  logic [63:0]   bist_bm,
  input  logic          bist_check,
  input  logic          bist_expect,
  output logic [4*8-1:0] tile_miss
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    FILL  = 2'd1,
    ENDED = 2'd2
  } mode_t;

  localparam logic [10:0] LAST_POSITION = 11'd2047;

  // pin registers
  logic [39:0] data_q;
  logic        valid_q;
  logic        ready_q;
  logic        data_clock;

  // framing state
  mode_t       mode;
  mode_t       mode_next;
  logic [10:0] position;
  logic [10:0] position_next;
  logic        fill;
  logic        fill_next;
  logic [7:0]  index;
  logic [7:0]  index_next;
  logic [7:0]  last_index;
  logic [7:0]  burst;
  logic        marker;
  logic        burst_clock;

  // buffer state
  logic [1:0]  full;
  logic [1:0]  full_next;
  logic [1:0]  waiting;
  logic        take_pointer;
  logic        release_pointer;
  logic [7:0]  info_burst [2];
  logic [7:0]  info_index [2];
  logic        info_last  [2];

  // sample decisions
  logic        accepted;
  logic        mark;
  logic [10:0] slot;
  logic        store;
  logic        complete;
  logic        early_mark;
  logic        late_sample;
  logic        may_complete;

  // tile write registers
  logic        write_clock;
  logic [3:0]  write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic        write_upper;
  logic        read_pair;

  // macro outputs
  logic [255:0] tile_dout;

  // ===========================================================================
  // Pin registers
  // ===========================================================================

  // Every use of data_q is qualified by accepted, so the sample is taken
  // only with the transfer that valid_q and ready_q record.
  clock_gate u_gate_data (
    .clk         (clk),
    .enable      (in_valid & in_ready),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_q <= in_data;
  end

  // ready_q keeps the ready that the sample in data_q met at the pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
      ready_q <= in_ready;
    end
  end

  // ===========================================================================
  // Framing
  // ===========================================================================

  assign accepted = valid_q & ready_q;
  assign mark     = data_q[39];
  assign marker   = accepted & mark;

  // a marker is always the first sample of a tile
  assign slot = mark ? 11'd0 : position;

  assign early_mark  = accepted & mark & (mode == FILL);
  assign late_sample = accepted & ~mark & (mode == ENDED);
  assign store       = accepted & (mark | (mode == FILL));
  assign complete    = store & (slot == LAST_POSITION);

  always_comb begin
    mode_next     = mode;
    position_next = position;
    index_next    = index;
    fill_next     = fill;
    if (late_sample) begin
      mode_next = IDLE;
    end
    if (marker) begin
      mode_next  = FILL;
      index_next = 8'd0;
    end
    if (store) begin
      position_next = slot + 11'd1;
      if (complete) begin
        index_next = index + 8'd1;
        fill_next  = ~fill;
        if (index == last_index) begin
          mode_next = ENDED;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode     <= IDLE;
      position <= 11'd0;
      fill     <= 1'b0;
      index    <= 8'd0;
    end else begin
      mode     <= mode_next;
      position <= position_next;
      fill     <= fill_next;
      index    <= index_next;
    end
  end

  // The gates of registers with a reset also open while it is asserted, so
  // that a simulation that starts with the reset low sets those registers.

  // burst fields, loaded at a marker
  clock_gate u_gate_burst (
    .clk         (clk),
    .enable      (marker | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (burst_clock)
  );

  always_ff @(posedge burst_clock or negedge rst_n) begin
    if (!rst_n) begin
      last_index <= 8'd0;
      burst      <= 8'd0;
      bursts     <= 8'd0;
    end else begin
      last_index <= tiles - 8'd1;
      burst      <= bursts;
      bursts     <= bursts + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_fault <= 1'b0;
    end else begin
      framing_fault <= early_mark | late_sample;
    end
  end

  // ===========================================================================
  // Buffers
  // ===========================================================================

  // A completed tile is offered in the cycle after its last write is launched,
  // so the engine's first read reaches the macro after that write.
  always_comb begin
    full_next = full;
    if (tile_release) begin
      full_next[release_pointer] = 1'b0;
    end
    if (complete) begin
      full_next[fill] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full            <= 2'b00;
      waiting         <= 2'b00;
      take_pointer    <= 1'b0;
      release_pointer <= 1'b0;
    end else begin
      full <= full_next;
      if (tile_take) begin
        waiting[take_pointer] <= 1'b0;
        take_pointer          <= ~take_pointer;
      end
      if (complete) begin
        waiting[fill] <= 1'b1;
      end
      if (tile_release) begin
        release_pointer <= ~release_pointer;
      end
    end
  end

  // tile fields, loaded when the buffer's tile completes
  for (genvar b = 0; b < 2; b++) begin : g_info
    logic       info_clock;
    logic [7:0] held_burst;
    logic [7:0] held_index;
    logic       held_last;

    clock_gate u_gate_info (
      .clk         (clk),
      .enable      ((complete & (fill == 1'(b))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (info_clock)
    );

    always_ff @(posedge info_clock or negedge rst_n) begin
      if (!rst_n) begin
        held_burst <= 8'd0;
        held_index <= 8'd0;
        held_last  <= 1'b0;
      end else begin
        held_burst <= burst;
        held_index <= index;
        held_last  <= (index == last_index);
      end
    end

    assign info_burst[b] = held_burst;
    assign info_index[b] = held_index;
    assign info_last[b]  = held_last;
  end

  assign tile_valid  = waiting[take_pointer];
  // either buffer holds a complete tile that the engine has not taken
  assign tile_waiting = |waiting;
  assign tile_buffer = take_pointer;
  assign tile_burst  = info_burst[take_pointer];
  assign tile_index  = info_index[take_pointer];
  assign tile_last   = info_last[take_pointer];

  // ===========================================================================
  // Input ready
  // ===========================================================================

  // Ready also needs the other buffer when the sample offered at the pin now
  // completes a tile. The decision takes that sample's valid and MARK from
  // the pins, because a marker starts a tile and a cycle without a sample
  // completes nothing, so ready stays high until the last sample comes.
  assign may_complete = in_ready & in_valid & ~in_data[39] & (mode_next == FILL) & (position_next == LAST_POSITION);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= enable & release_next & ~full_next[fill_next] & ~(may_complete & full_next[~fill_next]);
    end
  end

  // ===========================================================================
  // Tile and exponent writes
  // ===========================================================================

  // pulse p, range bin b: macro {buffer, p[6]}, address {b, p[5:0]}, half p[7]
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable     <= 4'b0000;
      exp_write_enable <= 1'b0;
    end else begin
      write_enable     <= store ? (4'b0001 << {fill, slot[9]}) : 4'b0000;
      exp_write_enable <= store & (slot[2:0] == 3'd0);
    end
  end

  // The write strobes above stay on the free clock, so that each falls in
  // the cycle after its sample whether or not another sample follows.
  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (store),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address      <= {slot[2:0], slot[8:3]};
    write_data         <= data_q[31:0];
    write_upper        <= ~slot[10];
    exp_write_buffer   <= fill;
    exp_write_pulse    <= slot[10:3];
    exp_write_exponent <= data_q[38:32];
  end

  // ===========================================================================
  // Tile macros
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pair <= 1'b0;
    end else if (tile_rd_en) begin
      read_pair <= tile_rd_buffer;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_tile
    logic        read;
    logic [63:0] dout;

    assign read = tile_rd_en & (tile_rd_buffer == 1'(m / 2));

    // The test compare takes the core reset, since the test hold keeps this
    // unit's own reset low for the whole test.
    sram_512x64 u_tile (
      .clk         (clk),
      .rst_n       (rst_core_n),
      .men         (write_enable[m] | read),
      .wen         (write_enable[m]),
      .ren         (read),
      .addr        (write_enable[m] ? write_address : tile_rd_addr),
      .din         ({write_data, write_data}),
      .bm          ({{32{write_upper}}, {32{~write_upper}}}),
      .dout        (dout),
      .bist_en     (bist_en),
      .bist_men    (bist_men),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_din    ({64{bist_value[m]}}),
      .bist_bm     (bist_bm),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_miss   (tile_miss[8*m +: 8])
    );

    assign tile_dout[64*m +: 64] = dout;
  end

  // The engine's two data ports serve both pairs, so the pair read last is
  // selected here by a register, the only gate after these macros.
  assign tile_rd_data_0 = read_pair ? tile_dout[2*64 +: 64] : tile_dout[0 +: 64];
  assign tile_rd_data_1 = read_pair ? tile_dout[3*64 +: 64] : tile_dout[1*64 +: 64];

endmodule
