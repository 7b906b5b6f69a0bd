--- a/rtl/csd_decoder.sv
+++ b/rtl/csd_decoder.sv
@@ -329,6 +329,7 @@
   csd_reg_file u_regs (
     .clk                 (clk),
     .rst_n               (main_rst_n),
+    .scan_en             (scan_en),
     .reg_valid           (reg_valid),
     .reg_write           (reg_write),
     .reg_addr            (reg_addr),
--- a/rtl/csd_doppler.sv
+++ b/rtl/csd_doppler.sv
@@ -5,6 +5,7 @@
 module csd_doppler (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        frame_sof,
   input  logic        pass_start,
@@ -41,7 +42,16 @@
 
   // Captured at the frame's first sample, applied at its symbol 0's pass, so
   // the previous frame's last symbol keeps its own loop frequency.
-  always_ff @(posedge clk or negedge rst_n) begin
+  logic start_clk;
+
+  csd_clock_gate u_start_gate (
+    .clk       (clk),
+    .enable    (frame_sof),
+    .scan_en   (scan_en),
+    .gated_clk (start_clk)
+  );
+
+  always_ff @(posedge start_clk or negedge rst_n) begin
     if (!rst_n) begin
       start_freq <= 24'd0;
       start_rate <= 16'd0;
@@ -65,7 +75,16 @@
 
   // The rate step and the frequency step of one symbol use one loop_enable
   // sample, taken at the rate step.
-  always_ff @(posedge clk or negedge rst_n) begin
+  logic loop_clk;
+
+  csd_clock_gate u_loop_gate (
+    .clk       (clk),
+    .enable    (load | rate_step | freq_step),
+    .scan_en   (scan_en),
+    .gated_clk (loop_clk)
+  );
+
+  always_ff @(posedge loop_clk or negedge rst_n) begin
     if (!rst_n) begin
       freq   <= 32'sd0;
       rate   <= 20'sd0;
--- a/rtl/csd_frontend.sv
+++ b/rtl/csd_frontend.sv
@@ -367,7 +367,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic neighbour_clk;
+
+  csd_clock_gate u_neighbour_gate (
+    .clk       (clk),
+    .enable    (nbr_pending),
+    .scan_en   (scan_en),
+    .gated_clk (neighbour_clk)
+  );
+
+  always_ff @(posedge neighbour_clk) begin
     if (nbr_pending) begin
       nbr_re <= nbr_word[31:16];
       nbr_im <= nbr_word[15:0];
--- a/rtl/csd_ldpc.sv
+++ b/rtl/csd_ldpc.sv
@@ -173,7 +173,16 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  logic status_clk;
+
+  csd_clock_gate u_status_gate (
+    .clk       (clk),
+    .enable    (dec_done),
+    .scan_en   (scan_en),
+    .gated_clk (status_clk)
+  );
+
+  always_ff @(posedge status_clk or negedge rst_n) begin
     if (!rst_n) begin
       last_iterations <= '0;
       last_error      <= 1'b0;
@@ -274,6 +283,7 @@
   csd_ldpc_arbiter u_arbiter (
     .clk               (clk),
     .rst_n             (rst_n),
+    .scan_en           (scan_en),
     .accept            (accept),
     .decode_half       (decode_half),
     .decoder_request   (candidate_valid && !candidate_pending),
@@ -491,7 +501,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic return_clk;
+
+  csd_clock_gate u_return_gate (
+    .clk       (clk),
+    .enable    (return_window[4]),
+    .scan_en   (scan_en),
+    .gated_clk (return_clk)
+  );
+
+  always_ff @(posedge return_clk) begin
     if (return_window[4]) begin
       win_rdata <= posterior_read[32*return_quarter[4] +: 32];
     end
@@ -601,6 +620,7 @@
   csd_ldpc_output u_output (
     .clk          (clk),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .start        (state == RUN && stop),
     .error        (result_error),
     .read_request (output_request),
--- a/rtl/csd_ldpc_arbiter.sv
+++ b/rtl/csd_ldpc_arbiter.sv
@@ -5,6 +5,7 @@
 module csd_ldpc_arbiter (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        accept,
   input  logic        decode_half,
 
@@ -84,12 +85,33 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic window_clk;
+
+  csd_clock_gate u_window_gate (
+    .clk       (clk),
+    .enable    (win_ready),
+    .scan_en   (scan_en),
+    .gated_clk (window_clk)
+  );
+
+  always_ff @(posedge window_clk) begin
     if (win_ready) begin
       win_held_write <= win_write;
       win_held_addr  <= win_addr;
       win_held_wdata <= win_wdata;
     end
+  end
+
+  logic metric_clk;
+
+  csd_clock_gate u_metric_gate (
+    .clk       (clk),
+    .enable    (mw_ready),
+    .scan_en   (scan_en),
+    .gated_clk (metric_clk)
+  );
+
+  always_ff @(posedge metric_clk) begin
     if (mw_ready) begin
       mw_held_addr <= mw_addr;
       mw_held_lane <= mw_lane;
--- a/rtl/csd_ldpc_output.sv
+++ b/rtl/csd_ldpc_output.sv
@@ -5,6 +5,7 @@
 module csd_ldpc_output (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        start,
   input  logic        error,
@@ -92,7 +93,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic column_clk;
+
+  csd_clock_gate u_column_gate (
+    .clk       (clk),
+    .enable    (return_valid),
+    .scan_en   (scan_en),
+    .gated_clk (column_clk)
+  );
+
+  always_ff @(posedge column_clk) begin
     if (return_valid) begin
       for (int l = 0; l < 16; l++) begin
         column_bits[4*l + 32'(return_index)] <= return_signs[l];
--- a/rtl/csd_metric_writer.sv
+++ b/rtl/csd_metric_writer.sv
@@ -5,6 +5,7 @@
 module csd_metric_writer (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        push,
   input  logic        push_half,
@@ -64,9 +65,25 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       valid <= '0;
-      entry <= '0;
     end else begin
       valid <= shifted | write_here;
+    end
+  end
+
+  // Entries move only on a push or a pop.
+  logic entry_clk;
+
+  csd_clock_gate u_entry_gate (
+    .clk       (clk),
+    .enable    (push | pop),
+    .scan_en   (scan_en),
+    .gated_clk (entry_clk)
+  );
+
+  always_ff @(posedge entry_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      entry <= '0;
+    end else begin
       for (int i = 0; i < DEPTH; i++) begin
         if (write_here[i]) begin
           entry[i] <= incoming;
--- a/rtl/csd_metrics.sv
+++ b/rtl/csd_metrics.sv
@@ -111,6 +111,7 @@
   csd_doppler u_doppler (
     .clk             (clk),
     .rst_n           (rst_n),
+    .scan_en         (scan_en),
     .frame_sof       (frame_sof),
     .pass_start      (pass_start),
     .pass_symbol     (pass_symbol),
@@ -127,6 +128,7 @@
   csd_metric_writer u_writer (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .push       (push),
     .push_half  (write_half),
     .push_index (push_index),
--- a/rtl/csd_reg_file.sv
+++ b/rtl/csd_reg_file.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // Access from the bridge
   input  logic        reg_valid,
@@ -287,8 +288,6 @@
     if (!rst_n) begin
       cfg_fe_enable   <= 1'b0;
       cfg_loop_enable <= 1'b1;
-      cfg_start_freq  <= '0;
-      cfg_start_rate  <= '0;
       cfg_max_iter    <= 6'd20;
       win_addr        <= '0;
     end else begin
@@ -296,12 +295,6 @@
         cfg_fe_enable   <= reg_wdata[0];
         cfg_loop_enable <= reg_wdata[1];
       end
-      if (register_write & (reg_addr == ADDR_START_FREQ)) begin
-        cfg_start_freq <= reg_wdata[23:0];
-      end
-      if (register_write & (reg_addr == ADDR_START_RATE)) begin
-        cfg_start_rate <= reg_wdata[15:0];
-      end
       if (register_write & (reg_addr == ADDR_MAX_ITER)) begin
         cfg_max_iter <= reg_wdata[5:0];
       end
@@ -313,6 +306,47 @@
     end
   end
 
+  // Start values
+  logic freq_write;
+  logic rate_write;
+
+  assign freq_write = register_write & (reg_addr == ADDR_START_FREQ);
+  assign rate_write = register_write & (reg_addr == ADDR_START_RATE);
+
+  logic freq_clk;
+
+  csd_clock_gate u_freq_gate (
+    .clk       (clk),
+    .enable    (freq_write),
+    .scan_en   (scan_en),
+    .gated_clk (freq_clk)
+  );
+
+  always_ff @(posedge freq_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cfg_start_freq <= '0;
+    end else if (freq_write) begin
+      cfg_start_freq <= reg_wdata[23:0];
+    end
+  end
+
+  logic rate_clk;
+
+  csd_clock_gate u_rate_gate (
+    .clk       (clk),
+    .enable    (rate_write),
+    .scan_en   (scan_en),
+    .gated_clk (rate_clk)
+  );
+
+  always_ff @(posedge rate_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cfg_start_rate <= '0;
+    end else if (rate_write) begin
+      cfg_start_rate <= reg_wdata[15:0];
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Transform time of the latest symbol
   // ---------------------------------------------------------------------------
