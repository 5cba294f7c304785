// =============================================================================
// matadi.sv : Matadi-SAS sub-look splitter top level
// =============================================================================

module matadi #(
  parameter int BUTTERFLIES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  // input stream
  input  logic [39:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,

  // look stream
  output logic [39:0] out_data,
  output logic [31:0] out_tag,
  output logic        out_valid,
  input  logic        out_ready,

  // AXI4-Lite port
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // resets
  logic rst_core_n;
  logic rst_axi_n;
  logic rst_core_in_axi_n;
  logic [2:0] ready_enable;
  logic rst_func_n;
  logic [1:0] stream_enable;

  // memory test
  logic         mbist_request;
  logic         func_release;
  logic         release_next;
  logic         core_open;
  logic         bist_en;
  logic         tile_bist_men;
  logic         bank_bist_men;
  logic         out_bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [8:0]   bist_addr;
  logic [13:0]  bist_value;
  logic         tile_check;
  logic         bank_check;
  logic         out_check;
  logic         expect_value;
  logic [31:0]  tile_miss;
  logic [63:0]  bank_miss;
  logic [7:0]   out_miss;

  // register requests and answers
  logic        write_request;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        read_request;
  logic [7:0]  read_address;
  logic        write_seen;
  logic        write_error;
  logic        read_seen;
  logic        read_error;
  logic [31:0] read_data;

  // stream port registers
  logic        in_ready_q;
  logic        out_valid_q;

  // control and status
  logic        enable;
  logic        stress;
  logic [7:0]  tiles;
  logic [7:0]  bursts;
  logic        framing_fault;
  logic        exponent_fault;
  logic        busy;
  logic        engine_busy;
  logic        tile_waiting;
  logic        look_holding;

  // queue
  logic        push;
  logic [31:0] push_entry;
  logic        queue_full;
  logic [2:0]  queue_count;
  logic [31:0] queue_last;
  logic        queue_take;
  logic [7:0]  queue_burst;
  logic        queue_granted;
  logic [15:0] queue_centroid;
  logic [15:0] queue_azimuth;
  logic        release_valid;
  logic [7:0]  release_burst;

  // tiles and exponents
  logic        exp_write_enable;
  logic        exp_write_buffer;
  logic [7:0]  exp_write_pulse;
  logic [6:0]  exp_write_exponent;
  logic        tile_valid;
  logic        tile_buffer;
  logic [7:0]  tile_burst;
  logic [7:0]  tile_index;
  logic        tile_last;
  logic [6:0]  tile_emax;
  logic        tile_take;
  logic        tile_release;
  logic        tile_rd_en;
  logic        tile_rd_buffer;
  logic [8:0]  tile_rd_addr;
  logic [63:0] tile_rd_data_0;
  logic [63:0] tile_rd_data_1;
  logic        exp_rd_buffer;
  logic [5:0]  exp_rd_word;
  logic [6:0]  exp_rd_pulse_0;
  logic [6:0]  exp_rd_pulse_1;
  logic [6:0]  exp_rd_pulse_2;
  logic [6:0]  exp_rd_pulse_3;

  // banks
  logic [7:0]   bank_men;
  logic [7:0]   bank_wen;
  logic [7:0]   bank_ren;
  logic [47:0]  bank_addr;
  logic [511:0] bank_din;
  logic [511:0] bank_dout;

  // looks
  logic        looks_valid;
  logic [31:0] looks_exponent;
  logic [7:0]  looks_burst;
  logic [11:0] looks_range_bin;
  logic [15:0] looks_azimuth;
  logic        looks_last;
  logic        drain_rd_en;
  logic [6:0]  drain_rd_addr;
  logic [63:0] drain_rd_data;
  logic        drain_done;

  // ===========================================================================
  // Resets
  // ===========================================================================

  // each reset in its own domain, and the core reset in the AXI domain too
  reset_sync u_reset_core (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .synced_n  (rst_core_n)
  );

  // Two more copies of the core reset, one at each stream pin, drop in_ready
  // and out_valid before the neighbours' next edge, which the clear of the
  // port registers through rst_func_n does not reach in time.
  reset_flag u_reset_in_ready (
    .clk     (clk),
    .reset_n (rst_n),
    .flag    (stream_enable[0])
  );

  reset_flag u_reset_out_valid (
    .clk     (clk),
    .reset_n (rst_n),
    .flag    (stream_enable[1])
  );

  reset_sync u_reset_axi (
    .clk       (s_axi_aclk),
    .reset_n   (s_axi_aresetn),
    .test_mode (test_mode),
    .synced_n  (rst_axi_n)
  );

  reset_sync u_reset_core_in_axi (
    .clk       (s_axi_aclk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .synced_n  (rst_core_in_axi_n)
  );

  // Further copies of the core reset in the AXI domain, one at each AXI
  // ready pin, drop the ready outputs within the AXI output budget of the
  // assertion.
  reset_flag u_reset_ready_aw (
    .clk     (s_axi_aclk),
    .reset_n (rst_n),
    .flag    (ready_enable[0])
  );

  reset_flag u_reset_ready_w (
    .clk     (s_axi_aclk),
    .reset_n (rst_n),
    .flag    (ready_enable[1])
  );

  reset_flag u_reset_ready_ar (
    .clk     (s_axi_aclk),
    .reset_n (rst_n),
    .flag    (ready_enable[2])
  );

  // The test hold resets the processing through a register of the controller,
  // which scan bypasses to leave the pin reset in control.
  assign rst_func_n = rst_core_n & (func_release | test_mode);

  // ===========================================================================
  // Memory test
  // ===========================================================================

  sync_bit u_sync_mbist (
    .clk    (clk),
    .rst_n  (rst_core_n),
    .data   (mbist_en),
    .synced (mbist_request)
  );

  mbist_controller u_mbist (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .request_early (mbist_request),
    .func_release  (func_release),
    .release_next  (release_next),
    .core_open     (core_open),
    .bist_en       (bist_en),
    .tile_men      (tile_bist_men),
    .bank_men      (bank_bist_men),
    .out_men       (out_bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .tile_check    (tile_check),
    .bank_check    (bank_check),
    .out_check     (out_check),
    .expect_value  (expect_value),
    .tile_miss     (tile_miss),
    .bank_miss     (bank_miss),
    .out_miss      (out_miss),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // ===========================================================================
  // Register interface
  // ===========================================================================

  axi_lite_slave u_axi (
    .s_axi_aclk     (s_axi_aclk),
    .rst_axi_n      (rst_axi_n),
    .rst_core_n     (rst_core_in_axi_n),
    .ready_enable   (ready_enable),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .write_request  (write_request),
    .write_address  (write_address),
    .write_data     (write_data),
    .read_request   (read_request),
    .read_address   (read_address),
    .core_available (func_release),
    .core_open      (core_open),
    .write_seen     (write_seen),
    .write_error    (write_error),
    .read_seen      (read_seen),
    .read_error     (read_error),
    .read_data      (read_data)
  );

  register_file u_registers (
    .clk             (clk),
    .rst_n           (rst_func_n),
    .handshake_rst_n (rst_core_n),
    .scan_en         (scan_en),
    .hold            (~func_release),
    .write_request   (write_request),
    .write_address   (write_address),
    .write_data      (write_data),
    .read_request    (read_request),
    .read_address    (read_address),
    .write_seen      (write_seen),
    .write_error     (write_error),
    .read_seen       (read_seen),
    .read_error      (read_error),
    .read_data       (read_data),
    .enable          (enable),
    .stress          (stress),
    .tiles           (tiles),
    .push            (push),
    .push_entry      (push_entry),
    .queue_full      (queue_full),
    .queue_count     (queue_count),
    .queue_last      (queue_last),
    .framing_fault   (framing_fault),
    .exponent_fault  (exponent_fault),
    .busy            (busy),
    .bursts          (bursts)
  );

  burst_queue u_queue (
    .clk            (clk),
    .rst_n          (rst_func_n),
    .scan_en        (scan_en),
    .push           (push),
    .push_entry     (push_entry),
    .full           (queue_full),
    .count          (queue_count),
    .last_entry     (queue_last),
    .queue_take     (queue_take),
    .queue_burst    (queue_burst),
    .queue_granted  (queue_granted),
    .queue_centroid (queue_centroid),
    .queue_azimuth  (queue_azimuth),
    .release_valid  (release_valid),
    .release_burst  (release_burst)
  );

  // ===========================================================================
  // Corner turn and exponents
  // ===========================================================================

  corner_turn u_corner_turn (
    .clk                (clk),
    .rst_n              (rst_func_n),
    .scan_en            (scan_en),
    .enable             (enable),
    .release_next       (release_next),
    .tiles              (tiles),
    .framing_fault      (framing_fault),
    .bursts             (bursts),
    .in_data            (in_data),
    .in_valid           (in_valid),
    .in_ready           (in_ready_q),
    .exp_write_enable   (exp_write_enable),
    .exp_write_buffer   (exp_write_buffer),
    .exp_write_pulse    (exp_write_pulse),
    .exp_write_exponent (exp_write_exponent),
    .tile_valid         (tile_valid),
    .tile_buffer        (tile_buffer),
    .tile_burst         (tile_burst),
    .tile_index         (tile_index),
    .tile_last          (tile_last),
    .tile_waiting       (tile_waiting),
    .tile_take          (tile_take),
    .tile_release       (tile_release),
    .tile_rd_en         (tile_rd_en),
    .tile_rd_buffer     (tile_rd_buffer),
    .tile_rd_addr       (tile_rd_addr),
    .tile_rd_data_0     (tile_rd_data_0),
    .tile_rd_data_1     (tile_rd_data_1),
    .rst_core_n         (rst_core_n),
    .bist_en            (bist_en),
    .bist_men           (tile_bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_value         (bist_value[3:0]),
    .bist_bm            ({64{1'b1}}),
    .bist_check         (tile_check),
    .bist_expect        (expect_value),
    .tile_miss          (tile_miss)
  );

  exponent_store u_exponents (
    .clk            (clk),
    .rst_n          (rst_func_n),
    .scan_en        (scan_en),
    .write_enable   (exp_write_enable),
    .write_buffer   (exp_write_buffer),
    .write_pulse    (exp_write_pulse),
    .write_exponent (exp_write_exponent),
    .emax_buffer    (tile_buffer),
    .tile_emax      (tile_emax),
    .exp_rd_buffer  (exp_rd_buffer),
    .exp_rd_word    (exp_rd_word),
    .exp_rd_pulse_0 (exp_rd_pulse_0),
    .exp_rd_pulse_1 (exp_rd_pulse_1),
    .exp_rd_pulse_2 (exp_rd_pulse_2),
    .exp_rd_pulse_3 (exp_rd_pulse_3)
  );

  // ===========================================================================
  // Transform engine
  // ===========================================================================

  transform_engine #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_engine (
    .clk             (clk),
    .rst_n           (rst_func_n),
    .scan_en         (scan_en),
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
    .exp_rd_pulse_0  (exp_rd_pulse_0),
    .exp_rd_pulse_1  (exp_rd_pulse_1),
    .exp_rd_pulse_2  (exp_rd_pulse_2),
    .exp_rd_pulse_3  (exp_rd_pulse_3),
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
    .busy            (engine_busy)
  );

  // STATUS.BUSY: the block holds work that BIST entry would destroy. The
  // engine runs a tile, a complete tile waits in the corner turn, looks are
  // finished in the banks and not yet drained, an output macro holds a look
  // not yet sent, or the output register holds a sample. Each term is a
  // register, and each hands over to the next at one edge, so that BUSY has
  // no low edge between a tile's end and the last transfer of its looks.
  assign busy = engine_busy | tile_waiting | looks_valid | look_holding | out_valid_q;

  // ===========================================================================
  // Engine banks
  // ===========================================================================

  // set S pairs are engine banks 0 to 3, set L pairs banks 4 to 7
  sram_64x64 u_bank_s0 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .men         (bank_men[0]),
    .wen         (bank_wen[0]),
    .ren         (bank_ren[0]),
    .addr        (bank_addr[6*0 +: 6]),
    .din         (bank_din[64*0 +: 64]),
    .dout        (bank_dout[64*0 +: 64]),
    .bist_en     (bist_en),
    .bist_men    (bank_bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr[5:0]),
    .bist_din    ({64{bist_value[4]}}),
    .bist_bm     ({64{1'b1}}),
    .bist_check  (bank_check),
    .bist_expect (expect_value),
    .bist_miss   (bank_miss[8*0 +: 8])
  );

  sram_64x64 u_bank_s1 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .men         (bank_men[1]),
    .wen         (bank_wen[1]),
    .ren         (bank_ren[1]),
    .addr        (bank_addr[6*1 +: 6]),
    .din         (bank_din[64*1 +: 64]),
    .dout        (bank_dout[64*1 +: 64]),
    .bist_en     (bist_en),
    .bist_men    (bank_bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr[5:0]),
    .bist_din    ({64{bist_value[5]}}),
    .bist_bm     ({64{1'b1}}),
    .bist_check  (bank_check),
    .bist_expect (expect_value),
    .bist_miss   (bank_miss[8*1 +: 8])
  );

  sram_64x64 u_bank_s2 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .men         (bank_men[2]),
    .wen         (bank_wen[2]),
    .ren         (bank_ren[2]),
    .addr        (bank_addr[6*2 +: 6]),
    .din         (bank_din[64*2 +: 64]),
    .dout        (bank_dout[64*2 +: 64]),
    .bist_en     (bist_en),
    .bist_men    (bank_bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr[5:0]),
    .bist_din    ({64{bist_value[6]}}),
    .bist_bm     ({64{1'b1}}),
    .bist_check  (bank_check),
    .bist_expect (expect_value),
    .bist_miss   (bank_miss[8*2 +: 8])
  );

  sram_64x64 u_bank_s3 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .men         (bank_men[3]),
    .wen         (bank_wen[3]),
    .ren         (bank_ren[3]),
    .addr        (bank_addr[6*3 +: 6]),
    .din         (bank_din[64*3 +: 64]),
    .dout        (bank_dout[64*3 +: 64]),
    .bist_en     (bist_en),
    .bist_men    (bank_bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr[5:0]),
    .bist_din    ({64{bist_value[7]}}),
    .bist_bm     ({64{1'b1}}),
    .bist_check  (bank_check),
    .bist_expect (expect_value),
    .bist_miss   (bank_miss[8*3 +: 8])
  );

  sram_64x64 u_bank_l0 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .men         (bank_men[4]),
    .wen         (bank_wen[4]),
    .ren         (bank_ren[4]),
    .addr        (bank_addr[6*4 +: 6]),
    .din         (bank_din[64*4 +: 64]),
    .dout        (bank_dout[64*4 +: 64]),
    .bist_en     (bist_en),
    .bist_men    (bank_bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr[5:0]),
    .bist_din    ({64{bist_value[8]}}),
    .bist_bm     ({64{1'b1}}),
    .bist_check  (bank_check),
    .bist_expect (expect_value),
    .bist_miss   (bank_miss[8*4 +: 8])
  );

  sram_64x64 u_bank_l1 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .men         (bank_men[5]),
    .wen         (bank_wen[5]),
    .ren         (bank_ren[5]),
    .addr        (bank_addr[6*5 +: 6]),
    .din         (bank_din[64*5 +: 64]),
    .dout        (bank_dout[64*5 +: 64]),
    .bist_en     (bist_en),
    .bist_men    (bank_bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr[5:0]),
    .bist_din    ({64{bist_value[9]}}),
    .bist_bm     ({64{1'b1}}),
    .bist_check  (bank_check),
    .bist_expect (expect_value),
    .bist_miss   (bank_miss[8*5 +: 8])
  );

  sram_64x64 u_bank_l2 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .men         (bank_men[6]),
    .wen         (bank_wen[6]),
    .ren         (bank_ren[6]),
    .addr        (bank_addr[6*6 +: 6]),
    .din         (bank_din[64*6 +: 64]),
    .dout        (bank_dout[64*6 +: 64]),
    .bist_en     (bist_en),
    .bist_men    (bank_bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr[5:0]),
    .bist_din    ({64{bist_value[10]}}),
    .bist_bm     ({64{1'b1}}),
    .bist_check  (bank_check),
    .bist_expect (expect_value),
    .bist_miss   (bank_miss[8*6 +: 8])
  );

  sram_64x64 u_bank_l3 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .men         (bank_men[7]),
    .wen         (bank_wen[7]),
    .ren         (bank_ren[7]),
    .addr        (bank_addr[6*7 +: 6]),
    .din         (bank_din[64*7 +: 64]),
    .dout        (bank_dout[64*7 +: 64]),
    .bist_en     (bist_en),
    .bist_men    (bank_bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr[5:0]),
    .bist_din    ({64{bist_value[11]}}),
    .bist_bm     ({64{1'b1}}),
    .bist_check  (bank_check),
    .bist_expect (expect_value),
    .bist_miss   (bank_miss[8*7 +: 8])
  );
  // ===========================================================================
  // Look buffer
  // ===========================================================================

  look_buffer u_look_buffer (
    .clk             (clk),
    .rst_n           (rst_func_n),
    .scan_en         (scan_en),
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
    .release_valid   (release_valid),
    .release_burst   (release_burst),
    .exponent_fault  (exponent_fault),
    .out_data        (out_data),
    .out_tag         (out_tag),
    .out_valid       (out_valid_q),
    .out_ready       (out_ready),
    .holding         (look_holding),
    .release_next    (release_next),
    .rst_core_n      (rst_core_n),
    .bist_en         (bist_en),
    .bist_men        (out_bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr[7:0]),
    .bist_value      (bist_value[13:12]),
    .bist_bm         ({32{1'b1}}),
    .bist_check      (out_check),
    .bist_expect     (expect_value),
    .out_miss        (out_miss)
  );

  // ===========================================================================
  // Stream port gates
  // ===========================================================================

  assign in_ready  = in_ready_q & stream_enable[0];
  assign out_valid = out_valid_q & stream_enable[1];

endmodule
