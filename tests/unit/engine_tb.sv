// =============================================================================
// engine_tb.sv : transform engine against the golden looks
// =============================================================================

module engine_tb #(
  parameter int    BUTTERFLIES = 2,
  parameter int    TILES       = 6,
  parameter string VECTORS     = "build/rtl_engine/vectors"
);

  localparam int RANGE_BINS = 8 * TILES;

  // ===========================================================================
  // Clock and reset
  // ===========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic stress = 1'b0;
  int   cycle = 0;
  int   stress_mode = 0;
  int   seed = 1;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ===========================================================================
  // Engine
  // ===========================================================================

  logic              tile_valid;
  logic              tile_buffer;
  logic [7:0]        tile_burst;
  logic [7:0]        tile_index;
  logic              tile_last;
  logic [6:0]        tile_emax;
  logic              tile_take;
  logic              tile_release;
  logic              tile_rd_en;
  logic              tile_rd_buffer;
  logic [8:0]        tile_rd_addr;
  logic [63:0]       tile_rd_data_0;
  logic [63:0]       tile_rd_data_1;
  logic              exp_rd_buffer;
  logic [5:0]        exp_rd_word;
  logic [3:0][6:0]   exp_rd_pulse;
  logic [7:0]        bank_men;
  logic [7:0]        bank_wen;
  logic [7:0]        bank_ren;
  logic [8*6-1:0]    bank_addr;
  logic [8*64-1:0]   bank_din;
  logic [8*64-1:0]   bank_dout;
  logic              queue_take;
  logic [7:0]        queue_burst;
  logic              queue_granted;
  logic [15:0]       queue_centroid;
  logic [15:0]       queue_azimuth;
  logic              looks_valid;
  logic [8*4-1:0]    looks_exponent;
  logic [7:0]        looks_burst;
  logic [11:0]       looks_range_bin;
  logic [15:0]       looks_azimuth;
  logic              looks_last;
  logic              drain_rd_en;
  logic [6:0]        drain_rd_addr;
  logic [63:0]       drain_rd_data;
  logic              drain_done;
  logic              busy;

  transform_engine #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_engine (
    .clk             (clk),
    .rst_n           (rst_n),
    .stress          (stress),
    .tile_valid      (tile_valid),
    .tile_buffer     (tile_buffer),
    .tile_burst      (tile_burst),
    .tile_index      (tile_index),
    .tile_last       (tile_last),
    .tile_emax       (tile_emax),
    .tile_take       (tile_take),
    .tile_release    (tile_release),
    .tile_rd_en      (tile_rd_en),
    .tile_rd_buffer  (tile_rd_buffer),
    .tile_rd_addr    (tile_rd_addr),
    .tile_rd_data_0  (tile_rd_data_0),
    .tile_rd_data_1  (tile_rd_data_1),
    .exp_rd_buffer   (exp_rd_buffer),
    .exp_rd_word     (exp_rd_word),
    .exp_rd_pulse_0  (exp_rd_pulse[0]),
    .exp_rd_pulse_1  (exp_rd_pulse[1]),
    .exp_rd_pulse_2  (exp_rd_pulse[2]),
    .exp_rd_pulse_3  (exp_rd_pulse[3]),
    .bank_men        (bank_men),
    .bank_wen        (bank_wen),
    .bank_ren        (bank_ren),
    .bank_addr       (bank_addr),
    .bank_din        (bank_din),
    .bank_dout       (bank_dout),
    .queue_take      (queue_take),
    .queue_burst     (queue_burst),
    .queue_granted   (queue_granted),
    .queue_centroid  (queue_centroid),
    .queue_azimuth   (queue_azimuth),
    .looks_valid     (looks_valid),
    .looks_exponent  (looks_exponent),
    .looks_burst     (looks_burst),
    .looks_range_bin (looks_range_bin),
    .looks_azimuth   (looks_azimuth),
    .looks_last      (looks_last),
    .drain_rd_en     (drain_rd_en),
    .drain_rd_addr   (drain_rd_addr),
    .drain_rd_data   (drain_rd_data),
    .drain_done      (drain_done),
    .busy            (busy)
  );

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [63:0] tile_data     [8*128*TILES];
  logic [7:0]  tile_exponent [256*TILES];
  logic [31:0] tile_info     [TILES];
  logic [31:0] queue_entry   [256];
  logic [63:0] look_data     [128*RANGE_BINS];
  logic [71:0] look_info     [RANGE_BINS];

  initial begin
    $readmemh({VECTORS, "/tile_data.hex"}, tile_data);
    $readmemh({VECTORS, "/tile_exponent.hex"}, tile_exponent);
    $readmemh({VECTORS, "/tile_info.hex"}, tile_info);
    $readmemh({VECTORS, "/queue.hex"}, queue_entry);
    $readmemh({VECTORS, "/look_data.hex"}, look_data);
    $readmemh({VECTORS, "/look_info.hex"}, look_info);
  end

  // ===========================================================================
  // Macro models
  // ===========================================================================

  logic [63:0] tile_memory [2][2][512];
  logic [6:0]  pulse_memory [2][256];
  logic [63:0] bank_memory [8][64];
  logic [1:0]  buffer_loaded = 2'b00;
  int          errors = 0;

  always @(posedge clk) begin
    if (tile_rd_en) begin
      if (!buffer_loaded[tile_rd_buffer]) begin
        $display("ERROR cycle %0d: read of free tile buffer %0d", cycle, tile_rd_buffer);
        errors++;
      end
      tile_rd_data_0 <= tile_memory[tile_rd_buffer][0][tile_rd_addr];
      tile_rd_data_1 <= tile_memory[tile_rd_buffer][1][tile_rd_addr];
    end

    for (int pulse = 0; pulse < 4; pulse++) begin
      exp_rd_pulse[pulse] <= pulse_memory[exp_rd_buffer][64 * pulse + int'(exp_rd_word)];
    end

    for (int bank = 0; bank < 8; bank++) begin
      if ((bank_wen[bank] || bank_ren[bank]) && !bank_men[bank]) begin
        $display("ERROR cycle %0d: bank %0d enable without men", cycle, bank);
        errors++;
      end
      if (bank_wen[bank] && bank_ren[bank]) begin
        $display("ERROR cycle %0d: bank %0d read and write together", cycle, bank);
        errors++;
      end
      if (bank_men[bank] && bank_wen[bank]) begin
        bank_memory[bank][bank_addr[6*bank +: 6]] <= bank_din[64*bank +: 64];
      end
      if (bank_men[bank] && bank_ren[bank]) begin
        bank_dout[64*bank +: 64] <= bank_memory[bank][bank_addr[6*bank +: 6]];
      end
    end
  end

  // activity that stress adds
  int bank_reads = 0;
  int window_loads = 0;

  always @(posedge clk) begin
    bank_reads   <= bank_reads + $countones(bank_ren & ~8'hC0 | (looks_valid ? 8'h00 : bank_ren & 8'hC0));
    window_loads <= window_loads + int'(u_engine.u_window_unit.operand_load);
  end

  // control outputs are known from reset on
  always @(posedge clk) begin
    if (cycle > 1 && $isunknown({tile_take, tile_release, tile_rd_en, tile_rd_buffer, tile_rd_addr, exp_rd_buffer,
                                 exp_rd_word, bank_men, bank_wen, bank_ren, bank_addr, queue_take, queue_burst,
                                 looks_valid, looks_exponent, looks_burst, looks_range_bin, looks_last, busy})) begin
      $display("ERROR cycle %0d: unknown control output", cycle);
      errors++;
    end
  end

  // ===========================================================================
  // Tile supply
  // ===========================================================================

  int taken_order [$];

  always @(posedge clk) begin
    if (tile_release) begin
      if (taken_order.size() == 0) begin
        $display("ERROR cycle %0d: release without a taken tile", cycle);
        errors++;
      end else begin
        int oldest;
        oldest = taken_order.pop_front();
        buffer_loaded[oldest] = 1'b0;
      end
    end
  end

  initial begin
    tile_valid  = 1'b0;
    tile_buffer = 1'b0;
    tile_burst  = '0;
    tile_index  = '0;
    tile_last   = 1'b0;
    tile_emax   = '0;
    wait (rst_n);

    for (int tile = 0; tile < TILES; tile++) begin
      int buffer;
      buffer = tile % 2;
      while (buffer_loaded[buffer]) begin
        @(posedge clk);
      end

      for (int bin = 0; bin < 8; bin++) begin
        for (int word = 0; word < 128; word++) begin
          tile_memory[buffer][word / 64][64 * bin + word % 64] = tile_data[1024 * tile + 128 * bin + word];
        end
      end
      for (int pulse = 0; pulse < 256; pulse++) begin
        pulse_memory[buffer][pulse] = tile_exponent[256 * tile + pulse][6:0];
      end

      @(posedge clk);
      buffer_loaded[buffer] = 1'b1;
      tile_valid  <= 1'b1;
      tile_buffer <= 1'(buffer);
      tile_burst  <= tile_info[tile][7:0];
      tile_index  <= tile_info[tile][15:8];
      tile_emax   <= tile_info[tile][22:16];
      tile_last   <= tile_info[tile][31];

      do begin
        @(posedge clk);
      end while (!tile_take);

      taken_order.push_back(buffer);
      tile_valid <= 1'b0;
    end
  end

  // ===========================================================================
  // Queue
  // ===========================================================================

  initial begin
    queue_granted  = 1'b0;
    queue_centroid = '0;
    queue_azimuth  = '0;
    wait (rst_n);

    forever begin
      @(posedge clk);
      if (queue_take && looks_valid) begin
        $display("ERROR cycle %0d: entry taken before the previous looks left set L", cycle);
        errors++;
      end
      if (queue_take && !queue_granted) begin
        repeat ($urandom_range(0, 1) == 0 ? $urandom_range(0, 3) : $urandom_range(200, 900)) begin
          @(posedge clk);
        end
        queue_granted  <= 1'b1;
        queue_centroid <= queue_entry[queue_burst][31:16];
        queue_azimuth  <= queue_entry[queue_burst][15:0];
        @(posedge clk);
        queue_granted  <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Drain and compare
  // ===========================================================================

  typedef enum logic [1:0] {DRAIN_WAIT, DRAIN_DELAY, DRAIN_READ, DRAIN_FLUSH} drain_state_t;

  drain_state_t drain_state = DRAIN_WAIT;
  int           looks_done = 0;
  int           delay = 0;
  int           address = 0;
  int           valid_cycle [RANGE_BINS];
  logic [7:0]   requested [1:2];
  logic [1:2]   requested_valid = '0;

  initial begin
    drain_rd_en   = 1'b0;
    drain_rd_addr = '0;
    drain_done    = 1'b0;
  end

  // A word requested in one cycle is on the port two cycles later.
  always @(posedge clk) begin
    requested_valid[1] <= drain_rd_en;
    requested[1]       <= {1'b0, drain_rd_addr};
    requested_valid[2] <= requested_valid[1];
    requested[2]       <= requested[1];

    if (requested_valid[2] && drain_rd_data !== look_data[128 * looks_done + int'(requested[2])]) begin
      $display("ERROR range bin %0d word %0d: %h, expected %h",
               looks_done, requested[2], drain_rd_data, look_data[128 * looks_done + int'(requested[2])]);
      errors++;
    end
  end

  always @(posedge clk) begin
    drain_done  <= 1'b0;
    drain_rd_en <= 1'b0;

    case (drain_state)
      DRAIN_WAIT: begin
        if (rst_n && looks_valid && !drain_done) begin
          logic [71:0] info;
          info = look_info[looks_done];
          valid_cycle[looks_done] = cycle;

          if (looks_burst !== info[71:64] || looks_azimuth !== info[63:48] || looks_exponent !== info[47:16]
              || looks_last !== info[15] || looks_range_bin !== info[14:3]) begin
            $display("ERROR range bin %0d: tag burst %h azimuth %h exponents %h last %b bin %0d, expected %h",
                     looks_done, looks_burst, looks_azimuth, looks_exponent, looks_last, looks_range_bin, info);
            errors++;
          end

          // sometimes long enough that the next window pass must wait
          delay       = $urandom_range(0, 3) == 0 ? $urandom_range(300, 1200) : $urandom_range(0, 20);
          address     = 0;
          drain_state <= DRAIN_DELAY;
        end
      end

      DRAIN_DELAY: begin
        if (delay == 0) begin
          drain_state <= DRAIN_READ;
        end
        delay--;
      end

      DRAIN_READ: begin
        // gaps in the requests
        if ($urandom_range(0, 7) != 0) begin
          drain_rd_en   <= 1'b1;
          drain_rd_addr <= 7'(address);
          address++;
        end
        if (address == 128) begin
          delay       = 4;
          drain_state <= DRAIN_FLUSH;
        end
      end

      DRAIN_FLUSH: begin
        delay--;
        if (delay == 0) begin
          drain_done  <= 1'b1;
          drain_state <= DRAIN_WAIT;
          looks_done++;
        end
      end

      default: begin
        drain_state <= DRAIN_WAIT;
      end
    endcase
  end

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    void'($value$plusargs("stress=%d", stress_mode));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    stress = stress_mode == 1;

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    fork
      begin
        wait (looks_done == RANGE_BINS);
      end
      begin
        repeat (400000) @(posedge clk);
        $display("ERROR timeout after %0d range bins", looks_done);
        errors++;
      end
    join_any

    begin
      int shortest;
      shortest = 1 << 30;
      for (int bin = 1; bin < RANGE_BINS; bin++) begin
        if (valid_cycle[bin] - valid_cycle[bin - 1] < shortest) begin
          shortest = valid_cycle[bin] - valid_cycle[bin - 1];
        end
      end
      $display("BUTTERFLIES %0d stress %0d seed %0d: %0d range bins, %0d errors, %0d cycles per range bin",
               BUTTERFLIES, stress_mode, seed, looks_done, errors, shortest);
      $display("engine bank reads %0d, window operand loads %0d", bank_reads, window_loads);
    end

    if (errors != 0) begin
      $error("engine test failed");
    end
    $finish;
  end

  // stress toggling in mode 2
  always @(posedge clk) begin
    if (stress_mode == 2 && $urandom_range(0, 99) == 0) begin
      stress <= !stress;
    end
  end

endmodule
