// =============================================================================
// sram_fault_models.sv : simulation models of the three single-port SRAM
// macros, with a memory fault that a run can plant on one instance
// =============================================================================
//
// Written from the macros' port lists and operation tables in the kit's
// datasheets: one-cycle read, write with a bit mask, write-through when the
// read and write enables are both set, and the test port selected by
// A_BIST_EN. A_DLY sets internal timings only and has no function here.
//
// With no fault plusarg the models behave as the kit's functional models. A
// fault is planted with a plusarg of the form
//
//   +macro_fault<N>=<instance>,sa,<word>,<bit>,<value>
//   +macro_fault<N>=<instance>,cfid,<aggressor word>,<aggressor bit>,<rise|fall>,<victim word>,<victim bit>,<value>
//
// N (1 to 4) is the BIST entry in which the fault acts: the fault is present
// only while A_BIST_EN is high, from the N-th clock edge at which the macro
// sees A_BIST_EN rise until it falls, so that one run can hold several fault
// scenarios in turn and the functional data never see a fault.
//
// sa    the cell <word>,<bit> is stuck at <value>: every read of the word
//       returns that value in that bit.
// cfid  idempotent coupling fault: a write that makes bit <aggressor bit> of
//       <aggressor word> rise or fall forces bit <victim bit> of <victim
//       word> to <value> at the same edge.
//
// <instance> selects one macro instance. It matches a macro whose
// hierarchical name holds the text followed by a '.', for example u_bank_s1
// for the macro of bank S1, in the RTL (dut.u_bank_s1.u_macro) and in the
// flattened netlists (an escaped \u_bank_s1.u_macro, with any prefix that
// flattening adds). Every instance that matches prints a line, and a fault
// that matches more than one instance, or names a word or bit that the macro
// does not have, raises an error.

