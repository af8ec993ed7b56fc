--- a/model/sbf_model_pkg.sv
+++ b/model/sbf_model_pkg.sv
@@ -30,6 +30,15 @@
   localparam int SBF_OVERLAP = 64;
   localparam int SBF_UNITY = 16384;
 
+  // Status register
+  localparam int SBF_STATUS_BITS = 8;
+  localparam int SBF_STATUS_STALL = 7;
+
+  // Count an input stall only once in_ready has been high since the last core reset
+  function automatic bit sbf_stall_edge(input logic in_valid, input logic in_ready, input bit started);
+    return started && in_valid === 1'b1 && in_ready === 1'b0;
+  endfunction
+
   // Integer helpers
 
   function automatic longint sbf_wrap(input longint x, input int bits);
--- a/tb/madrid_sbf_tb.sv
+++ b/tb/madrid_sbf_tb.sv
@@ -144,10 +144,11 @@
   } item_t;
 
   typedef struct {
-    logic [6:0] bits;
+    logic [SBF_STATUS_BITS-1:0] bits;
     real early;
     real late;
     bit sure;
+    bit every_edge;
   } status_event_t;
 
   // Hold the input queue
@@ -221,25 +222,54 @@
 
   // Log the status events
   status_event_t status_events [$];
-  real clear_request [7];
-  real clear_ack [7];
+  real clear_request [SBF_STATUS_BITS];
+  real clear_ack [SBF_STATUS_BITS];
 
   initial begin
-    for (int b = 0; b < 7; b++) begin
+    for (int b = 0; b < SBF_STATUS_BITS; b++) begin
       clear_request[b] = 0.0;
       clear_ack[b] = 0.0;
     end
   end
 
