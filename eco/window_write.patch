--- a/rtl/csd_ldpc.sv
+++ b/rtl/csd_ldpc.sv
@@ -272,7 +272,7 @@
   logic        output_request;
   logic [6:0]  output_word;
   logic        output_grant;
-  logic        window_read_grant;
+  logic        window_grant;
   logic [1:0]  window_quarter;
   logic [3:0]  a_en;
   logic        a_write;
@@ -303,7 +303,7 @@
     .mw_data           (mw_data),
     .mw_ready          (mw_ready),
     .requests_empty    (requests_empty),
-    .window_read_grant (window_read_grant),
+    .window_grant      (window_grant),
     .window_quarter    (window_quarter),
     .window_word       (window_word),
     .window_pending    (window_pending),
@@ -466,6 +466,8 @@
   // ===========================================================================
 
   // Output and window reads reach posterior_read four cycles after the grant.
+  // A window write returns along the same path, so that the register file
+  // acknowledges it only once the macro holds the word.
   logic       return_output [1:4];
   logic       return_window [1:4];
   logic [1:0] return_quarter [1:4];
@@ -478,7 +480,7 @@
       end
     end else begin
       return_output[1] <= output_grant;
-      return_window[1] <= window_read_grant;
+      return_window[1] <= window_grant;
       for (int s = 2; s <= 4; s++) begin
         return_output[s] <= return_output[s - 1];
         return_window[s] <= return_window[s - 1];
--- a/rtl/csd_ldpc_arbiter.sv
+++ b/rtl/csd_ldpc_arbiter.sv
@@ -30,7 +30,7 @@
   output logic        mw_ready,
 
   output logic        requests_empty,
-  output logic        window_read_grant,
+  output logic        window_grant,
   output logic [1:0]  window_quarter,
 
   output logic [6:0]  window_word,
@@ -207,8 +207,8 @@
   // Metric writes never address the half in decode, so they skip the check.
   assign mw_grant      = mw_held && !window_eligible && !reader_slot;
 
-  assign window_read_grant = win_grant && !win_held_write;
-  assign window_quarter    = win_held_addr[1:0];
+  assign window_grant   = win_grant;
+  assign window_quarter = win_held_addr[1:0];
 
   // ===========================================================================
   // Port A request
--- a/rtl/csd_reg_file.sv
+++ b/rtl/csd_reg_file.sv
@@ -89,7 +89,7 @@
   typedef enum logic [2:0] {
     FILE_IDLE,
     FILE_WINDOW,
-    FILE_READ,
+    FILE_RETURN,
     FILE_DRAIN,
     FILE_COMMAND
   } file_state_t;
@@ -213,13 +213,11 @@
         FILE_WINDOW: begin
           if (~reg_valid | window_refuse) begin
             state <= FILE_IDLE;
-          end else if (window_take & win_write) begin
-            state <= FILE_IDLE;
           end else if (window_take) begin
-            state <= FILE_READ;
+            state <= FILE_RETURN;
           end
         end
-        FILE_READ: begin
+        FILE_RETURN: begin
           if (win_rvalid) begin
             state <= FILE_IDLE;
           end else if (~reg_valid) begin
@@ -238,6 +236,9 @@
     end
   end
 
+  // A window write is acknowledged only when its grant comes back along the
+  // read return path, after the macro has written the word, so that a main
+  // reset cannot lose a write that was answered normally.
   always_comb begin
     reg_done  = 1'b0;
     reg_error = 1'b0;
@@ -246,9 +247,9 @@
       reg_done  = start & ~(known & window_access) & ~(known & command_access & command_legal);
       reg_error = ~known | command_access;
     end else if (state == FILE_WINDOW) begin
-      reg_done  = (window_take & win_write) | window_refuse;
+      reg_done  = window_refuse;
       reg_error = window_refuse;
-    end else if (state == FILE_READ) begin
+    end else if (state == FILE_RETURN) begin
       reg_done  = win_rvalid & reg_valid;
       reg_rdata = win_rdata;
     end else if (state == FILE_COMMAND) begin
@@ -281,8 +282,10 @@
   logic register_write;
   logic window_step;
 
+  // A window write steps WIN_ADDR when port A takes it, because the port
+  // then writes it whatever the ring does.
   assign register_write = start & reg_write;
-  assign window_step    = (window_take & win_write) | ((state == FILE_READ) & win_rvalid & reg_valid);
+  assign window_step    = (window_take & win_write) | ((state == FILE_RETURN) & win_rvalid & reg_valid & ~win_write);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
