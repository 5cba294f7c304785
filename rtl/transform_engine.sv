// =============================================================================
// transform_engine.sv : azimuth FFT and sub-look inverse FFT engine
// =============================================================================

module transform_engine #(
  parameter int BUTTERFLIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              stress,

  // tile hand-off
  input  logic              tile_valid,
  input  logic              tile_buffer,
  input  logic [7:0]        tile_burst,
  input  logic [7:0]        tile_index,
  input  logic              tile_last,
  input  logic [6:0]        tile_emax,
  output logic              tile_take,
  output logic              tile_release,

  // tile macro reads
  output logic              tile_rd_en,
  output logic              tile_rd_buffer,
  output logic [8:0]        tile_rd_addr,
  input  logic [63:0]       tile_rd_data_0,
  input  logic [63:0]       tile_rd_data_1,

  // exponent store reads
  output logic              exp_rd_buffer,
  output logic [5:0]        exp_rd_word,
  input  logic [6:0]        exp_rd_pulse_0,
  input  logic [6:0]        exp_rd_pulse_1,
  input  logic [6:0]        exp_rd_pulse_2,
  input  logic [6:0]        exp_rd_pulse_3,

  // banks
  output logic [7:0]        bank_men,
  output logic [7:0]        bank_wen,
  output logic [7:0]        bank_ren,
  output logic [8*6-1:0]    bank_addr,
  output logic [8*64-1:0]   bank_din,
  input  logic [8*64-1:0]   bank_dout,

  // bookkeeping queue
  output logic              queue_take,
  output logic [7:0]        queue_burst,
  input  logic              queue_granted,
  input  logic [15:0]       queue_centroid,
  input  logic [15:0]       queue_azimuth,

  // finished looks
  output logic              looks_valid,
  output logic [8*4-1:0]    looks_exponent,
  output logic [7:0]        looks_burst,
  output logic [11:0]       looks_range_bin,
  output logic [15:0]       looks_azimuth,
  output logic              looks_last,
  input  logic              drain_rd_en,
  input  logic [6:0]        drain_rd_addr,
  output logic [63:0]       drain_rd_data,
  input  logic              drain_done,

  output logic              busy
);

  // ===========================================================================
  // Passes
  // ===========================================================================

  // Passes 0 to 7 are forward, 8 is the window pass, 9 to 13 are inverse passes 1 to 5.
  localparam int         LANES        = BUTTERFLIES;
  localparam logic [3:0] PASS_SPECTRUM = 4'd7;
  localparam logic [3:0] PASS_WINDOW   = 4'd8;
  localparam logic [3:0] PASS_LOOKS    = 4'd13;

  localparam logic [1:0] PAIR_S0 = 2'd0;
  localparam logic [1:0] PAIR_S1 = 2'd1;
  localparam logic [1:0] PAIR_L0 = 2'd2;
  localparam logic [1:0] PAIR_L1 = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_WINDOW,
    RUN,
    GAP
  } state_t;

  // One butterfly operation on its way down the pipeline.
  typedef struct packed {
    logic       valid;
    logic       last;
    logic       lane;
    logic [5:0] index;
    logic       bank_first;
    logic       half_first;
    logic       half_second;
  } operation_t;

  // Where the two words of an operation lie in a bank pair.
  typedef struct packed {
    logic [1:0] pair;
    logic       bank_first;
    logic [5:0] address_first;
    logic [5:0] address_second;
  } placement_t;

  // ===========================================================================
  // Bit helpers
  // ===========================================================================

  function automatic logic [6:0] insert_zero(input logic [5:0] value, input logic [2:0] position);
    logic [6:0] wide;
    logic [6:0] low_mask;
    wide     = {1'b0, value};
    low_mask = (7'd1 << position) - 7'd1;
    return ((wide & ~low_mask) << 1) | (wide & low_mask);
  endfunction

  function automatic logic [6:0] reverse_seven(input logic [6:0] value);
    logic [6:0] reversed;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      reversed[bit_index] = value[6 - bit_index];
    end
    return reversed;
  endfunction

  function automatic logic [5:0] reverse_six(input logic [5:0] value);
    logic [5:0] reversed;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      reversed[bit_index] = value[5 - bit_index];
    end
    return reversed;
  endfunction

  function automatic logic [5:0] insert_zero_short(input logic [4:0] value, input logic [2:0] position);
    logic [5:0] wide;
    logic [5:0] low_mask;
    wide     = {1'b0, value};
    low_mask = (6'd1 << position) - 6'd1;
    return ((wide & ~low_mask) << 1) | (wide & low_mask);
  endfunction

  // ===========================================================================
  // Sequencer state
  // ===========================================================================

  state_t     state;
  logic [3:0] pass;
  logic       half;
  logic [2:0] range_bin;
  logic [5:0] index;
  logic       phase;
  logic       pass_done;

  logic       tile_buffer_held;
  logic [7:0] tile_burst_held;
  logic [7:0] tile_index_held;
  logic       tile_last_held;
  logic [6:0] tile_emax_held;
  logic       tile_start;
  logic       tile_clock;

  logic        entry_valid;
  logic        entry_first_tile;
  logic [7:0]  entry_burst;
  logic [15:0] centroid;
  logic [15:0] azimuth;
  logic        entry_needed;
  logic        entry_clock;

  logic       forward;
  logic [2:0] stage;
  logic [5:0] last_index;
  logic       operation_issue;
  logic       operation_last;
  logic       gap_read;
  logic       read_issue;
  logic       tile_read;
  logic       tile_read_clock;

  assign forward      = pass <= PASS_SPECTRUM;
  assign stage        = pass[2:0];
  assign last_index   = forward ? 6'd63 : 6'd31;
  assign entry_needed = !entry_valid || entry_first_tile || entry_burst != tile_burst_held;

  // One butterfly operation per cycle, or one lane per cycle with a single butterfly.
  assign operation_issue = state == RUN;
  assign operation_last  = operation_issue && index == last_index && (LANES == 2 || phase);

  // The tile buffer may be refilled once bin 7's first pass is read.
  assign gap_read = state == GAP && stress && !(pass == 4'd0 && range_bin == 3'd7);

  assign read_issue = (operation_issue || gap_read) && (LANES == 2 || !phase);
  assign tile_read  = read_issue && pass == 4'd0;
  assign tile_start = state == IDLE && tile_valid;

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      pass             <= '0;
      half             <= 1'b0;
      range_bin        <= '0;
      index            <= '0;
      phase            <= 1'b0;
      tile_take        <= 1'b0;
    end else begin
      tile_take <= 1'b0;

      case (state)
        IDLE: begin
          if (tile_valid) begin
            tile_take <= 1'b1;
            pass      <= '0;
            half      <= 1'b0;
            range_bin <= '0;
            index     <= '0;
            phase     <= 1'b0;
            state     <= RUN;
          end
        end

        WAIT_WINDOW: begin
          if (!entry_needed && !looks_valid) begin
            state <= RUN;
          end
        end

        RUN, GAP: begin
          if (LANES == 1) begin
            phase <= !phase;
          end

          if (LANES == 2 || phase) begin
            index <= index == last_index ? '0 : index + 6'd1;
          end

          if (operation_last) begin
            state <= GAP;
          end

          // The last word of the pass is written in this cycle, so the next pass reads from the next one.
          if (pass_done) begin
            index <= '0;
            phase <= 1'b0;
            state <= RUN;

            if (pass == PASS_SPECTRUM) begin
              pass <= PASS_WINDOW;

              if (entry_needed || looks_valid) begin
                state <= WAIT_WINDOW;
              end
            end else if (pass != PASS_LOOKS) begin
              pass <= pass + 4'd1;
            end else if (!half) begin
              pass <= PASS_WINDOW;
              half <= 1'b1;
            end else begin
              pass      <= '0;
              half      <= 1'b0;
              range_bin <= range_bin + 3'd1;

              if (range_bin == 3'd7) begin
                state <= IDLE;
              end
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // The gates of registers with a reset also open while it is asserted, so
  // that a simulation that starts with the reset low sets those registers.

  // fields of the tile taken
  clock_gate u_gate_tile (
    .clk         (clk),
    .enable      (tile_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tile_clock)
  );

  always_ff @(posedge tile_clock or negedge rst_n) begin
    if (!rst_n) begin
      tile_buffer_held <= 1'b0;
      tile_burst_held  <= '0;
      tile_index_held  <= '0;
      tile_last_held   <= 1'b0;
      tile_emax_held   <= '0;
    end else begin
      tile_buffer_held <= tile_buffer;
      tile_burst_held  <= tile_burst;
      tile_index_held  <= tile_index;
      tile_last_held   <= tile_last;
      tile_emax_held   <= tile_emax;
    end
  end

  // ===========================================================================
  // Queue entry
  // ===========================================================================

  // The entry is taken once the previous looks have left set L, where the window pass
  // could start. The first tile of a burst always takes a new entry, even where the
  // 8-bit burst number has come round to that of the last entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_take       <= 1'b0;
      entry_valid      <= 1'b0;
      entry_first_tile <= 1'b0;
    end else if (queue_granted) begin
      queue_take       <= 1'b0;
      entry_valid      <= 1'b1;
      entry_first_tile <= 1'b0;
    end else begin
      if (state == IDLE && tile_valid && tile_index == 8'd0) begin
        entry_first_tile <= 1'b1;
      end

      if (state == WAIT_WINDOW && entry_needed && !looks_valid) begin
        queue_take <= 1'b1;
      end
    end
  end

  // fields of the entry granted
  clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (queue_granted || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clock)
  );

  always_ff @(posedge entry_clock or negedge rst_n) begin
    if (!rst_n) begin
      entry_burst <= '0;
      centroid    <= '0;
      azimuth     <= '0;
    end else begin
      entry_burst <= tile_burst_held;
      centroid    <= queue_centroid;
      azimuth     <= queue_azimuth;
    end
  end

  assign queue_burst = tile_burst_held;

  // ===========================================================================
  // Read placement
  // ===========================================================================

  logic [6:0] window_word_first;
  logic       window_half_first;
  logic [6:0] window_word_second;
  logic       window_half_second;

  placement_t read_place;
  placement_t write_place;

  always_comb begin
    logic [6:0] word_first;
    logic [6:0] word_second;

    word_first  = '0;
    word_second = '0;
    read_place  = '0;

    if (forward) begin
      word_first            = insert_zero(index, 3'd7 - stage);
      word_second           = word_first | (7'd1 << (3'd7 - stage));
      read_place.pair       = stage[0] ? PAIR_S0 : PAIR_S1;
      read_place.bank_first = ^word_first;
    end else if (pass == PASS_WINDOW) begin
      word_first            = window_word_first;
      word_second           = window_word_second;
      read_place.pair       = PAIR_S1;
      read_place.bank_first = word_first[0] ^ word_first[5];
    end else begin
      word_first            = {half, insert_zero_short(index[4:0], stage)};
      word_second           = word_first | (7'd1 << stage);
      read_place.pair       = stage[0] ? PAIR_L0 : PAIR_L1;
      read_place.bank_first = ^word_first[5:0];
    end

    read_place.address_first  = 6'(word_first >> 1);
    read_place.address_second = 6'(word_second >> 1);
  end

  // ===========================================================================
  // Read issue
  // ===========================================================================

  operation_t issued;

  always_comb begin
    issued             = '0;
    issued.valid       = operation_issue;
    issued.last        = operation_last;
    issued.lane        = LANES == 1 ? phase : 1'b0;
    issued.index       = index;
    issued.bank_first  = read_place.bank_first;
    issued.half_first  = pass == PASS_WINDOW && window_half_first;
    issued.half_second = pass == PASS_WINDOW && window_half_second;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_rd_en <= 1'b0;
    end else begin
      tile_rd_en <= tile_read;
    end
  end

  // tile and exponent read addresses
  clock_gate u_gate_tile_read (
    .clk         (clk),
    .enable      (tile_read || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tile_read_clock)
  );

  always_ff @(posedge tile_read_clock or negedge rst_n) begin
    if (!rst_n) begin
      tile_rd_buffer <= 1'b0;
      tile_rd_addr   <= '0;
      exp_rd_buffer  <= 1'b0;
      exp_rd_word    <= '0;
    end else begin
      tile_rd_buffer <= tile_buffer_held;
      tile_rd_addr   <= {range_bin, index};
      exp_rd_buffer  <= tile_buffer_held;
      exp_rd_word    <= index;
    end
  end

  // ===========================================================================
  // Operation pipeline
  // ===========================================================================

  // 1 read, 2 capture, 3 shift, 4 round, 5 to 7 butterfly, 8 format; the bank writes in 9
  operation_t operation [1:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int step = 1; step <= 8; step++) begin
        operation[step] <= '0;
      end
    end else begin
      operation[1] <= issued;

      for (int step = 2; step <= 8; step++) begin
        operation[step] <= operation[step - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_release <= 1'b0;
    end else begin
      tile_release <= operation[1].last && pass == 4'd0 && range_bin == 3'd7;
    end
  end

  // ===========================================================================
  // Macro capture
  // ===========================================================================

  logic [7:0][63:0] bank_capture;
  logic [1:0][63:0] tile_capture;

  always_ff @(posedge clk) begin
    bank_capture    <= bank_dout;
    tile_capture[0] <= tile_rd_data_0;
    tile_capture[1] <= tile_rd_data_1;
  end

  // ===========================================================================
  // Pulse alignment shifts
  // ===========================================================================

  // The shift by Emax - E(p) + 2 is done as a plain shift by one less and a rounding
  // step. A plain shift by 15 already leaves 0 or -1, which round to 0.
  logic [3:0][3:0] pulse_shift;
  logic [3:0][6:0] pulse_exponent;
  logic            pulse_shift_clock;

  assign pulse_exponent[0] = exp_rd_pulse_0;
  assign pulse_exponent[1] = exp_rd_pulse_1;
  assign pulse_exponent[2] = exp_rd_pulse_2;
  assign pulse_exponent[3] = exp_rd_pulse_3;

  // Stress keeps every pipeline register below loading in every cycle. Each
  // is otherwise loaded only for a valid operation at its step, since no
  // other value of it is read.
  clock_gate u_gate_pulse_shift (
    .clk         (clk),
    .enable      (stress || (pass == 4'd0 && operation[2].valid)),
    .test_enable (scan_en),
    .gated_clk   (pulse_shift_clock)
  );

  for (genvar pulse = 0; pulse < 4; pulse++) begin : g_pulse
    logic [7:0] distance;

    assign distance = {1'b0, tile_emax_held} - {1'b0, pulse_exponent[pulse]};

    always_ff @(posedge pulse_shift_clock) begin
      if (distance[7]) begin
        pulse_shift[pulse] <= 4'd1;
      end else if (distance >= 8'd14) begin
        pulse_shift[pulse] <= 4'd15;
      end else begin
        pulse_shift[pulse] <= distance[3:0] + 4'd1;
      end
    end
  end

  // ===========================================================================
  // Block scaling
  // ===========================================================================

  logic [1:0][4:0] block_shift;
  logic [1:0][7:0] block_exponent;
  logic            write_valid;
  logic [63:0]     write_even;
  logic [63:0]     write_odd;
  logic            load_exponent;
  logic            update;
  logic            update_common;
  logic            update_save;
  logic            update_restore;

  // The exponent update runs in the cycle after the last write, when the next pass has begun.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update         <= 1'b0;
      update_common  <= 1'b0;
      update_save    <= 1'b0;
      update_restore <= 1'b0;
    end else begin
      update         <= pass_done;
      update_common  <= forward;
      update_save    <= pass == PASS_SPECTRUM;
      update_restore <= pass == PASS_LOOKS && !half;
    end
  end

  // Pass 0 aligns by pulse exponents and needs the block exponent only at its end.
  assign load_exponent = pass == 4'd0 && operation[4].valid && operation[4].index == 6'd0 && !operation[4].lane;

  block_scaler u_block_scaler (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .count_enable   (write_valid),
    .count_even     (write_even),
    .count_odd      (write_odd),
    .update         (update),
    .update_common  (update_common),
    .update_save    (update_save),
    .update_restore (update_restore),
    .load           (load_exponent),
    .load_exponent  ({1'b0, tile_emax_held} + 8'd2),
    .shift          (block_shift),
    .exponent       (block_exponent)
  );

  // ===========================================================================
  // Alignment
  // ===========================================================================

  logic [1:0]  source_pair;
  logic [63:0] source_even;
  logic [63:0] source_odd;

  always_comb begin
    if (forward) begin
      source_pair = pass[0] ? PAIR_S0 : PAIR_S1;
    end else if (pass == PASS_WINDOW) begin
      source_pair = PAIR_S1;
    end else begin
      source_pair = pass[0] ? PAIR_L0 : PAIR_L1;
    end
  end

  assign source_even = bank_capture[2 * source_pair];
  assign source_odd  = bank_capture[2 * source_pair + 1];

  // [lane][0 = first, 1 = second][0 = I, 1 = Q]
  logic [LANES-1:0][1:0][1:0][15:0] shifted;
  logic [LANES-1:0][1:0]            shifted_round;
  logic [LANES-1:0][1:0][1:0][14:0] aligned_next;
  logic [LANES-1:0][1:0][1:0][14:0] aligned;
  logic                             shift_clock;
  logic                             round_clock;

  // shifted operands with their rounding flags
  clock_gate u_gate_shift (
    .clk         (clk),
    .enable      (stress || operation[3].valid),
    .test_enable (scan_en),
    .gated_clk   (shift_clock)
  );

  // aligned operands and coefficients
  clock_gate u_gate_round (
    .clk         (clk),
    .enable      (stress || operation[4].valid),
    .test_enable (scan_en),
    .gated_clk   (round_clock)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_align
    logic             logical_lane;
    logic [63:0]      word_first;
    logic [63:0]      word_second;
    logic [1:0][31:0] sample;
    logic [1:0][3:0]  left;
    logic [1:0][3:0]  right;
    logic [1:0]       round;

    assign logical_lane = LANES == 2 ? 1'(lane) : operation[3].lane;
    assign word_first   = operation[3].bank_first ? source_odd : source_even;
    assign word_second  = operation[3].bank_first ? source_even : source_odd;

    // operand selection and shift amounts
    always_comb begin
      logic [4:0] lane_shift;

      lane_shift = block_shift[logical_lane];

      if (pass == 4'd0) begin
        sample[0] = tile_capture[logical_lane][63:32];
        sample[1] = tile_capture[logical_lane][31:0];
        left      = '0;
        right[0]  = pulse_shift[{1'b0, logical_lane}];
        right[1]  = pulse_shift[{1'b1, logical_lane}];
        round     = 2'b11;
      end else begin
        sample[0] = operation[3].half_first ^ logical_lane ? word_first[31:0] : word_first[63:32];
        sample[1] = operation[3].half_second ^ logical_lane ? word_second[31:0] : word_second[63:32];

        for (int operand = 0; operand < 2; operand++) begin
          left[operand]  = lane_shift[4] ? 4'd0 : lane_shift[3:0];
          right[operand] = lane_shift == 5'b11110 ? 4'd1 : 4'd0;
          round[operand] = lane_shift[4];
        end
      end
    end

    // rsh(v, r) is v shifted by r - 1, plus one, halved
    for (genvar operand = 0; operand < 2; operand++) begin : g_operand
      for (genvar part = 0; part < 2; part++) begin : g_part
        logic signed [15:0] component;
        logic signed [16:0] incremented;

        assign component = signed'(sample[operand][16*(1-part) +: 16]);

        always_ff @(posedge shift_clock) begin
          shifted[lane][operand][part] <= round[operand] ? component >>> right[operand] : component <<< left[operand];
        end

        assign incremented = 17'(signed'(shifted[lane][operand][part])) + 17'sd1;
        assign aligned_next[lane][operand][part] = shifted_round[lane][operand] ? 15'(incremented >>> 1) : shifted[lane][operand][part][14:0];
      end

      always_ff @(posedge shift_clock) begin
        shifted_round[lane][operand] <= round[operand];
      end
    end

    always_ff @(posedge round_clock) begin
      aligned[lane] <= aligned_next[lane];
    end
  end

  // ===========================================================================
  // Coefficients
  // ===========================================================================

  logic [15:0]                   weight_second;
  logic [LANES-1:0][1:0][14:0]   window_operand;
  logic [LANES-1:0][1:0][15:0]   window_product;
  logic signed [LANES-1:0][15:0] coefficient_real;
  logic signed [LANES-1:0][15:0] coefficient_imag;
  logic signed [LANES-1:0][15:0] coefficient_imag_negated;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_coefficient
    logic               logical_lane;
    logic [6:0]         angle;
    logic signed [15:0] rom_real;
    logic signed [15:0] rom_imag;
    logic signed [15:0] rom_imag_negated;

    assign logical_lane = LANES == 2 ? 1'(lane) : operation[4].lane;

    // Lane 1 of a forward pass works on the upper half of the groups.
    always_comb begin
      logic [6:0] group;

      group = '0;
      angle = '0;

      if (forward && stage != 3'd0) begin
        group = ({1'b0, operation[4].index} >> (3'd7 - stage)) | (7'(logical_lane) << (stage - 3'd1));
        angle = reverse_seven(group);
      end else if (!forward && stage != 3'd0) begin
        angle = ({2'b0, operation[4].index[4:0]} & ((7'd1 << stage) - 7'd1)) << (3'd7 - stage);
      end
    end

    twiddle_rom u_twiddle_rom (
      .inverse                  (!forward),
      .angle                    (angle),
      .coefficient_real         (rom_real),
      .coefficient_imag         (rom_imag),
      .coefficient_imag_negated (rom_imag_negated)
    );

    always_ff @(posedge round_clock) begin
      if (pass == PASS_WINDOW) begin
        coefficient_real[lane]         <= signed'(weight_second);
        coefficient_imag[lane]         <= '0;
        coefficient_imag_negated[lane] <= '0;
      end else begin
        coefficient_real[lane]         <= rom_real;
        coefficient_imag[lane]         <= rom_imag;
        coefficient_imag_negated[lane] <= rom_imag_negated;
      end
    end

    assign window_operand[lane] = aligned_next[lane][0];
  end

  // ===========================================================================
  // Window unit
  // ===========================================================================

  window_unit #(
    .LANES (LANES)
  ) u_window_unit (
    .clk              (clk),
    .scan_en          (scan_en),
    .centroid         (centroid),
    .half             (half),
    .read_index       (index[4:0]),
    .read_word_first  (window_word_first),
    .read_half_first  (window_half_first),
    .read_word_second (window_word_second),
    .read_half_second (window_half_second),
    .weight_index     (operation[4].index[4:0]),
    .weight_second    (weight_second),
    .operand_load     (stress || (pass == PASS_WINDOW && operation[4].valid)),
    .partial_load     (stress || (pass == PASS_WINDOW && operation[5].valid)),
    .product_load     (stress || (pass == PASS_WINDOW && operation[6].valid)),
    .operand          (window_operand),
    .product          (window_product)
  );

  // ===========================================================================
  // Butterflies
  // ===========================================================================

  logic [LANES-1:0][1:0][15:0] result_sum;
  logic [LANES-1:0][1:0][15:0] result_difference;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_butterfly
    butterfly u_butterfly (
      .clk                      (clk),
      .scan_en                  (scan_en),
      .product_load             (stress || operation[5].valid),
      .rounded_load             (stress || operation[6].valid),
      .result_load              (stress || operation[7].valid),
      .window                   (pass == PASS_WINDOW),
      .first                    (aligned[lane][0]),
      .second                   (aligned[lane][1]),
      .coefficient_real         (coefficient_real[lane]),
      .coefficient_imag         (coefficient_imag[lane]),
      .coefficient_imag_negated (coefficient_imag_negated[lane]),
      .window_product           (window_product[lane]),
      .sum                      (result_sum[lane]),
      .difference               (result_difference[lane])
    );
  end

  // ===========================================================================
  // Write placement
  // ===========================================================================

  always_comb begin
    logic [6:0] word_first;
    logic [6:0] word_second;
    logic [5:0] written;

    written     = operation[8].index;
    word_first  = '0;
    word_second = '0;
    write_place = '0;

    if (pass == 4'd0) begin
      word_first            = {1'b0, written};
      word_second           = {1'b1, written};
      write_place.pair       = PAIR_S0;
      write_place.bank_first = ^word_first;
    end else if (pass == PASS_SPECTRUM) begin
      word_first            = {reverse_six(written), 1'b0};
      word_second           = {reverse_six(written), 1'b1};
      write_place.pair       = PAIR_S1;
      write_place.bank_first = word_first[0] ^ word_first[5];
    end else if (forward) begin
      word_first            = insert_zero(written, 3'd7 - stage);
      word_second           = word_first | (7'd1 << (3'd7 - stage));
      write_place.pair       = pass[0] ? PAIR_S1 : PAIR_S0;
      write_place.bank_first = ^word_first;
    end else if (pass == PASS_WINDOW) begin
      word_first            = {half, written[4:0], 1'b0};
      word_second           = {half, written[4:0], 1'b1};
      write_place.pair       = PAIR_L0;
      write_place.bank_first = ^word_first[5:0];
    end else begin
      word_first            = {half, insert_zero_short(written[4:0], stage)};
      word_second           = word_first | (7'd1 << stage);
      write_place.pair       = stage[0] ? PAIR_L1 : PAIR_L0;
      write_place.bank_first = ^word_first[5:0];
    end

    write_place.address_first  = 6'(word_first >> 1);
    write_place.address_second = 6'(word_second >> 1);
  end

  // ===========================================================================
  // Write format
  // ===========================================================================

  // The first and last forward passes write one lane per word, all others one lane per half.
  logic [1:0][1:0][31:0] lane_result;
  logic                  format_valid;
  logic                  write_clock;
  logic                  transposed;
  logic [63:0]           format_first;
  logic [63:0]           format_second;

  if (LANES == 2) begin : g_two_lanes
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      assign lane_result[lane][0] = {result_sum[lane][0], result_sum[lane][1]};
      assign lane_result[lane][1] = {result_difference[lane][0], result_difference[lane][1]};
    end

    assign format_valid = operation[8].valid;
  end else begin : g_one_lane
    logic [1:0][31:0] held_result;
    logic             held_clock;

    // Stress keeps the register loading in every cycle. Lane 0's result is
    // still read at the edge at which lane 1's result would replace it.
    clock_gate u_gate_held_result (
      .clk         (clk),
      .enable      ((operation[8].valid && !operation[8].lane) || stress),
      .test_enable (scan_en),
      .gated_clk   (held_clock)
    );

    always_ff @(posedge held_clock) begin
      held_result[0] <= {result_sum[0][0], result_sum[0][1]};
      held_result[1] <= {result_difference[0][0], result_difference[0][1]};
    end

    assign lane_result[0]    = held_result;
    assign lane_result[1][0] = {result_sum[0][0], result_sum[0][1]};
    assign lane_result[1][1] = {result_difference[0][0], result_difference[0][1]};
    assign format_valid      = operation[8].valid && operation[8].lane;
  end

  assign transposed = pass == 4'd0 || pass == PASS_SPECTRUM;

  always_comb begin
    if (transposed) begin
      format_first  = {lane_result[0][0], lane_result[0][1]};
      format_second = {lane_result[1][0], lane_result[1][1]};
    end else begin
      format_first  = {lane_result[0][0], lane_result[1][0]};
      format_second = {lane_result[0][1], lane_result[1][1]};
    end
  end

  // The write data load only with a write, STRESS or not. They drive the data
  // pins of all eight banks, and a load in every cycle would raise the banks'
  // power under the IR load above that of the ungated design.
  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (format_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_even <= write_place.bank_first ? format_second : format_first;
    write_odd  <= write_place.bank_first ? format_first : format_second;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      pass_done   <= 1'b0;
    end else begin
      write_valid <= format_valid;
      pass_done   <= format_valid && operation[8].last;
    end
  end

  // Every bank takes the data of its parity; only the enabled pair writes it.
  for (genvar bank = 0; bank < 8; bank++) begin : g_din
    assign bank_din[64*bank +: 64] = bank % 2 == 1 ? write_odd : write_even;
  end

  // ===========================================================================
  // Bank ports
  // ===========================================================================

  // The drain owns set L pair 1 while looks are waiting there. Its reads go straight
  // to the macros so that the word is back two cycles after the request.
  logic [1:0] drain_parity;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam logic [1:0] PAIR   = 2'(bank / 2);
    localparam logic       PARITY = 1'(bank % 2);

    logic       read_here;
    logic       write_here;
    logic       engine_ren;
    logic       engine_wen;
    logic       engine_men;
    logic [5:0] engine_addr;

    assign read_here  = read_issue && pass != 4'd0 && read_place.pair == PAIR;
    assign write_here = format_valid && write_place.pair == PAIR;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        engine_ren  <= 1'b0;
        engine_wen  <= 1'b0;
        engine_men  <= 1'b0;
        engine_addr <= '0;
      end else begin
        engine_ren <= read_here;
        engine_wen <= write_here;
        engine_men <= read_here || write_here;

        if (read_here) begin
          engine_addr <= read_place.bank_first == PARITY ? read_place.address_first : read_place.address_second;
        end else if (write_here) begin
          engine_addr <= write_place.bank_first == PARITY ? write_place.address_first : write_place.address_second;
        end
      end
    end

    if (PAIR == PAIR_L1) begin : g_drain
      logic drain_here;

      assign drain_here = drain_rd_en && (^drain_rd_addr[5:0]) == PARITY;

      assign bank_ren[bank]         = looks_valid ? drain_here : engine_ren;
      assign bank_wen[bank]         = looks_valid ? 1'b0 : engine_wen;
      assign bank_men[bank]         = looks_valid ? drain_here : engine_men;
      assign bank_addr[6*bank +: 6] = looks_valid ? {drain_rd_addr[6], drain_rd_addr[5:1]} : engine_addr;
    end else begin : g_engine
      assign bank_ren[bank]         = engine_ren;
      assign bank_wen[bank]         = engine_wen;
      assign bank_men[bank]         = engine_men;
      assign bank_addr[6*bank +: 6] = engine_addr;
    end
  end

  // ===========================================================================
  // Drain port
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_parity <= '0;
    end else begin
      drain_parity <= {drain_parity[0], ^drain_rd_addr[5:0]};
    end
  end

  assign drain_rd_data = drain_parity[1] ? bank_capture[7] : bank_capture[6];

  // ===========================================================================
  // Looks
  // ===========================================================================

  logic            looks_done;
  logic [1:0][7:0] exponent_first;
  logic [1:0][7:0] exponent_second;
  logic            first_clock;
  logic            second_clock;

  assign looks_done = pass_done && pass == PASS_LOOKS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      looks_valid <= 1'b0;
    end else if (looks_done) begin
      if (half) begin
        looks_valid <= 1'b1;
      end
    end else if (drain_done) begin
      looks_valid <= 1'b0;
    end
  end

  // exponents of looks 0 and 2
  clock_gate u_gate_looks_first (
    .clk         (clk),
    .enable      ((looks_done && !half) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock or negedge rst_n) begin
    if (!rst_n) begin
      exponent_first <= '0;
    end else begin
      exponent_first <= block_exponent;
    end
  end

  // exponents of looks 1 and 3, and the tag
  clock_gate u_gate_looks_second (
    .clk         (clk),
    .enable      ((looks_done && half) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock or negedge rst_n) begin
    if (!rst_n) begin
      exponent_second <= '0;
      looks_burst     <= '0;
      looks_range_bin <= '0;
      looks_azimuth   <= '0;
      looks_last      <= 1'b0;
    end else begin
      exponent_second <= block_exponent;
      looks_burst     <= tile_burst_held;
      looks_range_bin <= {1'b0, tile_index_held, range_bin};
      looks_azimuth   <= azimuth;
      looks_last      <= tile_last_held && range_bin == 3'd7;
    end
  end

  assign looks_exponent = {exponent_second[1], exponent_first[1], exponent_second[0], exponent_first[0]};

endmodule
