// =============================================================================
// axi_lite_slave.sv : AXI4-Lite port in the AXI clock domain
// =============================================================================

module axi_lite_slave (
  input  logic        s_axi_aclk,
  input  logic        rst_axi_n,
  input  logic        rst_core_n,
  input  logic [2:0]  ready_enable,

  // AXI4-Lite port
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

  // requests to the core domain
  output logic        write_request,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic        read_request,
  output logic [7:0]  read_address,

  // answers from the core domain
  input  logic        core_available,
  input  logic        core_open,
  input  logic        write_seen,
  input  logic        write_error,
  input  logic        read_seen,
  input  logic        read_error,
  input  logic [31:0] read_data
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // The readys, the request toggles and the core status also clear at once on
  // a core reset, together with the core's seen toggles, so that a pending
  // request reads as answered and takes its error from core_up.
  logic link_rst_n;

  assign link_rst_n = rst_axi_n & rst_core_n;

  logic        awvalid_q;
  logic        wvalid_q;
  logic        arvalid_q;
  logic        core_up;
  logic        write_pending;
  logic        read_pending;
  logic        write_answer;
  logic        read_answer;
  logic        write_open;
  logic        read_open;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;

  // ===========================================================================
  // Pin registers
  // ===========================================================================

  always_ff @(posedge s_axi_aclk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      awvalid_q <= 1'b0;
      wvalid_q  <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= s_axi_awvalid;
      wvalid_q  <= s_axi_wvalid;
      arvalid_q <= s_axi_arvalid;
    end
  end

  // The request toggles, address and data that the core reads take only the
  // core reset. An AXI reset then changes nothing that a core edge samples,
  // and a request accepted before it is taken once and whole. Address and
  // data freeze from the transfer until the core has taken the request.
  always_ff @(posedge s_axi_aclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_address <= '0;
      write_data    <= '0;
    end else if (!write_pending && write_request == write_seen) begin
      write_address <= s_axi_awaddr;
      write_data    <= s_axi_wdata;
    end
  end

  always_ff @(posedge s_axi_aclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_address <= '0;
    end else if (!read_pending && read_request == read_seen) begin
      read_address <= s_axi_araddr;
    end
  end

  // core status, a timed path from the core clock
  always_ff @(posedge s_axi_aclk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= core_available;
    end
  end

  // ===========================================================================
  // Write channel
  // ===========================================================================

  // Ready rises only on a valid seen at the pin register, and the master keeps
  // valid high until the handshake, so a high ready always ends in a transfer.
  assign write_open   = core_up & core_open & ~write_pending & ~s_axi_bvalid & ~awready_q;
  assign write_answer = write_pending & (write_request == write_seen);

  always_ff @(posedge s_axi_aclk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
    end else begin
      awready_q <= write_open & awvalid_q & wvalid_q;
      wready_q  <= write_open & awvalid_q & wvalid_q;
    end
  end

  always_ff @(posedge s_axi_aclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_request <= 1'b0;
    end else if (awready_q) begin
      write_request <= ~write_request;
    end
  end

  always_ff @(posedge s_axi_aclk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      write_pending <= 1'b0;
    end else if (awready_q) begin
      write_pending <= 1'b1;
    end else if (write_answer) begin
      write_pending <= 1'b0;
    end
  end

  // response
  always_ff @(posedge s_axi_aclk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= OKAY;
    end else if (write_answer) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp  <= (write_error || !core_up) ? SLVERR : OKAY;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // ===========================================================================
  // Ready outputs
  // ===========================================================================

  // The clear of the ready registers through the core reset's synchronizer
  // takes longer than the AXI output budget leaves at 62.5 MHz, so each pin
  // also takes a flag of ready_enable, a synchronizer copy that the raw core
  // reset clears beside it. The flags release on the same edge as
  // rst_core_n, before any ready register can rise.
  assign s_axi_awready = awready_q & ready_enable[0];
  assign s_axi_wready  = wready_q  & ready_enable[1];
  assign s_axi_arready = arready_q & ready_enable[2];

  // ===========================================================================
  // Read channel
  // ===========================================================================

  assign read_open   = core_up & core_open & ~read_pending & ~s_axi_rvalid & ~arready_q;
  assign read_answer = read_pending & (read_request == read_seen);

  always_ff @(posedge s_axi_aclk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      arready_q <= 1'b0;
    end else begin
      arready_q <= read_open & arvalid_q;
    end
  end

  always_ff @(posedge s_axi_aclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_request <= 1'b0;
    end else if (arready_q) begin
      read_request <= ~read_request;
    end
  end

  always_ff @(posedge s_axi_aclk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      read_pending <= 1'b0;
    end else if (arready_q) begin
      read_pending <= 1'b1;
    end else if (read_answer) begin
      read_pending <= 1'b0;
    end
  end

  // read data and response
  always_ff @(posedge s_axi_aclk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= OKAY;
      s_axi_rdata  <= '0;
    end else if (read_answer) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp  <= (read_error || !core_up) ? SLVERR : OKAY;
      s_axi_rdata  <= read_data;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

endmodule
