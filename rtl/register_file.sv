// =============================================================================
// register_file.sv : control and status registers in the core domain
// =============================================================================

module register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_rst_n,
  input  logic        scan_en,
  input  logic        hold,

  // requests from the AXI domain
  input  logic        write_request,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_request,
  input  logic [7:0]  read_address,

  // answers to the AXI domain
  output logic        write_seen,
  output logic        write_error,
  output logic        read_seen,
  output logic        read_error,
  output logic [31:0] read_data,

  // control
  output logic        enable,
  output logic        stress,
  output logic [7:0]  tiles,

  // queue push
  output logic        push,
  output logic [31:0] push_entry,
  input  logic        queue_full,
  input  logic [2:0]  queue_count,
  input  logic [31:0] queue_last,

  // status sources
  input  logic        framing_fault,
  input  logic        exponent_fault,
  input  logic        busy,
  input  logic [7:0]  bursts
);

  localparam logic [5:0]  CTRL   = 6'h00;
  localparam logic [5:0]  STATUS = 6'h01;
  localparam logic [5:0]  TILES  = 6'h02;
  localparam logic [5:0]  QUEUE  = 6'h03;
  localparam logic [5:0]  BURSTS = 6'h04;
  localparam logic [5:0]  ID     = 6'h05;

  localparam logic [31:0] IDENTIFIER = 32'h4D53_4102;

  logic        write_take;
  logic        read_take;
  logic        write_valid;
  logic        read_valid;
  logic [5:0]  write_register;
  logic [5:0]  read_register;
  logic        write_refused;
  logic        framing;
  logic        overflow;
  logic        exponent;
  logic [31:0] read_value;
  logic        read_clock;
  logic        tiles_write;
  logic        tiles_clock;

  // ===========================================================================
  // Request decode
  // ===========================================================================

  // A request is new while its toggle differs from the seen toggle, and a
  // write pending together with a read goes first.
  assign write_take = write_request ^ write_seen;
  assign read_take  = (read_request ^ read_seen) & ~write_take;

  assign write_register = write_address[7:2];
  assign read_register  = read_address[7:2];

  assign write_valid = ~hold & (write_address[1:0] == 2'b00) & (write_register <= ID);
  assign read_valid  = ~hold & (read_address[1:0] == 2'b00) & (read_register <= ID);

  assign write_refused = (write_register == QUEUE) & queue_full;

  // ===========================================================================
  // Handshake
  // ===========================================================================

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      write_seen  <= 1'b0;
      write_error <= 1'b0;
    end else if (write_take) begin
      write_seen  <= ~write_seen;
      write_error <= ~write_valid | write_refused;
    end
  end

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      read_seen  <= 1'b0;
      read_error <= 1'b0;
    end else if (read_take) begin
      read_seen  <= ~read_seen;
      read_error <= ~read_valid;
    end
  end

  // The gates of registers with a reset also open while it is asserted, so
  // that a simulation that starts with the reset low sets those registers.

  // read data
  clock_gate u_gate_read_data (
    .clk         (clk),
    .enable      (read_take | ~handshake_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_valid ? read_value : '0;
    end
  end

  // ===========================================================================
  // Registers
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      stress <= 1'b0;
    end else if (write_take && write_valid && write_register == CTRL) begin
      enable <= write_data[0];
      stress <= write_data[1];
    end
  end

  // TILES
  assign tiles_write = write_take & write_valid & (write_register == TILES);

  clock_gate u_gate_tiles (
    .clk         (clk),
    .enable      (tiles_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tiles_clock)
  );

  always_ff @(posedge tiles_clock or negedge rst_n) begin
    if (!rst_n) begin
      tiles <= 8'd1;
    end else begin
      tiles <= write_data[7:0];
    end
  end

  // sticky status, a new fault wins over a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing  <= 1'b0;
      overflow <= 1'b0;
      exponent <= 1'b0;
    end else begin
      if (write_take && write_valid && write_register == STATUS) begin
        framing  <= framing & ~write_data[0];
        overflow <= overflow & ~write_data[1];
        exponent <= exponent & ~write_data[2];
      end
      if (framing_fault) begin
        framing <= 1'b1;
      end
      if (write_take && write_valid && write_refused) begin
        overflow <= 1'b1;
      end
      if (exponent_fault) begin
        exponent <= 1'b1;
      end
    end
  end

  // queue push, judged against the count after this cycle's release
  assign push       = write_take & write_valid & (write_register == QUEUE) & ~queue_full;
  assign push_entry = write_data;

  // ===========================================================================
  // Read data
  // ===========================================================================

  always_comb begin
    read_value = '0;
    case (read_register)
      CTRL:    read_value[1:0] = {stress, enable};
      STATUS:  read_value[8:0] = {busy, 1'b0, queue_count, 1'b0, exponent, overflow, framing};
      TILES:   read_value[7:0] = tiles;
      QUEUE:   read_value      = queue_last;
      BURSTS:  read_value[7:0] = bursts;
      ID:      read_value      = IDENTIFIER;
      default: read_value      = '0;
    endcase
  end

endmodule
