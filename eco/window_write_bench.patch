--- a/tb/csd_decoder_tb.sv
+++ b/tb/csd_decoder_tb.sv
@@ -275,11 +275,13 @@
   // ===========================================================================
 
   longint reset_fall_edge;
+  longint reset_fall_cycle;
 
   task automatic main_reset_pulse(input int cycles);
     #(period_ns * 0.37);
     rst_n = 1'b0;
-    reset_fall_edge = u_ring.edges;
+    reset_fall_edge  = u_ring.edges;
+    reset_fall_cycle = cycle;
     u_sink.abandon();
     repeat (cycles) @(posedge clk);
     #(period_ns * 0.61);
@@ -1401,6 +1403,242 @@
   endtask
 
   // ===========================================================================
+  // Window writes across a main reset
+  // ===========================================================================
+
+  // Port A takes a WIN_DATA write in cycle c + 1 and grants it in
+  // c + WINDOW_IDLE_SLOT with the decoder idle, or in c + WINDOW_SLOT while
+  // the decoder reads every cycle. The macro writes the word at the edge that
+  // ends the cycle after the grant, so the word must be in the memory exactly
+  // when rst_n falls in cycle c + slot + 2 or later. A write answered without
+  // the error flag must be in the memory whatever the reset did.
+  //
+  // The write's request edge is placed just before a clk edge, halfway
+  // between two, or just after one. In the first and last phase a real
+  // synchronizer may see the request one cycle off, so there the word may
+  // also be written from a fall in c + slot + 1 or c + slot + 3 on.
+  localparam int  WINDOW_IDLE_SLOT = 3;
+  localparam int  ITERATION_CLAMP  = 43;
+  localparam int  PHASES           = 3;
+  localparam real PHASE_WINDOW_NS  = 0.4;
+  localparam int  IDLE_FALLS       = 16;
+  localparam int  IDLE_LOW_FIRST   = 6;
+  localparam int  IDLE_LOW_LAST    = 8;
+  localparam int  BUSY_TRIALS      = 64;
+  localparam int  BUSY_FALLS       = 44;
+  localparam int  BUSY_LOWS        = 12;
+
+  // Time from the request edge of an access whose last byte is sampled at
+  // ring edge last_edge to the next clk edge
+  function automatic real request_lead(input longint last_edge);
+    real    rise;
+    longint edges_before;
+    rise         = ring_edge_ns(last_edge + 2);
+    edges_before = longint'($floor((rise - clk_first_ns) / clk_step_ns)) + 1;
+    return clk_first_ns + real'(edges_before) * clk_step_ns - rise;
+  endfunction
+
+  // First ring edge from earliest whose request edge lies in the window of
+  // the phase: 0 just before a clk edge, 1 halfway, 2 just after
+  function automatic longint phase_edge(input longint earliest, input int phase);
+    longint number;
+    real    lowest;
+    real    lead;
+    lowest = real'(2 - phase) * (clk_step_ns - PHASE_WINDOW_NS) / 2.0;
+    number = earliest;
+    lead   = request_lead(number);
+    while (lead < lowest || lead >= lowest + PHASE_WINDOW_NS) begin
+      number++;
+      lead = request_lead(number);
+    end
+    return number;
+  endfunction
+
+  int     window_trials;
+  int     window_normal;
+  int     window_first_normal;
+  int     window_lost;
+  int     window_misplaced;
+  longint window_first_cycle;
+
+  task automatic clear_window_tally();
+    window_first_cycle  = cycle;
+    window_trials       = 0;
+    window_normal       = 0;
+    window_first_normal = -1;
+    window_lost         = 0;
+    window_misplaced    = 0;
+  endtask
+
+  // Writes ~old to the quarter at address, which WIN_ADDR already selects,
+  // lets rst_n fall in cycle c + fall for low cycles and reads the quarter
+  // back. The printed header is the response header's ring cycle counted
+  // from the fall.
+  task automatic write_across_reset(input string name, input int address,
+                                    input logic [31:0] old, input int phase, input int fall,
+                                    input int low, input int slot, output longint write_cycle);
+    logic [31:0] response;
+    logic [31:0] value;
+    logic        error;
+    logic        written;
+    logic        lost;
+    logic        misplaced;
+    longint      write_edge;
+    longint      header;
+    real         lead;
+    real         margin;
+
+    write_edge  = phase_edge(u_ring.edges + SEND_EDGES + 1, phase);
+    write_cycle = arrival_cycle(write_edge, margin);
+    lead        = request_lead(write_edge);
+    request_at(write_edge, 1'b1, REG_WIN_DATA, ~old);
+    wait (cycle >= write_cycle + fall);
+    main_reset_pulse(low);
+    u_ring.response(response, error);
+    header = u_ring.response_edge - reset_fall_edge - 1;
+    if (reset_fall_cycle - write_cycle != fall) begin
+      fail($sformatf("rst_n fell in cycle c + %0d, aimed at c + %0d",
+                     reset_fall_cycle - write_cycle, fall));
+    end
+
+    // read back
+    reg_write(REG_WIN_ADDR, address);
+    reg_read(REG_WIN_DATA, value);
+    if (value !== old && value !== ~old) begin
+      fail($sformatf("quarter 0x%03h reads 0x%08h after the reset, written 0x%08h over 0x%08h",
+                     address, value, ~old, old));
+    end
+    written = (value === ~old);
+
+    // judge
+    lost      = !error && !written;
+    misplaced = written != (fall >= slot + 2);
+    if (margin < EDGE_MARGIN_NS && (fall == slot + 1 || fall == slot + 2)) begin
+      misplaced = 1'b0;
+    end
+    window_trials++;
+    window_lost      += int'(lost);
+    window_misplaced += int'(misplaced);
+    if (!error) begin
+      window_normal++;
+      if (window_first_normal < 0 || fall < window_first_normal) begin
+        window_first_normal = fall;
+      end
+    end
+    $display("window write %s: fall c + %0d, low %0d, lead %0.1f ns, %0s, %0s, header %0d, %0s",
+             name, fall, low, lead, error ? "error" : "normal",
+             written ? "written" : "not written", header,
+             lost ? "lost" : misplaced ? "misplaced" : "ok");
+  endtask
+
+  task automatic check_window_tally(input string name, input int slot);
+    $display("window write %s: %0d trials in %0d cycles, %0d answered normally", name,
+             window_trials, cycle - window_first_cycle, window_normal);
+    if (window_first_normal >= 0) begin
+      $display("window write %s: first normal response with rst_n falling in c + %0d", name,
+               window_first_normal);
+    end
+    if (window_lost != 0) begin
+      fail($sformatf("window write %s: %0d writes answered normally are not in the memory",
+                     name, window_lost));
+    end
+    if (window_misplaced != 0) begin
+      fail($sformatf("window write %s: %0d words not written exactly from a fall in c + %0d on",
+                     name, window_misplaced, slot + 2));
+    end
+  endtask
+
+  // Decoder idle: each fall with each low time, at a phase that turns with
+  // both.
+  task automatic test_window_write_idle();
+    logic [31:0] old;
+    longint      write_cycle;
+    int          address;
+    int          trial;
+    int          gaps;
+
+    gaps = u_ring.gap_max;
+    u_ring.gap_max = 0;
+    u_ring.check_latency = 1'b0;
+    clear_window_tally();
+    trial = 0;
+    for (int fall = 1; fall <= IDLE_FALLS; fall++) begin
+      for (int low = IDLE_LOW_FIRST; low <= IDLE_LOW_LAST; low++) begin
+        address = (37 * trial + 5) % 512;
+        reg_write(REG_HALF_CMD, CMD_CLAIM | 0);
+        reg_write(REG_WIN_ADDR, address);
+        reg_read(REG_WIN_DATA, old);
+        reg_write(REG_WIN_ADDR, address);
+        write_across_reset("idle", address, old, (fall + low) % PHASES, fall, low,
+                           WINDOW_IDLE_SLOT, write_cycle);
+        trial++;
+      end
+    end
+    u_ring.check_latency = 1'b1;
+    u_ring.gap_max = gaps;
+    check_window_tally("idle", WINDOW_IDLE_SLOT);
+  endtask
+
+  // Half 1 in decode with the non-converging frame, and a write to half 0.
+  // The reset abandons the decode, so every trial claims half 1 again and
+  // restarts it. The decoder can stop only at the end of an iteration, and
+  // each trial resets it inside its first, so half 1 is loaded once.
+  task automatic test_window_write_busy();
+    logic [31:0] response;
+    logic        error;
+    logic [31:0] old;
+    longint      start_edge;
+    longint      start_cycle;
+    longint      write_cycle;
+    real         margin;
+    int          fall;
+    int          low;
+    int          address;
+    int          gaps;
+
+    read_frame("nonconv");
+    load_frame(1);
+    gaps = u_ring.gap_max;
+    u_ring.gap_max = 0;
+    u_ring.check_latency = 1'b0;
+    clear_window_tally();
+    for (int trial = 0; trial < BUSY_TRIALS; trial++) begin
+      fall    = 1 + trial % BUSY_FALLS;
+      low     = 1 + (7 * trial) % BUSY_LOWS;
+      address = (53 * trial + 11) % 512;
+      if (trial > 0) begin
+        reg_write(REG_HALF_CMD, CMD_CLAIM | 1);
+      end
+      reg_write(REG_MAX_ITER, ITERATION_CLAMP);
+      reg_write(REG_HALF_CMD, CMD_CLAIM | 0);
+      reg_write(REG_WIN_ADDR, address);
+      reg_read(REG_WIN_DATA, old);
+      reg_write(REG_WIN_ADDR, address);
+
+      // decode start
+      start_edge  = clear_edge(u_ring.edges + SEND_EDGES + 1);
+      start_cycle = arrival_cycle(start_edge, margin);
+      request_at(start_edge, 1'b1, REG_HALF_CMD, CMD_START | 1);
+      u_ring.response(response, error);
+      if (error) begin
+        fail($sformatf("decode start of half 1 refused in trial %0d", trial));
+      end
+
+      write_across_reset("busy", address, old, trial % PHASES, fall, low, WINDOW_SLOT,
+                         write_cycle);
+      if (write_cycle + 1 < start_cycle + FIRST_READ
+          || reset_fall_cycle >= start_cycle + FIRST_READ + FIRST_READS) begin
+        fail($sformatf("trial %0d: write in cycle %0d, reset in %0d, decoder reads %0d to %0d",
+                       trial, write_cycle, reset_fall_cycle, start_cycle + FIRST_READ,
+                       start_cycle + FIRST_READ + FIRST_READS - 1));
+      end
+    end
+    u_ring.check_latency = 1'b1;
+    u_ring.gap_max = gaps;
+    check_window_tally("busy", WINDOW_SLOT);
+  endtask
+
+  // ===========================================================================
   // Workload
   // ===========================================================================
 
@@ -1592,7 +1830,11 @@
       "dec_noisy":     test_decode_queue("noisy", "etcheck");
       "dec_hard":      test_decode_window("hard");
       "dec_nonconv":   test_nonconverging();
-      "reset_main":    test_main_reset();
+      "reset_main": begin
+        test_main_reset();
+        test_window_write_idle();
+        test_window_write_busy();
+      end
       "reset_ring":    test_ring_reset();
       "ownership":     test_ownership();
       "workload":      test_workload();
