// =============================================================================
// look_buffer.sv : look drain into output macros and the look stream
// =============================================================================

module look_buffer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // finished looks from the engine
  input  logic          looks_valid,
  input  logic [31:0]   looks_exponent,
  input  logic [7:0]    looks_burst,
  input  logic [11:0]   looks_range_bin,
  input  logic [15:0]   looks_azimuth,
  input  logic          looks_last,
  output logic          drain_rd_en,
  output logic [6:0]    drain_rd_addr,
  input  logic [63:0]   drain_rd_data,
  output logic          drain_done,

  // queue release and status
  output logic          release_valid,
  output logic [7:0]    release_burst,
  output logic          exponent_fault,

  // look stream
  output logic [39:0]   out_data,
  output logic [31:0]   out_tag,
  output logic          out_valid,
  input  logic          out_ready,
  output logic          holding,
  input  logic          release_next,

  // memory test
  input  logic          rst_core_n,
  input  logic          bist_en,
  input  logic          bist_men,
  input  logic          bist_wen,
  input  logic          bist_ren,
  input  logic [7:0]    bist_addr,
  input  logic [1:0]    bist_value,
  input  logic [31:0]   bist_bm,
  input  logic          bist_check,
  input  logic          bist_expect,
  output logic [2*4-1:0] out_miss
);

  // reads in flight, in the skid buffer and in the output register
  localparam int          DEPTH    = 4;
  localparam logic [2:0]  CREDITS  = 3'd5;

  typedef struct packed {
    logic        macro;
    logic [1:0]  look;
    logic        first;
    logic        last;
    logic [31:0] sample;
  } item_t;

  // per macro contents
  logic [1:0]  busy;
  logic [1:0]  full;
  logic [6:0]  exponent [2][4];
  logic [1:0]  sequence_number [2];
  logic [11:0] range_bin [2];
  logic [15:0] azimuth [2];

  // drain
  logic        draining;
  logic        drained;
  logic        fill_pointer;
  logic [7:0]  drain_count;
  logic        drain_start;
  logic        drain_macro;
  logic        drain_last;
  logic [7:0]  drain_burst;
  logic        issue_valid;
  logic [7:0]  issue_index;
  logic [1:0]  pipe_valid;
  logic [7:0]  pipe_index [2];
  logic        write_go;
  logic [3:0]  exponent_over;
  logic        drain_clock;

  // stream
  logic        streaming;
  logic        stream_pointer;
  logic [7:0]  stream_count;
  logic        stream_start;
  logic        read_go;
  logic [2:0]  outstanding;
  logic [2:0]  read_valid;
  logic [7:0]  read_index [3];
  logic        read_macro [3];
  logic [31:0] capture [2];
  item_t       arrival;
  item_t       skid [DEPTH];
  logic [1:0]  skid_head;
  logic [1:0]  skid_tail;
  logic [2:0]  skid_count;
  logic        load;
  logic        transfer;
  logic        take_skid;
  logic        take_arrival;
  logic        have_item;
  logic        push_arrival;
  logic        leaving_last;
  item_t       next_item;
  logic        output_load;
  logic        output_clock;

  // macro ports
  logic [1:0]  macro_men;
  logic [1:0]  macro_wen;
  logic [1:0]  macro_ren;
  logic [7:0]  macro_addr [2];
  logic [31:0] macro_din;
  logic [63:0] out_dout;

  // ===========================================================================
  // Drain control
  // ===========================================================================

  // drained marks looks already taken until the engine lowers looks_valid
  assign drain_start = looks_valid & ~drained & ~draining & ~busy[fill_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining     <= 1'b0;
      drained      <= 1'b0;
      fill_pointer <= 1'b0;
      drain_count  <= 8'd0;
      drain_macro  <= 1'b0;
    end else begin
      if (drain_start) begin
        draining     <= 1'b1;
        fill_pointer <= ~fill_pointer;
        drain_macro  <= fill_pointer;
      end else if (draining && drain_count == 8'd255) begin
        draining <= 1'b0;
      end
      if (draining) begin
        drain_count <= drain_count + 8'd1;
      end
      if (drain_start) begin
        drained <= 1'b1;
      end else if (!looks_valid) begin
        drained <= 1'b0;
      end
    end
  end

  // The gates of registers with a reset also open while it is asserted, so
  // that a simulation that starts with the reset low sets those registers.

  // burst of the looks being drained
  clock_gate u_gate_drain (
    .clk         (clk),
    .enable      (drain_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (drain_clock)
  );

  always_ff @(posedge drain_clock or negedge rst_n) begin
    if (!rst_n) begin
      drain_last  <= 1'b0;
      drain_burst <= 8'd0;
    end else begin
      drain_last  <= looks_last;
      drain_burst <= looks_burst;
    end
  end

  // read {half, position}: look k sits in half k[0], lane k[1]
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_rd_en   <= 1'b0;
      drain_rd_addr <= 7'd0;
      issue_valid   <= 1'b0;
      issue_index   <= 8'd0;
    end else begin
      drain_rd_en   <= draining;
      drain_rd_addr <= {drain_count[6], drain_count[5:0]};
      issue_valid   <= draining;
      issue_index   <= drain_count;
    end
  end

  // the engine's data arrive two cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid    <= 2'b00;
      pipe_index[0] <= 8'd0;
      pipe_index[1] <= 8'd0;
    end else begin
      pipe_valid    <= {pipe_valid[0], issue_valid};
      pipe_index[0] <= issue_index;
      pipe_index[1] <= pipe_index[0];
    end
  end

  assign write_go = pipe_valid[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_done    <= 1'b0;
      release_valid <= 1'b0;
      release_burst <= 8'd0;
    end else begin
      drain_done    <= write_go & (pipe_index[1] == 8'd255);
      release_valid <= write_go & (pipe_index[1] == 8'd255) & drain_last;
      release_burst <= drain_burst;
    end
  end

  // ===========================================================================
  // Look exponents and tags
  // ===========================================================================

  for (genvar k = 0; k < 4; k++) begin : g_look
    assign exponent_over[k] = looks_exponent[8 * k + 7];
  end

  // tags of the looks in each macro, loaded when the drain into it starts
  for (genvar m = 0; m < 2; m++) begin : g_tags
    logic        tags_clock;
    logic [6:0]  held_exponent [4];
    logic [1:0]  held_sequence_number;
    logic [11:0] held_range_bin;
    logic [15:0] held_azimuth;

    clock_gate u_gate_tags (
      .clk         (clk),
      .enable      ((drain_start & (fill_pointer == 1'(m))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (tags_clock)
    );

    always_ff @(posedge tags_clock or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < 4; k++) begin
          held_exponent[k] <= 7'd0;
        end
        held_sequence_number <= 2'd0;
        held_range_bin       <= 12'd0;
        held_azimuth         <= 16'd0;
      end else begin
        for (int k = 0; k < 4; k++) begin
          held_exponent[k] <= exponent_over[k] ? 7'd127 : looks_exponent[8 * k +: 7];
        end
        held_sequence_number <= looks_burst[1:0];
        held_range_bin       <= looks_range_bin;
        held_azimuth         <= looks_azimuth;
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_look
      assign exponent[m][k] = held_exponent[k];
    end

    assign sequence_number[m] = held_sequence_number;
    assign range_bin[m]       = held_range_bin;
    assign azimuth[m]         = held_azimuth;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent_fault <= 1'b0;
    end else begin
      exponent_fault <= drain_start & (exponent_over != 4'b0000);
    end
  end

  // ===========================================================================
  // Stream control
  // ===========================================================================

  assign stream_start = ~streaming & full[stream_pointer];
  assign read_go      = streaming & (outstanding < CREDITS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming      <= 1'b0;
      stream_pointer <= 1'b0;
      stream_count   <= 8'd0;
    end else begin
      if (stream_start) begin
        streaming <= 1'b1;
      end else if (read_go && stream_count == 8'd255) begin
        streaming      <= 1'b0;
        stream_pointer <= ~stream_pointer;
      end
      if (read_go) begin
        stream_count <= stream_count + 8'd1;
      end
    end
  end

  // a macro is full from its last write until its stream starts, and busy
  // until its last sample has reached the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 2'b00;
      busy <= 2'b00;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (write_go && pipe_index[1] == 8'd255 && drain_macro == 1'(m)) begin
          full[m] <= 1'b1;
        end else if (stream_start && stream_pointer == 1'(m)) begin
          full[m] <= 1'b0;
        end
        if (drain_start && fill_pointer == 1'(m)) begin
          busy[m] <= 1'b1;
        end else if (leaving_last && next_item.macro == 1'(m)) begin
          busy[m] <= 1'b0;
        end
      end
    end
  end

  // either output macro holds a look whose last sample has not reached the
  // output register
  assign holding = |busy;

  // ===========================================================================
  // Output macros
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_men <= 2'b00;
      macro_wen <= 2'b00;
      macro_ren <= 2'b00;
    end else begin
      for (int m = 0; m < 2; m++) begin
        macro_wen[m] <= write_go & (drain_macro == 1'(m));
        macro_ren[m] <= read_go & (stream_pointer == 1'(m));
        macro_men[m] <= (write_go & (drain_macro == 1'(m))) | (read_go & (stream_pointer == 1'(m)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      macro_addr[m] <= (write_go && drain_macro == 1'(m)) ? pipe_index[1] : stream_count;
    end
    macro_din <= pipe_index[1][7] ? drain_rd_data[31:0] : drain_rd_data[63:32];
  end

  for (genvar m = 0; m < 2; m++) begin : g_out
    // The test compare takes the core reset, since the test hold keeps this
    // unit's own reset low for the whole test.
    sram_256x32 u_out (
      .clk         (clk),
      .rst_n       (rst_core_n),
      .men         (macro_men[m]),
      .wen         (macro_wen[m]),
      .ren         (macro_ren[m]),
      .addr        (macro_addr[m]),
      .din         (macro_din),
      .dout        (out_dout[32 * m +: 32]),
      .bist_en     (bist_en),
      .bist_men    (bist_men),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_din    ({32{bist_value[m]}}),
      .bist_bm     (bist_bm),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_miss   (out_miss[4 * m +: 4])
    );

    // macro outputs go straight into a register
    always_ff @(posedge clk) begin
      capture[m] <= out_dout[32 * m +: 32];
    end
  end

  // ===========================================================================
  // Read pipeline
  // ===========================================================================

  // read registers, macro access, capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 3'b000;
      for (int s = 0; s < 3; s++) begin
        read_index[s] <= 8'd0;
        read_macro[s] <= 1'b0;
      end
    end else begin
      read_valid    <= {read_valid[1:0], read_go};
      read_index[0] <= stream_count;
      read_macro[0] <= stream_pointer;
      for (int s = 1; s < 3; s++) begin
        read_index[s] <= read_index[s - 1];
        read_macro[s] <= read_macro[s - 1];
      end
    end
  end

  always_comb begin
    arrival.macro  = read_macro[2];
    arrival.look   = read_index[2][7:6];
    arrival.first  = (read_index[2][5:0] == 6'd0);
    arrival.last   = (read_index[2] == 8'd255);
    arrival.sample = capture[read_macro[2]];
  end

  // ===========================================================================
  // Skid buffer and output register
  // ===========================================================================

  // The next item and its output word do not depend on out_ready, which only
  // loads the output register, so the port keeps most of the cycle.
  assign have_item    = (skid_count != 3'd0) | read_valid[2];
  assign next_item    = (skid_count != 3'd0) ? skid[skid_head] : arrival;
  assign load         = ~out_valid | out_ready;
  assign transfer     = out_valid & out_ready;
  assign take_skid    = load & (skid_count != 3'd0);
  assign take_arrival = load & (skid_count == 3'd0) & read_valid[2];
  assign push_arrival = read_valid[2] & ~take_arrival;
  assign leaving_last = load & have_item & next_item.last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_head  <= 2'd0;
      skid_tail  <= 2'd0;
      skid_count <= 3'd0;
      outstanding <= 3'd0;
    end else begin
      if (take_skid) begin
        skid_head <= skid_head + 2'd1;
      end
      if (push_arrival) begin
        skid_tail <= skid_tail + 2'd1;
      end
      skid_count <= skid_count + {2'b00, push_arrival} - {2'b00, take_skid};
      outstanding <= outstanding + {2'b00, read_go} - {2'b00, transfer};
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_skid
    logic  skid_clock;
    item_t held;

    clock_gate u_gate_skid (
      .clk         (clk),
      .enable      (push_arrival & (skid_tail == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (skid_clock)
    );

    always_ff @(posedge skid_clock) begin
      held <= arrival;
    end

    assign skid[i] = held;
  end

  // out_valid also falls at the edge at which the test hold begins, even
  // while out_ready holds the sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load || !release_next) begin
      out_valid <= have_item & release_next;
    end
  end

  // output data and tag
  assign output_load = load & have_item;

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_tag  <= '0;
    end else begin
      out_data <= {next_item.first, exponent[next_item.macro][next_item.look], next_item.sample};
      out_tag  <= {sequence_number[next_item.macro], range_bin[next_item.macro], next_item.look,
                   azimuth[next_item.macro]};
    end
  end

endmodule
