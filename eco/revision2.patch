diff -ruN -x '*.pyc' -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-21 22:55:03.492369668 +0000
+++ b/model/gen_cases.py	2026-12-21 23:04:33.353814271 +0000
@@ -134,8 +134,9 @@
             new_tiles = block.done_tiles[tiles_seen:]
             exponent = any(block.tile_exponent_over(burst, tile) for burst, tile in new_tiles)
             framing = len(block.fault_samples) > faults_seen
-            rows.append([index, block.output_count(),
-                         (model.STATUS_FRAMING if framing else 0) | (model.STATUS_EXPONENT if exponent else 0),
+            flags = (model.STATUS_FRAMING if framing else 0) | (model.STATUS_EXPONENT if exponent else 0) | \
+                (model.STATUS_BUSY if block.busy() else 0)
+            rows.append([index, block.output_count(), flags,
                          block.released(), block.bursts_reg(), block.tiles_reg, 0, 0])
             faults_seen = len(block.fault_samples)
             tiles_seen = len(block.done_tiles)
diff -ruN -x '*.pyc' -x __pycache__ a/model/matadi_model.py b/model/matadi_model.py
--- a/model/matadi_model.py	2026-12-21 22:55:03.492458683 +0000
+++ b/model/matadi_model.py	2026-12-21 23:04:33.353342187 +0000
@@ -25,6 +25,7 @@
 STATUS_FRAMING  = 0x1
 STATUS_OVERFLOW = 0x2
 STATUS_EXPONENT = 0x4
+STATUS_BUSY     = 0x100
 QUEUE_DEPTH     = 4
 
 
@@ -403,6 +404,13 @@
     def bursts_reg(self):
         return self.markers % 256
 
+    def busy(self):
+        """STATUS.BUSY in the drained state. Every look of a complete tile
+        has left by then unless the tile's burst has no queue entry, and such
+        a tile waits in the engine or in the corner turn. A partly filled
+        tile does not count."""
+        return any(self.entry_of(burst) is None for burst, _ in self.done_tiles)
+
 
 # ------------------------------------------------------------------------------
 # Look signature
diff -ruN -x '*.pyc' -x __pycache__ a/rtl/corner_turn.sv b/rtl/corner_turn.sv
--- a/rtl/corner_turn.sv	2026-12-21 22:55:03.490852742 +0000
+++ b/rtl/corner_turn.sv	2026-12-21 22:55:05.940977800 +0000
@@ -29,6 +29,7 @@
   output logic [7:0]    tile_burst,
   output logic [7:0]    tile_index,
   output logic          tile_last,
+  output logic          tile_waiting,
   input  logic          tile_take,
   input  logic          tile_release,
 
@@ -249,6 +250,8 @@
   end
 
   assign tile_valid  = waiting[take_pointer];
+  // either buffer holds a complete tile that the engine has not taken
+  assign tile_waiting = |waiting;
   assign tile_buffer = take_pointer;
   assign tile_burst  = info_burst[take_pointer];
   assign tile_index  = info_index[take_pointer];
diff -ruN -x '*.pyc' -x __pycache__ a/rtl/look_buffer.sv b/rtl/look_buffer.sv
--- a/rtl/look_buffer.sv	2026-12-21 22:55:03.491000937 +0000
+++ b/rtl/look_buffer.sv	2026-12-21 22:55:05.941639345 +0000
@@ -28,6 +28,7 @@
   output logic [31:0]   out_tag,
   output logic          out_valid,
   input  logic          out_ready,
+  output logic          holding,
 
   // memory test
   input  logic          rst_core_n,
@@ -274,6 +275,10 @@
     end
   end
 
+  // either output macro holds a look whose last sample has not reached the
+  // output register
+  assign holding = |busy;
+
   // ===========================================================================
   // Output macros
   // ===========================================================================
diff -ruN -x '*.pyc' -x __pycache__ a/rtl/matadi.sv b/rtl/matadi.sv
--- a/rtl/matadi.sv	2026-12-21 22:55:03.491068274 +0000
+++ b/rtl/matadi.sv	2026-12-21 22:55:08.666796516 +0000
@@ -97,6 +97,9 @@
   logic        framing_fault;
   logic        exponent_fault;
   logic        busy;
+  logic        engine_busy;
+  logic        tile_waiting;
+  logic        look_holding;
 
   // queue
   logic        push;
@@ -361,6 +364,7 @@
     .tile_burst         (tile_burst),
     .tile_index         (tile_index),
     .tile_last          (tile_last),
+    .tile_waiting       (tile_waiting),
     .tile_take          (tile_take),
     .tile_release       (tile_release),
     .tile_rd_en         (tile_rd_en),
@@ -449,9 +453,17 @@
     .drain_rd_addr   (drain_rd_addr),
     .drain_rd_data   (drain_rd_data),
     .drain_done      (drain_done),
-    .busy            (busy)
+    .busy            (engine_busy)
   );
 
+  // STATUS.BUSY: the block holds work that BIST entry would destroy. The
+  // engine runs a tile, a complete tile waits in the corner turn, looks are
+  // finished in the banks and not yet drained, an output macro holds a look
+  // not yet sent, or the output register holds a sample. Each term is a
+  // register, and each hands over to the next at one edge, so that BUSY has
+  // no low edge between a tile's end and the last transfer of its looks.
+  assign busy = engine_busy | tile_waiting | looks_valid | look_holding | out_valid;
+
   // ===========================================================================
   // Engine banks
   // ===========================================================================
@@ -648,6 +660,7 @@
     .out_tag         (out_tag),
     .out_valid       (out_valid),
     .out_ready       (out_ready),
+    .holding         (look_holding),
     .rst_core_n      (rst_core_n),
     .bist_en         (bist_en),
     .bist_men        (out_bist_men),
diff -ruN -x '*.pyc' -x __pycache__ a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-21 22:55:03.491198858 +0000
+++ b/rtl/register_file.sv	2026-12-21 22:55:05.941889663 +0000
@@ -48,7 +48,7 @@
   localparam logic [5:0]  BURSTS = 6'h04;
   localparam logic [5:0]  ID     = 6'h05;
 
-  localparam logic [31:0] IDENTIFIER = 32'h4D53_4101;
+  localparam logic [31:0] IDENTIFIER = 32'h4D53_4102;
 
   logic        write_take;
   logic        read_take;
diff -ruN -x '*.pyc' -x __pycache__ a/tb/matadi_tb.sv b/tb/matadi_tb.sv
--- a/tb/matadi_tb.sv	2026-12-21 22:55:03.492060172 +0000
+++ b/tb/matadi_tb.sv	2026-12-21 23:13:19.085419844 +0000
@@ -15,6 +15,7 @@
   localparam int OUT_MAX     = 32768;
   localparam int RB_MAX      = 4096;
   localparam int BIN_SAMPLES = 256;
+  localparam int TILE_INPUTS = 2048;
   localparam int ERROR_LIMIT = 8;
 
   // mbist_done rises at the 5,130th edge from the first that sees mbist_en
@@ -36,6 +37,15 @@
   localparam int EXPONENT_LEAD = 264;
   localparam int RELEASE_LEAD  = 5;
 
+  // Edges of STATUS.BUSY's sources, with out_ready high. A tile is complete
+  // at the edge after the acceptance of its last sample. The last look pass
+  // of a range bin ends at edge E0, which sets looks_valid, and the output
+  // macro's busy flag rises at E0 + 1. looks_valid falls at E0 + 261, and the
+  // first sample reaches the output register at E0 + 265 and leaves at
+  // E0 + LOOK_LAG.
+  localparam int COMPLETE_LAG = 1;
+  localparam int LOOK_LAG     = 266;
+
   // A burst whose earlier burst had no tile releases that burst's entry at
   // the edge ENTRY_LOOK after the acceptance of its last sample, where it
   // first looks for an entry. The bench proves that edge with pushes on a
@@ -59,7 +69,7 @@
   localparam logic [7:0] REG_BURSTS = 8'h10;
   localparam logic [7:0] REG_ID     = 8'h14;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4D53_4101;
+  localparam logic [31:0] BLOCK_ID = 32'h4D53_4102;
   localparam logic [31:0] ENABLE   = 32'h1;
   localparam logic [31:0] STRESS   = 32'h2;
   localparam logic [31:0] OVERFLOW = 32'h2;
@@ -686,6 +696,119 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // STATUS.BUSY at its edges
+  // ---------------------------------------------------------------------------
+
+  // A STATUS read served at clk edge X returns BUSY as edge X - 1 left it.
+  // A read alone is served at a clk edge between two s_axi_aclk edges. A read
+  // taken together with a write to ID, which has no effect, is served at the
+  // edge after the write, on an s_axi_aclk edge.
+  task automatic aim_status(longint target, output logic [31:0] data);
+    logic [1:0] resp;
+    bit         lost;
+    if (target % 2 == 0) begin
+      aim_write_read(REG_ID, 32'h0, REG_STATUS, target - 1, resp, data);
+      if (resp !== OKAY) fail($sformatf("write to ID beside a STATUS read: response %b", resp));
+      return;
+    end
+    lock_read();
+    do @(posedge s_axi_aclk); while (cycle < target - 7);
+    if (cycle != target - 7) fail($sformatf("no read can be served at clk edge %0d", target));
+    read_address(REG_STATUS, lost);
+    read_response(data, resp, lost);
+    rd_lock = 1'b0;
+    if (read_edge + 1 != target)
+      fail($sformatf("STATUS read aimed at clk edge %0d served at %0d", target, read_edge + 1));
+    if (resp !== OKAY) fail($sformatf("STATUS read aimed at clk edge %0d: response %b", target, resp));
+  endtask
+
+  // The locks are taken only shortly before the edge, so that the pusher and
+  // the checkpoints can go on while the read waits.
+  task automatic busy_at(longint target, logic want, string place);
+    logic [31:0] status;
+    while (cycle + 100 < target) @(posedge clk);
+    race_busy = 1'b1;
+    aim_status(target, status);
+    race_busy = 1'b0;
+    $display("STATUS read served at clk edge %0d, %s: BUSY %b", target, place, status[8]);
+    if (status[8] !== want)
+      fail($sformatf("STATUS read served at clk edge %0d, %s: BUSY %b, expected %b",
+                     target, place, status[8], want));
+  endtask
+
+  // Input first (from 0) of the segment starts a tile that goes into the
+  // corner turn without a stall, with the engine idle and no look left. BUSY
+  // is read served at the edge C + offset, where the tile is complete at C.
+  task automatic tile_complete_busy(int first, int offset, logic want);
+    longint start;
+    longint last;
+    longint seen;
+    wait (in_idx >= first + 1);
+    start = accept_edge;
+    last  = start + TILE_INPUTS - 1;
+    fork
+      begin
+        wait (in_idx >= first + TILE_INPUTS);
+        seen = accept_edge;
+      end
+      busy_at(last + COMPLETE_LAG + offset, want,
+              $sformatf("tile complete at %0d, engine idle", last + COMPLETE_LAG));
+    join
+    if (seen != last)
+      fail($sformatf("last sample of the tile from input %0d taken at clk edge %0d, expected %0d", first, seen, last));
+  endtask
+
+  // Range bin 7 of the segment's last tile, with out_ready high: BUSY read
+  // served at E0 + 1, held by looks_valid alone, and served at
+  // E0 + LOOK_LAG - 2, held by the output macro's busy flag alone. E0 is
+  // expected from the first sample of range bin 6 and checked from that of
+  // range bin 7.
+  task automatic last_pass_busy(int tile);
+    longint previous;
+    longint pass_end;
+    longint first;
+    bin_start(8 * tile + 6, previous);
+    pass_end = previous + BIN_PERIOD - LOOK_LAG;
+    busy_at(pass_end + 1, 1'b1, $sformatf("last look pass ended at %0d, engine idle", pass_end));
+    busy_at(pass_end + LOOK_LAG - 2, 1'b1, "looks drained, none in the output register");
+    bin_start(8 * tile + 7, first);
+    if (first - LOOK_LAG != pass_end)
+      fail($sformatf("range bin %0d: last look pass expected to end at clk edge %0d, first sample at %0d",
+                     8 * tile + 7, pass_end, first));
+  endtask
+
+  // The last look of the segment is held on out_ready low once its first
+  // sample has left, so the engine is idle, and BUSY must read 1. out_ready
+  // is then raised so that the last transfer falls at edge T, with one
+  // sample per edge, and BUSY is read served at T + after.
+  task automatic hold_last_look(int cycles, int after, logic want);
+    longint      release_edge;
+    longint      last_edge;
+    logic [31:0] status;
+    logic [1:0]  resp;
+    wait_outputs(mon_count - BIN_SAMPLES + 1, cycle_limit);
+    out_ready_mode = READY_LOW;
+    repeat (cycles) @(posedge clk);
+    axi_read(REG_STATUS, status, resp);
+    if (resp !== OKAY || status[8] !== 1'b1)
+      fail($sformatf("STATUS %08h response %b with a look held on out_ready and the engine idle, expected BUSY 1",
+                     status, resp));
+    release_edge = cycle + 40;
+    last_edge    = release_edge + (mon_count - out_idx);
+    fork
+      busy_at(last_edge + after, want, $sformatf("last transfer at %0d", last_edge));
+      begin
+        do @(posedge clk); while (cycle < release_edge);
+        out_ready_mode = READY_FREE;
+      end
+    join
+    wait_outputs(mon_count, 1000);
+    if (out_time[mon_count - 1] != last_edge)
+      fail($sformatf("out_ready raised at clk edge %0d: last transfer at %0d, expected %0d",
+                     release_edge, out_time[mon_count - 1], last_edge));
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Input driver
   // ---------------------------------------------------------------------------
 
@@ -873,10 +996,33 @@
     run_segment(0);
   endtask
 
+  // BUSY at edges where one source holds it alone: a complete tile waiting,
+  // looks_valid and the output macro's busy flag. After a hold of the last
+  // look, BUSY must be clear at the edge after the last transfer.
+  task automatic test_smoke();
+    fork
+      run_segment(0);
+      begin
+        tile_complete_busy(0, 1, 1'b1);
+        last_pass_busy(0);
+        hold_last_look(300, 1, 1'b0);
+      end
+    join
+  endtask
+
+  // The edge at which the first tile is complete, where a partly filled tile
+  // does not hold BUSY, and the last transfer of the run after a hold, where
+  // the output register still does.
   task automatic test_workload();
     longint first;
     longint last;
-    run_segment(0);
+    fork
+      run_segment(0);
+      begin
+        tile_complete_busy(0, 0, 1'b0);
+        hold_last_look(600, 0, 1'b1);
+      end
+    join
     first = rb_count / 6;
     last  = rb_count - rb_count / 6 - 1;
     if (last <= first) fail("too few range bins for the cycles-per-bin figure");
@@ -1383,7 +1529,14 @@
     wait (seg_running);
     wait_abort_point(0);
     plain_core_reset(1);
-    run_segment(1);
+    fork
+      run_segment(1);
+      begin
+        // burst 1's tile, in the second buffer, after checkpoint 0
+        wait (seg_running);
+        tile_complete_busy(2048, 1, 1'b1);
+      end
+    join
     wait_outputs(mon_count, 60000);
     framing_clear_race();
   endtask
@@ -2024,7 +2177,7 @@
     check_reset_values();
 
     case (test_name)
-      "smoke":          test_plain();
+      "smoke":          test_smoke();
       "workload":       test_workload();
       "centroid_sweep": test_plain();
       "long_burst":     test_plain();
diff -ruN -x '*.pyc' -x __pycache__ a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py	2026-12-21 22:55:03.498088192 +0000
+++ b/tests/test_model.py	2026-12-21 23:09:41.342556431 +0000
@@ -336,6 +336,19 @@
         block.outputs()
 
 
+def test_busy_in_drained_state():
+    block = model.Matadi()
+    block.push(0x8000, 0x1234)
+    feed(block, tile(True)[:2047])
+    assert not block.busy()
+    feed(block, tile(True)[2047:])
+    assert not block.busy()
+    feed(block, tile(True))
+    assert block.busy()
+    block.push(0x0100, 0x0042)
+    assert not block.busy()
+
+
 # ------------------------------------------------------------------------------
 # Committed vectors
 # ------------------------------------------------------------------------------
