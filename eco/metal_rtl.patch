--- a/rtl/madrid_sbf.sv
+++ b/rtl/madrid_sbf.sv
@@ -359,6 +359,8 @@
     .held_write       (held_write),
     .held_addr        (held_addr),
     .held_wdata       (held_wdata),
+    .in_valid         (in_valid),
+    .in_ready         (in_ready),
     .marks_error      (marks_error),
     .flag_empty_cross (flag_empty_cross),
     .flag_empty_lag   (flag_empty_lag),
--- a/rtl/sbf_regfile.sv
+++ b/rtl/sbf_regfile.sv
@@ -9,6 +9,8 @@
   input  logic             held_write,
   input  logic [7:0]       held_addr,
   input  logic [15:0]      held_wdata,
+  input  logic             in_valid,
+  input  logic             in_ready,
   input  logic             marks_error,
   input  logic             flag_empty_cross,
   input  logic             flag_empty_lag,
@@ -43,9 +45,11 @@
   logic             hop_load;
   logic             hop_refused;
   logic             threshold_load;
-  logic [6:0]       status;
-  logic [6:0]       status_events;
-  logic [6:0]       status_clear;
+  logic             started;
+  logic             input_stall;
+  logic [7:0]       status;
+  logic [7:0]       status_events;
+  logic [7:0]       status_clear;
   logic             status_load;
   logic [15:0]      frame_count;
   logic [15:0]      frame_count_now;
@@ -144,11 +148,24 @@
     end
   end
 
+  // Mark the core as started one cycle after its reset. in_ready is still low from the reset in that first
+  // cycle, so a front end that held in_valid high through the reset is not counted as stalled.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      started <= 1'b0;
+    end else begin
+      started <= 1'b1;
+    end
+  end
+
+  // flag a held-back input transfer
+  assign input_stall = started && in_valid && !in_ready;
+
   // Collect the sticky status. An event is ORed in after the clear, so it survives a clearing write in the
   // same cycle.
-  assign status_events = {flag_out_sat, flag_gain_sat, flag_gain_guard, flag_empty_lag, flag_empty_cross,
-                          hop_refused, marks_error};
-  assign status_clear = (write_access && (held_addr == ADDR_STATUS)) ? held_wdata[6:0] : 7'd0;
+  assign status_events = {input_stall, flag_out_sat, flag_gain_sat, flag_gain_guard, flag_empty_lag,
+                          flag_empty_cross, hop_refused, marks_error};
+  assign status_clear = (write_access && (held_addr == ADDR_STATUS)) ? held_wdata[7:0] : 8'd0;
   assign status_load = (|status_events) || (|status_clear);
 
   sbf_clock_gate u_status_gate (
@@ -233,7 +250,7 @@
     case (held_addr)
       ADDR_HOP_ORDER: read_value = {8'h00, hop_order};
       ADDR_THRESHOLD: read_value = threshold;
-      ADDR_STATUS: read_value = {9'h000, status};
+      ADDR_STATUS: read_value = {8'h00, status};
       ADDR_FRAME_COUNT: read_value = frame_count;
       8'h10: read_value = live_set[0];
       8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h19: read_value = shadow_set[held_addr[3:0]];
