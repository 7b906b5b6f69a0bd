--- a/rtl/csd_ldpc_arbiter.sv
+++ b/rtl/csd_ldpc_arbiter.sv
@@ -102,21 +102,25 @@
   // ===========================================================================
 
   // A window access waits while its word has a write-back pending, because
-  // the macro leaves a collision undefined. The registered check can miss a
-  // flag set in the last cycle, which is safe since that write-back is at
-  // least 15 cycles away.
+  // the macro leaves a collision undefined. A decoder read sets its word's
+  // flag only at the next edge, so a window access to the word that the
+  // decoder reads in this cycle is checked again in the next one.
   logic win_checked;
   logic win_blocked;
+  logic win_half;
+  logic decoder_hit;
 
   assign window_word = win_held_addr[8:2];
+  assign win_half    = win_held_addr[9] == decode_half;
+  assign decoder_hit = decoder_grant && decoder_word == window_word && win_half;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       win_checked <= 1'b0;
       win_blocked <= 1'b0;
     end else begin
-      win_checked <= win_held && !win_grant;
-      win_blocked <= window_pending && win_held_addr[9] == decode_half;
+      win_checked <= win_held && !win_grant && !decoder_hit;
+      win_blocked <= window_pending && win_half;
     end
   end
 
--- a/tb/csd_decoder_tb.sv
+++ b/tb/csd_decoder_tb.sv
@@ -61,6 +61,29 @@
     cycle <= cycle + 1;
   end
 
+  // Both clocks keep their periods, so every later edge time follows from
+  // the first two rising edges of each.
+  realtime clk_first_ns  = 0.0;
+  realtime clk_step_ns   = 0.0;
+  realtime ring_first_ns = 0.0;
+  realtime ring_step_ns  = 0.0;
+
+  always @(posedge clk) begin
+    if (cycle == 0) begin
+      clk_first_ns = $realtime;
+    end else if (cycle == 1) begin
+      clk_step_ns = $realtime - clk_first_ns;
+    end
+  end
+
+  always @(posedge ring_clk) begin
+    if (u_ring.edges == 0) begin
+      ring_first_ns = $realtime;
+    end else if (u_ring.edges == 1) begin
+      ring_step_ns = $realtime - ring_first_ns;
+    end
+  end
+
   // ===========================================================================
   // Design and bus models
   // ===========================================================================
@@ -1120,6 +1143,172 @@
     check_owners(2'b00, 2'b00);
   endtask
 
