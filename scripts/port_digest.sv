// =============================================================================
// port_digest.sv : digest of the block's output ports, for survivor traces
// =============================================================================
//
// Bound into the block by scripts/mutant_ports.sh, in its own build of the
// sign-off's mutant bench, never in a sign-off run. At every falling edge of
// each clock it folds all output ports into a 64-bit FNV-1a style digest, and
// prints both digests and the edge counts when the run ends. Two runs of
// one test with equal digests gave the same ports at every sampled edge,
// up to a digest collision.

module port_digest (
  input logic         clk,
  input logic         s_axi_aclk,
  input logic [132:0] ports
);

  localparam longint unsigned OFFSET = 64'hcbf29ce484222325;
  localparam longint unsigned PRIME  = 64'h00000100000001b3;

  longint unsigned digest_core = OFFSET;
  longint unsigned digest_axi  = OFFSET;
  longint unsigned edges_core  = 0;
  longint unsigned edges_axi   = 0;

  function automatic longint unsigned fold(longint unsigned digest, logic [132:0] value);
    digest = (digest ^ value[63:0])          * PRIME;
    digest = (digest ^ value[127:64])        * PRIME;
    digest = (digest ^ 64'(value[132:128]))  * PRIME;
    return digest;
  endfunction

  always @(negedge clk) begin
    digest_core = fold(digest_core, ports);
    edges_core++;
  end

  always @(negedge s_axi_aclk) begin
    digest_axi = fold(digest_axi, ports);
    edges_axi++;
  end

  final $display("PORT_DIGEST core %016x %0d axi %016x %0d", digest_core, edges_core, digest_axi, edges_axi);

endmodule

bind matadi port_digest u_port_digest (
  .clk        (clk),
  .s_axi_aclk (s_axi_aclk),
  .ports      ({in_ready, out_data, out_tag, out_valid, s_axi_awready, s_axi_wready,
                s_axi_bresp, s_axi_bvalid, s_axi_arready, s_axi_rdata, s_axi_rresp,
                s_axi_rvalid, scan_out, mbist_done, mbist_fail})
);
