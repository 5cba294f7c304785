// =============================================================================
// macro_fault.sv : memory faults planted in the kit's SRAM model
// =============================================================================

`timescale 1ns/1ps

package macro_fault_pkg;
  int planted [1:4] = '{0, 0, 0, 0};
endpackage

module macro_fault #(
  parameter int ADDR_BITS = 6,
  parameter int DATA_BITS = 64
) (
  input wire                 clock,
  input wire                 bist_en,
  input wire                 men,
  input wire                 wen,
  input wire                 ren,
  input wire [ADDR_BITS-1:0] address,
  input wire [DATA_BITS-1:0] data_in,
  input wire [DATA_BITS-1:0] mask
);

  localparam int WORDS = 1 << ADDR_BITS;

  localparam int KIND_NONE = 0;
  localparam int KIND_SA   = 1;
  localparam int KIND_CFID = 2;

  // ---------------------------------------------------------------------------
  // Fault selection
  // ---------------------------------------------------------------------------

  int  fault_kind [1:4] = '{KIND_NONE, KIND_NONE, KIND_NONE, KIND_NONE};
  int  fault_word [1:4];
  int  fault_bit  [1:4];
  int  fault_aggr_word [1:4];
  int  fault_aggr_bit  [1:4];
  bit  fault_aggr_rise [1:4];
  bit  fault_value     [1:4];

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

  // The instance text followed by a '.' somewhere in the path.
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

  // +macro_fault<n>=<instance>,sa,<word>,<bit>,<value> or
  // +macro_fault<n>=<instance>,cfid,<aggressor word>,<aggressor bit>,<rise|fall>,<victim word>,<victim bit>,<value>
  task automatic plant(int n, string spec);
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
    macro_fault_pkg::planted[n]++;
    $display("macro fault %0d planted in %s for BIST entry %0d: %s", n, path, n, spec);
  endtask

  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("macro_fault1=%s", spec)) plant(1, spec);
    if ($value$plusargs("macro_fault2=%s", spec)) plant(2, spec);
    if ($value$plusargs("macro_fault3=%s", spec)) plant(3, spec);
    if ($value$plusargs("macro_fault4=%s", spec)) plant(4, spec);
  end

  // ---------------------------------------------------------------------------
  // BIST entries
  // ---------------------------------------------------------------------------

  // The fault of entry n acts from the n-th clock edge at which the macro
  // sees A_BIST_EN high after a low, until A_BIST_EN falls.
  int  entry     = 0;
  bit  bist_seen = 1'b1;
  wire entering  = (bist_en === 1'b1) && !bist_seen;
  int  active;

  always @* begin
    active = entry + int'(entering);
    if (bist_en !== 1'b1 || active < 1 || active > 4) active = 0;
    else if (fault_kind[active] == KIND_NONE) active = 0;
  end

  always @(posedge clock) begin
    if (entering) begin
      entry <= entry + 1;
      if (entry + 1 <= 4 && fault_kind[entry + 1] != KIND_NONE && macro_fault_pkg::planted[entry + 1] != 1)
        $error("macro fault %0d is planted in %0d instances", entry + 1, macro_fault_pkg::planted[entry + 1]);
    end
    bist_seen <= (bist_en === 1'b1);
  end

  // ---------------------------------------------------------------------------
  // Stuck cell on the read register
  // ---------------------------------------------------------------------------

  // The stuck value is written into the model's read register 1 ps after the
  // edge, so that it lands after the model's own update at that edge. Every
  // read of the word, write-through included, returns it.
  int stuck;

  always @(posedge clock) begin
    stuck = (active != 0 && fault_kind[active] == KIND_SA && men == 1'b1 && ren == 1'b1 &&
             address == fault_word[active]) ? active : 0;
    if (stuck != 0) begin
      #1ps;
      SRAM_1P_behavioral_bm_bist.dr_r[fault_bit[stuck]] = fault_value[stuck];
    end
  end

  // ---------------------------------------------------------------------------
  // Coupling fault on the array
  // ---------------------------------------------------------------------------

  // A write that moves the aggressor bit the stated way sets the victim bit at
  // the same edge. The victim lies in another word, so the model's own write
  // never meets it.
  always @(posedge clock) begin
    logic [DATA_BITS-1:0] stored;
    logic [DATA_BITS-1:0] written;
    if (active != 0 && fault_kind[active] == KIND_CFID && men == 1'b1 && wen == 1'b1 &&
        address == fault_aggr_word[active]) begin
      stored  = SRAM_1P_behavioral_bm_bist.memory[address];
      written = (stored & ~mask) | (data_in & mask);
      if (stored[fault_aggr_bit[active]] == !fault_aggr_rise[active] &&
          written[fault_aggr_bit[active]] == fault_aggr_rise[active])
        SRAM_1P_behavioral_bm_bist.memory[fault_word[active]][fault_bit[active]] <= fault_value[active];
    end
  end

endmodule

// -----------------------------------------------------------------------------
// Every instance of the kit's single-port core
// -----------------------------------------------------------------------------

bind SRAM_1P_behavioral_bm_bist macro_fault #(
  .ADDR_BITS (P_ADDR_WIDTH),
  .DATA_BITS (P_DATA_WIDTH)
) u_fault (
  .clock   (CLK_MUX),
  .bist_en (A_BIST_EN),
  .men     (MEN_MUX),
  .wen     (WEN_MUX),
  .ren     (REN_MUX),
  .address (ADDR_MUX),
  .data_in (DIN_MUX),
  .mask    (BM_MUX)
);