-  function automatic void add_status_event(input logic [6:0] bits, input real early, input real late, input bit sure);
+  function automatic void add_status_event(input logic [SBF_STATUS_BITS-1:0] bits, input real early, input real late,
+                                           input bit sure, input bit every_edge = 1'b0);
     status_event_t entry;
     entry.bits = bits;
     entry.early = early;
     entry.late = late;
     entry.sure = sure;
+    entry.every_edge = every_edge;
     status_events.push_back(entry);
   endfunction
 
+  // Tell whether an event surely falls between two times. A stall event stands for every core_clk edge from its
+  // early to its late time.
+  function automatic bit event_between(input status_event_t entry, input real from, input real to);
+    real first, last;
+    if (!entry.every_edge) return entry.early > from && entry.late < to;
+    first = (entry.early > from) ? entry.early : from;
+    last = (entry.late < to) ? entry.late : to;
+    return (entry.early > from && entry.early < to) || (entry.late > from && entry.late < to) ||
+           last - first > period_ns + 0.01;
+  endfunction
+
+  // Track the input stalls since the last core reset
+  bit in_started = 1'b0;
+  bit stall_now = 1'b0;
+  int stall_edges = 0;
+  int stall_event = -1;
+
+  function automatic void log_stall();
+    stall_edges++;
+    if (stall_now && stall_event >= 0) begin
+      status_events[stall_event].late = $realtime;
+    end else begin
+      add_status_event(SBF_STATUS_BITS'(1) << SBF_STATUS_STALL, $realtime, $realtime, 1'b1, 1'b1);
+      stall_event = status_events.size() - 1;
+    end
+  endfunction
+
   // List the settings a frame starting now may latch
   function automatic void settings_now(output int count, output logic [7:0] order [2], output logic [15:0] threshold [2]);
     order[0] = view_order;
@@ -484,13 +514,19 @@
   initial begin
     bit in_fire;
     bit out_fire;
+    bit stall;
     forever begin
       @(posedge core_clk);
       cycle++;
       if (!core_rst_n) release_edges = 0;
       else if (release_edges < 1000) release_edges++;
+      if (!core_rst_n) in_started = 1'b0;
+      else if (s_in_ready === 1'b1) in_started = 1'b1;
       in_fire = armed && core_live && core_rst_n && s_in_valid && s_in_ready;
       out_fire = armed && core_live && core_rst_n && s_out_valid && s_out_ready;
+      stall = armed && core_live && core_rst_n && sbf_stall_edge(s_in_valid, s_in_ready, in_started);
+      if (stall) log_stall();
+      stall_now = stall;
       if (in_fire) track_input(s_item);
       if (out_fire) check_output(s_out_i, s_out_q, s_out_sof, s_out_eof);
       if (in_fire || out_fire || !core_rst_n) last_progress = cycle;
@@ -545,13 +581,18 @@
     fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, WATCHDOG_NS));
   end
 
-  // Apply the resets
+  // Apply the resets. With keep_input set, the offered bin and the queue outlast a core reset, so that in_valid
+  // stays high across it.
+  bit keep_input = 1'b0;
+
   function automatic void core_reset_effects();
-    in_queue.delete();
-    offering = 1'b0;
-    gap_loaded = 1'b0;
-    gap_left = 0;
-    in_valid = 1'b0;
+    if (!keep_input) begin
+      in_queue.delete();
+      offering = 1'b0;
+      gap_loaded = 1'b0;
+      gap_left = 0;
+      in_valid = 1'b0;
+    end
     expected.delete();
     readback.delete();
     trk_active = 1'b0;
@@ -563,7 +604,10 @@
     if (pending_write && host_seen_ack) pending_write = 1'b0;
     if (pending_write && !reg_req) pending_write = 1'b0;
     status_events.delete();
-    for (int b = 0; b < 7; b++) begin
+    stall_event = -1;
+    stall_now = 1'b0;
+    in_started = 1'b0;
+    for (int b = 0; b < SBF_STATUS_BITS; b++) begin
       clear_request[b] = $realtime;
       clear_ack[b] = $realtime;
     end
@@ -622,7 +666,7 @@
       pending_addr = addr;
       pending_value = data;
     end else if (addr == 8'h02) begin
-      for (int b = 0; b < 7; b++)
+      for (int b = 0; b < SBF_STATUS_BITS; b++)
         if (data[b]) begin
           clear_request[b] = $realtime;
           clear_ack[b] = NEVER;
@@ -637,7 +681,7 @@
     end else if (addr == 8'h01) begin
       view_threshold = data;
     end else if (addr == 8'h02) begin
-      for (int b = 0; b < 7; b++)
+      for (int b = 0; b < SBF_STATUS_BITS; b++)
         if (data[b]) clear_ack[b] = $realtime;
     end
     if (addr == 8'h00 || addr == 8'h01) pending_write = 1'b0;
@@ -740,8 +784,7 @@
 
   // Accept either value for an event within 300 ns of an access, because the core samples the status somewhere
   // inside it
-  task automatic check_status(input string what);
-    logic [15:0] got;
+  task automatic read_status(input string what, output logic [15:0] got);
     logic [15:0] must_set, may_set;
     bit done, possible, certain;
     real request, acked;
@@ -755,14 +798,13 @@
     active |= trk_active || starts != trk_starts;
     must_set = '0;
     may_set = '0;
-    for (int b = 0; b < 7; b++) begin
+    for (int b = 0; b < SBF_STATUS_BITS; b++) begin
       possible = 1'b0;
       certain = 1'b0;
       foreach (status_events[k])
         if (status_events[k].bits[b]) begin
           if (status_events[k].late >= clear_request[b] - MARGIN_NS) possible = 1'b1;
-          if (status_events[k].sure && status_events[k].early > clear_ack[b] + MARGIN_NS &&
-              status_events[k].late < request - MARGIN_NS)
+          if (status_events[k].sure && event_between(status_events[k], clear_ack[b] + MARGIN_NS, request - MARGIN_NS))
             certain = 1'b1;
         end
       if (b >= 2 && b <= 5 && active) possible = 1'b1;
@@ -775,8 +817,30 @@
     note($sformatf("%s: status 0x%04h", what, got));
   endtask
 
+  task automatic check_status(input string what);
+    logic [15:0] got;
+    read_status(what, got);
+  endtask
+
   task automatic clear_status();
-    reg_write_word(8'h02, 16'h007F);
+    reg_write_word(8'h02, 16'h00FF);
+  endtask
+
+  // Read the status and compare the input stall bit
+  task automatic expect_stall_bit(input logic value, input string what, output logic [15:0] got);
+    read_status(what, got);
+    if (got[SBF_STATUS_STALL] !== value)
+      fail($sformatf("%s: input stall bit reads %b, expected %b (status 0x%04h)", what, got[SBF_STATUS_STALL], value,
+                     got));
+  endtask
+
+  task automatic wait_stall_edges(input int count, input string what);
+    int waited;
+    waited = 0;
+    while (stall_edges < count) begin
+      @(posedge core_clk);
+      if (++waited > 20000) fail($sformatf("%s: in_ready never fell under in_valid", what));
+    end
   endtask
 
   // Sweep the offset readback, 0x10 first
@@ -958,6 +1022,7 @@
   task automatic run_workload();
     longint span;
     int figure;
+    logic [15:0] status;
     note("workload: ten random frames back to back, out_ready high");
     reg_write_word(8'h01, 16'd300);
     ready_percent = 100;
@@ -970,6 +1035,9 @@
     $display("FIGURE frame_cycles %0d", figure);
     if (span != 9 * FRAME_LENGTH)
       fail($sformatf("workload: nine frame intervals took %0d cycles, expected %0d", span, 9 * FRAME_LENGTH));
+
+    note("workload: input stall bit stays clear");
+    expect_stall_bit(1'b0, "workload end", status);
     final_checks("workload");
   endtask
 
@@ -999,9 +1067,67 @@
     final_checks("orders");
   endtask
 
+  // Stall the input with out_ready held low, clear the stall bit while the stall goes on, then reset the core with
+  // in_valid still high
+  task automatic input_stalls();
+    logic [15:0] status;
+    int edges, starts;
+    longint first_cycle;
+
+    note("backpressure: out_ready held low until in_ready falls under in_valid");
+    stall_left = 10000;
+    edges = stall_edges;
+    for (int f = 0; f < 3; f++) push_random_frame(ORDER_0123, 0);
+    wait_stall_edges(edges + 1, "held out_ready");
+    wait_cycles(40);
+    expect_stall_bit(1'b1, "input stalled", status);
+
+    // Wait past both tolerance windows after the write, so that the bit is certain again
+    note("backpressure: stall bit written 1 while the stall goes on");
+    edges = stall_edges;
+    first_cycle = cycle;
+    reg_write_word(8'h02, 16'h0080);
+    wait_cycles(60);
+    if (stall_edges - edges != int'(cycle - first_cycle))
+      fail("backpressure: the stall ended during the clearing write");
+    expect_stall_bit(1'b1, "cleared in a stall", status);
+
+    note("backpressure: core reset with in_valid high through the rise of in_ready");
+    if (in_valid !== 1'b1 || !offering || !offer.sof)
+      fail("backpressure: no frame start offered before the core reset");
+    stall_left = 0;
+    starts = trk_starts;
+    keep_input = 1'b1;
+    pulse_core_reset();
+    keep_input = 1'b0;
+    wait_position(starts + 1, 16);
+    expect_stall_bit(1'b0, "after core reset under in_valid", status);
+    wait_idle("frame held through core reset");
+  endtask
+
+  // Clear the stall bit alone in a quiet cycle, with bits 0 and 1 set
+  task automatic clear_stall_alone();
+    logic [15:0] old_status, new_status;
+    note("backpressure: register port reset keeps the stall bit");
+    pulse_reg_reset();
+    expect_stall_bit(1'b1, "after register port reset", old_status);
+
+    note("backpressure: stall bit cleared alone in a quiet cycle");
+    reg_write_word(8'h00, 16'h0000);
+    push_stray(1'b0, 1'b0, 0);
+    wait_idle("stray bin");
+    expect_stall_bit(1'b1, "before the lone clear", old_status);
+    reg_write_word(8'h02, 16'h0080);
+    expect_stall_bit(1'b0, "after the lone clear", new_status);
+    if (new_status !== (old_status & 16'h007F))
+      fail($sformatf("backpressure: status 0x%04h after clearing bit 7 of 0x%04h", new_status, old_status));
+  endtask
+
   // Run backpressure
   task automatic run_backpressure();
-    int base;
+    int base, edges;
+    input_stalls();
+
     note("backpressure: random out_ready and gaps in in_valid");
     ready_percent = 70;
     push_random_frame(ORDER_0123, 3);
@@ -1012,6 +1138,7 @@
     note("backpressure: long stalls of out_ready");
     ready_percent = 100;
     saw_ready_low = 1'b0;
+    edges = stall_edges;
     base = outputs_started;
     for (int f = 0; f < 4; f++) push_random_frame(random_order(), 0);
     wait_outputs_started(base + 1);
@@ -1021,6 +1148,8 @@
     stall_left = 2500;
     wait_idle("long stalls");
     if (!saw_ready_low) fail("backpressure: the long stall never held off the input");
+    if (stall_edges == edges) fail("backpressure: the long stalls never met in_valid");
+    clear_stall_alone();
 
     note("backpressure: bursts of out_ready");
     burst_mode = 1'b1;