+  // ===========================================================================
+  // Window probes by offset
+  // ===========================================================================
+
+  // A probe's slot is placed a set number of cycles after the decoder's read
+  // of the probed word. An access whose last byte the node samples at ring
+  // edge e raises its request at edge e + 2, and the main side first sees it
+  // in the cycle c that begins at the third clk edge after that. The decoder
+  // grants read n in cycle c + 5 + n of its start command, later by one for
+  // each earlier probe's slot, and a window read gets its slot in cycle
+  // c + 33 of its own access (specification, "Register Access Timing").
+  // Request edges are kept EDGE_MARGIN_NS clear of clk edges, so that no
+  // synchronizer resolves late.
+  //
+  // At offset 0 the probe takes the slot of the read itself, which follows
+  // one cycle later, so the probe returns the word before that read's
+  // update. From offset 1 on the word has a write-back pending, and the
+  // probe must wait for it and return the updated word (interface
+  // specification, section 8).
+  localparam int  OFFSETS            = 4;
+  localparam int  OFFSETS_PER_DECODE = 2;
+  localparam int  FIRST_READS        = 512;
+  localparam int  SEND_EDGES         = 7;
+  localparam int  PLAN_EDGES         = 32;
+  localparam int  FIRST_PROBE_EDGES  = 24;
+  localparam real EDGE_MARGIN_NS     = 1.0;
+
+  function automatic real ring_edge_ns(input longint number);
+    return ring_first_ns + real'(number - 1) * ring_step_ns;
+  endfunction
+
+  // Cycle in which the main side first sees an access whose last byte is
+  // sampled at ring edge last_edge, and the distance of its request edge
+  // from the nearest clk edge
+  function automatic longint arrival_cycle(input longint last_edge, output real margin);
+    real    rise;
+    real    after_edge;
+    longint edges_before;
+    rise         = ring_edge_ns(last_edge + 2);
+    edges_before = longint'($floor((rise - clk_first_ns) / clk_step_ns)) + 1;
+    after_edge   = rise - (clk_first_ns + real'(edges_before - 1) * clk_step_ns);
+    margin       = (after_edge < clk_step_ns - after_edge) ? after_edge : clk_step_ns - after_edge;
+    return edges_before + 3;
+  endfunction
+
+  // First ring edge from earliest whose request edge is clear of clk
+  function automatic longint clear_edge(input longint earliest);
+    longint number;
+    real    margin;
+    number = earliest;
+    void'(arrival_cycle(number, margin));
+    while (margin < EDGE_MARGIN_NS) begin
+      number++;
+      void'(arrival_cycle(number, margin));
+    end
+    return number;
+  endfunction
+
+  // A request queued between ring edges e and e + 1 has its header sampled
+  // at e + 2 and its last byte at e + SEND_EDGES.
+  task automatic request_at(input longint last_edge, input logic write, input logic [7:0] address,
+                            input logic [31:0] data);
+    @(negedge ring_clk);
+    if (u_ring.edges > last_edge - SEND_EDGES) begin
+      fail($sformatf("request for ring edge %0d queued after edge %0d", last_edge,
+                     u_ring.edges));
+    end
+    while (u_ring.edges < last_edge - SEND_EDGES) begin
+      @(negedge ring_clk);
+    end
+    u_ring.request(write, address, data);
+    u_ring.wait_sent();
+    if (u_ring.tx_edge[5] != last_edge) begin
+      fail($sformatf("request aimed at ring edge %0d ended at edge %0d", last_edge,
+                     u_ring.tx_edge[5]));
+    end
+  endtask
+
+  task automatic test_window_offsets();
+    logic [31:0] response;
+    logic        error;
+    logic [31:0] expected;
+    longint      start_edge;
+    longint      start_cycle;
+    longint      probe_edge;
+    longint      slot;
+    real         margin;
+    int          offset;
+    int          taken;
+    int          read;
+    int          word;
+    int          address;
+    int          updates;
+    int          gaps;
+
+    read_frame("clean");
+    $readmemh("tests/cases/ldpc_read_order.hex", read_order);
+    gaps = u_ring.gap_max;
+    u_ring.gap_max = 0;
+
+    for (int decode = 0; decode < OFFSETS / OFFSETS_PER_DECODE; decode++) begin
+      load_frame(0);
+      u_sink.expect_frame(frame_name, frame_out, frame_meta[1][0]);
+      start_edge  = clear_edge(u_ring.edges + PLAN_EDGES);
+      start_cycle = arrival_cycle(start_edge, margin);
+      probe_edge  = start_edge + FIRST_PROBE_EDGES;
+      taken       = 0;
+
+      for (int k = 0; k < OFFSETS_PER_DECODE; k++) begin
+        offset = decode * OFFSETS_PER_DECODE + k;
+        if (k > 0) begin
+          probe_edge = u_ring.edges + PLAN_EDGES;
+        end
+
+        // Aim at the first read whose update changes a quarter of its word.
+        address = -1;
+        while (address < 0) begin
+          probe_edge = clear_edge(probe_edge);
+          slot       = arrival_cycle(probe_edge, margin) + WINDOW_SLOT;
+          read       = int'(slot - offset - start_cycle - FIRST_READ) - taken;
+          if (read >= FIRST_READS) begin
+            fail($sformatf("probe at offset %0d aimed past the first iteration", offset));
+            return;
+          end
+          word    = read_order[read];
+          updates = updates_through(word, read);
+          for (int q = 3; q >= 0; q--) begin
+            if (clean_quarter(4 * word + q, updates)
+                != clean_quarter(4 * word + q, updates - 1)) begin
+              address = 4 * word + q;
+            end
+          end
+          if (address < 0) begin
+            probe_edge++;
+          end
+        end
+        expected = clean_quarter(address, (offset == 0) ? updates - 1 : updates);
+        reg_write(REG_WIN_ADDR, address);
+
+        if (k == 0) begin
+          request_at(start_edge, 1'b1, REG_HALF_CMD, CMD_START | 0);
+          u_ring.response(response, error);
+          if (error) begin
+            fail("decode start of half 0 refused");
+          end
+        end
+
+        request_at(probe_edge, 1'b0, REG_WIN_DATA, '0);
+        u_ring.response(response, error);
+        $display("window probe: offset %0d, read %0d of word 0x%02h due in cycle %0d, slot %0d",
+                 offset, read, word, slot - offset, slot);
+        $display("window probe: offset %0d, quarter 0x%03h reads 0x%08h, expected 0x%08h (%0s)",
+                 offset, address, response, expected, (offset == 0) ? "old" : "updated");
+        check_equal($sformatf("window probe at offset %0d, quarter 0x%03h", offset, address),
+                    {error, response}, {1'b0, expected});
+        taken++;
+      end
+
+      u_sink.wait_delivered(u_sink.frames_due, 20000);
+      check_result(0, u_sink.last_word_cycle - start_cycle,
+                   u_sink.last_word_cycle - start_cycle - DECODE_START_SLACK);
+      check_owners(2'b00, 2'b00);
+    end
+    u_ring.gap_max = gaps;
+  endtask
+
   // The first metric of a symbol is queued 5 cycles after spectrum_done.
   localparam int METRIC_CYCLES = SPECTRUM_CYCLES + 5;
 
@@ -1396,6 +1585,7 @@
       "fe_neg49_step": test_front_end("fe_neg49_step", 1'b0, 1'b1);
       "dec_clean": begin
         test_pending_window();
+        test_window_offsets();
         test_decode("maxzero", 1);
         test_metric_slots();
       end
