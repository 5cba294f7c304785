// =============================================================================
// burst_queue.sv : four-entry centroid and azimuth queue per burst
// =============================================================================

module burst_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // push from the registers
  input  logic        push,
  input  logic [31:0] push_entry,
  output logic        full,
  output logic [2:0]  count,
  output logic [31:0] last_entry,

  // take by the engine
  input  logic        queue_take,
  input  logic [7:0]  queue_burst,
  output logic        queue_granted,
  output logic [15:0] queue_centroid,
  output logic [15:0] queue_azimuth,

  // release after the last range bin left set L
  input  logic        release_valid,
  input  logic [7:0]  release_burst
);

  logic [31:0] entry [4];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [7:0]  head_burst;
  logic        filled;
  logic        skip;
  logic        drained;
  logic        free;
  logic        grant;

  // ===========================================================================
  // Decisions
  // ===========================================================================

  // Full is judged after the release of the same edge, so a push and a
  // release at one edge both take effect on a full queue, and the push
  // writes the slot that the release frees.
  assign full   = count[2] & ~free;
  assign filled = (count != 3'd0);

  // entries of earlier bursts go when a later burst takes its own
  assign skip    = queue_take & filled & (head_burst != queue_burst);
  assign drained = release_valid & filled & (head_burst == release_burst);
  assign free    = skip | drained;

  // the engine drops its take one cycle after the grant
  assign grant = queue_take & filled & (head_burst == queue_burst) & ~queue_granted;

  // ===========================================================================
  // Pointers and count
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head       <= 2'd0;
      tail       <= 2'd0;
      head_burst <= 8'd0;
      count      <= 3'd0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (free) begin
        head       <= head + 2'd1;
        head_burst <= head_burst + 8'd1;
      end
      count <= count + {2'b00, push} - {2'b00, free};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_granted <= 1'b0;
    end else begin
      queue_granted <= grant;
    end
  end

  // ===========================================================================
  // Entries
  // ===========================================================================

  // The gates of registers with a reset also open while it is asserted, so
  // that a simulation that starts with the reset low sets those registers.
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clock;
    logic [31:0] held;

    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      ((push & (tail == 2'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= push_entry;
      end
    end

    assign entry[i] = held;
  end

  assign queue_centroid = entry[head][31:16];
  assign queue_azimuth  = entry[head][15:0];
  assign last_entry     = entry[tail - 2'd1];

endmodule