`timescale 1ns/1ps

package sram_fault_pkg;
  int armed [1:4] = '{0, 0, 0, 0};
endpackage

module sram_fault_core #(
  parameter int ADDR_BITS = 6,
  parameter int DATA_BITS = 64
) (
  input  wire                 A_CLK,
  input  wire                 A_MEN,
  input  wire                 A_WEN,
  input  wire                 A_REN,
  input  wire [ADDR_BITS-1:0] A_ADDR,
  input  wire [DATA_BITS-1:0] A_DIN,
  input  wire [DATA_BITS-1:0] A_BM,
  output wire [DATA_BITS-1:0] A_DOUT,
  input  wire                 A_BIST_CLK,
  input  wire                 A_BIST_EN,
  input  wire                 A_BIST_MEN,
  input  wire                 A_BIST_WEN,
  input  wire                 A_BIST_REN,
  input  wire [ADDR_BITS-1:0] A_BIST_ADDR,
  input  wire [DATA_BITS-1:0] A_BIST_DIN,
  input  wire [DATA_BITS-1:0] A_BIST_BM
);

  localparam int WORDS = 1 << ADDR_BITS;

  // ---------------------------------------------------------------------------
  // Array and port selection
  // ---------------------------------------------------------------------------

  reg [DATA_BITS-1:0] memory [0:WORDS-1];
  reg [DATA_BITS-1:0] read_word;

  // the test port is used while A_BIST_EN is 1; any other value selects the
  // functional port, as in the kit's models
  wire                 test_port = (A_BIST_EN == 1'b1);
  wire                 port_clk  = test_port ? A_BIST_CLK  : A_CLK;
  wire                 port_men  = test_port ? A_BIST_MEN  : A_MEN;
  wire                 port_wen  = test_port ? A_BIST_WEN  : A_WEN;
  wire                 port_ren  = test_port ? A_BIST_REN  : A_REN;
  wire [ADDR_BITS-1:0] port_addr = test_port ? A_BIST_ADDR : A_ADDR;
  wire [DATA_BITS-1:0] port_din  = test_port ? A_BIST_DIN  : A_DIN;
  wire [DATA_BITS-1:0] port_bm   = test_port ? A_BIST_BM   : A_BM;

  assign A_DOUT = read_word;

  // ---------------------------------------------------------------------------
  // Fault selection
  // ---------------------------------------------------------------------------

  localparam int KIND_NONE = 0;
  localparam int KIND_SA   = 1;
  localparam int KIND_CFID = 2;

  int  fault_kind [1:4] = '{KIND_NONE, KIND_NONE, KIND_NONE, KIND_NONE};
  int  fault_word [1:4];
  int  fault_bit  [1:4];
  int  fault_aggr_word [1:4];
  int  fault_aggr_bit  [1:4];
  bit  fault_aggr_rise [1:4];
  bit  fault_value     [1:4];

  int  entry     = 0;
  bit  bist_seen = 1'b1;

  function automatic int field_count(string text);
    int count = 1;
    for (int i = 0; i < text.len(); i++) if (text.getc(i) == ",") count++;
    return count;
  endfunction

  // Field n (from 0) of a comma-separated text.
  function automatic string field(string text, int n);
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

  // The instance text followed by a '.' somewhere in this model's path.
  function automatic bit names_me(string path, string name);
    string wanted = {name, "."};
    if (name.len() == 0) return 1'b0;
    for (int i = 0; i + wanted.len() <= path.len(); i++)
      if (path.substr(i, i + wanted.len() - 1) == wanted) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit is_number(string text);
    if (text.len() == 0) return 1'b0;
    for (int i = 0; i < text.len(); i++)
      if (text.getc(i) < "0" || text.getc(i) > "9") return 1'b0;
    return 1'b1;
  endfunction

  string path;
  string spec;

  task automatic arm(int n, string spec);
    string kind;
    bit    good;
    if (!names_me(path, field(spec, 0))) return;
    kind = field(spec, 1);
    good = 1'b0;
    if (kind == "sa" && field_count(spec) == 5 && is_number(field(spec, 2)) &&
        is_number(field(spec, 3)) && is_number(field(spec, 4))) begin
      fault_kind[n]  = KIND_SA;
      fault_word[n]  = field(spec, 2).atoi();
      fault_bit[n]   = field(spec, 3).atoi();
      fault_value[n] = (field(spec, 4).atoi() != 0);
      good = fault_word[n] < WORDS && fault_bit[n] < DATA_BITS && field(spec, 4).atoi() <= 1;
    end else if (kind == "cfid" && field_count(spec) == 8 && is_number(field(spec, 2)) &&
                 is_number(field(spec, 3)) && (field(spec, 4) == "rise" || field(spec, 4) == "fall") &&
                 is_number(field(spec, 5)) && is_number(field(spec, 6)) && is_number(field(spec, 7))) begin
      fault_kind[n]      = KIND_CFID;
      fault_aggr_word[n] = field(spec, 2).atoi();
      fault_aggr_bit[n]  = field(spec, 3).atoi();
      fault_aggr_rise[n] = (field(spec, 4) == "rise");
      fault_word[n]      = field(spec, 5).atoi();
      fault_bit[n]       = field(spec, 6).atoi();
      fault_value[n]     = (field(spec, 7).atoi() != 0);
      good = fault_aggr_word[n] < WORDS && fault_word[n] < WORDS && fault_aggr_word[n] != fault_word[n] &&
             fault_aggr_bit[n] < DATA_BITS && fault_bit[n] < DATA_BITS && field(spec, 7).atoi() <= 1;
    end
    if (!good) begin
      fault_kind[n] = KIND_NONE;
      $error("macro fault %0d '%s' does not fit %s (%0d words of %0d bits)", n, spec, path, WORDS, DATA_BITS);
      return;
    end
    sram_fault_pkg::armed[n]++;
    $display("macro fault %0d planted in %s for BIST entry %0d: %s", n, path, n, spec);
  endtask

  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("macro_fault1=%s", spec)) arm(1, spec);
    if ($value$plusargs("macro_fault2=%s", spec)) arm(2, spec);
    if ($value$plusargs("macro_fault3=%s", spec)) arm(3, spec);
    if ($value$plusargs("macro_fault4=%s", spec)) arm(4, spec);
  end

  // BIST entries are counted at the clock edges at which A_BIST_EN is seen
  // rising. The fault of entry N acts while A_BIST_EN stays high.
  wire entering = (A_BIST_EN === 1'b1) && !bist_seen;
  int  active;

  always @* begin
    active = entry + int'(entering);
    if (A_BIST_EN !== 1'b1 || active < 1 || active > 4) active = 0;
    else if (fault_kind[active] == KIND_NONE) active = 0;
  end

  always @(posedge port_clk) begin
    if (entering) begin
      entry <= entry + 1;
      if (entry + 1 <= 4 && fault_kind[entry + 1] != KIND_NONE && sram_fault_pkg::armed[entry + 1] != 1)
        $error("macro fault %0d is planted in %0d instances", entry + 1, sram_fault_pkg::armed[entry + 1]);
    end
    bist_seen <= (A_BIST_EN === 1'b1);
  end

  // ---------------------------------------------------------------------------
  // Access
  // ---------------------------------------------------------------------------

  function automatic logic [DATA_BITS-1:0] as_read(logic [ADDR_BITS-1:0] address, logic [DATA_BITS-1:0] word);
    if (active != 0 && fault_kind[active] == KIND_SA && address == fault_word[active])
      word[fault_bit[active]] = fault_value[active];
    return word;
  endfunction

  always @(posedge port_clk) begin
    logic [DATA_BITS-1:0] written;
    if (port_men == 1'b1 && port_wen == 1'b1) begin
      written = (memory[port_addr] & ~port_bm) | (port_din & port_bm);
      memory[port_addr] <= written;
      if (port_ren == 1'b1) read_word <= as_read(port_addr, written);
      if (active != 0 && fault_kind[active] == KIND_CFID && port_addr == fault_aggr_word[active] &&
          memory[port_addr][fault_aggr_bit[active]] == !fault_aggr_rise[active] &&
          written[fault_aggr_bit[active]] == fault_aggr_rise[active])
        memory[fault_word[active]][fault_bit[active]] <= fault_value[active];
    end else if (port_men == 1'b1 && port_ren == 1'b1) begin
      read_word <= as_read(port_addr, memory[port_addr]);
    end
  end

endmodule

// -----------------------------------------------------------------------------
// The three macros of the block
// -----------------------------------------------------------------------------

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);
  sram_fault_core #(.ADDR_BITS(9), .DATA_BITS(64)) u_core (.*);
endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [5:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [5:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);
  sram_fault_core #(.ADDR_BITS(6), .DATA_BITS(64)) u_core (.*);
endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);
  sram_fault_core #(.ADDR_BITS(8), .DATA_BITS(32)) u_core (.*);
endmodule
