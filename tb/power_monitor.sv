// =============================================================================
// power_monitor.sv : macro clock states and stream counts for power
// =============================================================================

`timescale 1ns/1ps

// The Liberty of the kit's SRAMs gives the energy of each clock edge by the
// joint state of the enable pins at that edge. The activity file holds each
// pin's own duty only, so the edges are counted here by state. Counting starts
// at +power_from_ps, the start of the activity window, and ends with the run.
module power_macro_clock (
  input wire clock,
  input wire men,
  input wire wen,
  input wire ren,
  input wire bist_clock,
  input wire bist_men,
  input wire bist_wen,
  input wire bist_ren
);

  // Index: {men, wen, ren}, and 8 for a state with an unknown pin
  longint clock_rise [9];
  longint clock_fall [9];
  longint bist_rise  [9];
  longint bist_fall  [9];
  real    from_ps = 0.0;

  initial begin
    if (!$value$plusargs("power_from_ps=%f", from_ps)) from_ps = 0.0;
    foreach (clock_rise[state]) begin
      clock_rise[state] = 0;
      clock_fall[state] = 0;
      bist_rise[state]  = 0;
      bist_fall[state]  = 0;
    end
  end

  function automatic int state_of(logic enable, logic write, logic read);
    if ($isunknown({enable, write, read})) return 8;
    return int'({enable, write, read});
  endfunction

  function automatic bit counting();
    return $realtime * 1000.0 >= from_ps;
  endfunction

  always @(posedge clock) if (counting()) clock_rise[state_of(men, wen, ren)]++;
  always @(negedge clock) if (counting()) clock_fall[state_of(men, wen, ren)]++;
  always @(posedge bist_clock) if (counting()) bist_rise[state_of(bist_men, bist_wen, bist_ren)]++;
  always @(negedge bist_clock) if (counting()) bist_fall[state_of(bist_men, bist_wen, bist_ren)]++;

  function automatic string counts(longint values [9]);
    string text = "";
    foreach (values[state]) text = {text, $sformatf(" %0d", values[state])};
    return text;
  endfunction

  final begin
    $display("power_clock %m A_CLK rise%s", counts(clock_rise));
    $display("power_clock %m A_CLK fall%s", counts(clock_fall));
    $display("power_clock %m A_BIST_CLK rise%s", counts(bist_rise));
    $display("power_clock %m A_BIST_CLK fall%s", counts(bist_fall));
  end

endmodule

// Core clock edges in the window with a sample accepted on the input stream,
// with out_valid high, and with a look sample taken on the output stream.
module power_stream (
  input wire clk,
  input wire in_valid,
  input wire in_ready,
  input wire out_valid,
  input wire out_ready
);

  longint edges     = 0;
  longint accepted  = 0;
  longint offered   = 0;
  longint taken     = 0;
  real    from_ps   = 0.0;

  initial if (!$value$plusargs("power_from_ps=%f", from_ps)) from_ps = 0.0;

  always @(posedge clk) if ($realtime * 1000.0 >= from_ps) begin
    edges++;
    if (in_valid === 1'b1 && in_ready === 1'b1) accepted++;
    if (out_valid === 1'b1) offered++;
    if (out_valid === 1'b1 && out_ready === 1'b1) taken++;
  end

  final $display("power_stream edges %0d accepted %0d out_valid %0d out_taken %0d from_ps %0.0f end_ps %0.0f",
                 edges, accepted, offered, taken, from_ps, $realtime * 1000.0);

endmodule

// -----------------------------------------------------------------------------
// Every macro of the kit that the design uses, and the block's streams
// -----------------------------------------------------------------------------

bind RM_IHPSG13_1P_512x64_c2_bm_bist power_macro_clock u_power (
  .clock      (A_CLK),
  .men        (A_MEN),
  .wen        (A_WEN),
  .ren        (A_REN),
  .bist_clock (A_BIST_CLK),
  .bist_men   (A_BIST_MEN),
  .bist_wen   (A_BIST_WEN),
  .bist_ren   (A_BIST_REN)
);

bind RM_IHPSG13_1P_64x64_c2_bm_bist power_macro_clock u_power (
  .clock      (A_CLK),
  .men        (A_MEN),
  .wen        (A_WEN),
  .ren        (A_REN),
  .bist_clock (A_BIST_CLK),
  .bist_men   (A_BIST_MEN),
  .bist_wen   (A_BIST_WEN),
  .bist_ren   (A_BIST_REN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist power_macro_clock u_power (
  .clock      (A_CLK),
  .men        (A_MEN),
  .wen        (A_WEN),
  .ren        (A_REN),
  .bist_clock (A_BIST_CLK),
  .bist_men   (A_BIST_MEN),
  .bist_wen   (A_BIST_WEN),
  .bist_ren   (A_BIST_REN)
);

bind matadi power_stream u_power_stream (
  .clk       (clk),
  .in_valid  (in_valid),
  .in_ready  (in_ready),
  .out_valid (out_valid),
  .out_ready (out_ready)
);
