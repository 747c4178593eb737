--- a/rtl/rob_core_regs.v
+++ b/rtl/rob_core_regs.v
@@ -29,6 +29,8 @@
     wire        write_force;
     wire        write_done;
     wire        write_issue;
+    wire        read_done;
+    wire        read_issue;
     wire        drop_active;
     wire        crossing_gated_clk;
     wire        force_gated_clk;
@@ -42,6 +44,8 @@
     assign write_force = access & request_write & (request_address == 2'd0);
     assign write_done = access & request_write & (request_address == 2'd1);
     assign write_issue = access & request_write & (request_address == 2'd2);
+    assign read_done = access & ~request_write & (request_address == 2'd1);
+    assign read_issue = access & ~request_write & (request_address == 2'd2);
 
     always @(*) begin
         case (request_address)
@@ -128,13 +132,14 @@
         end
     end
 
-    // saturating counters, a write wins over the increment
+    // Saturating counters. A write wins over the increment, and a read
+    // leaves only the increment of its own edge, for the next read.
     assign done_drops_next = {1'b0, done_drops} + {12'd0, done_drop_sum};
     assign issue_drops_next = {1'b0, issue_drops} + {13'd0, issue_drop_sum};
 
     rob_clock_gate u_done_gate (
         .clk         (clk),
-        .enable      ((|done_drop_sum) | write_done | ~reset_n),
+        .enable      ((|done_drop_sum) | write_done | read_done | ~reset_n),
         .test_enable (scan_en),
         .gated_clk   (done_gated_clk)
     );
@@ -144,6 +149,8 @@
             done_drops <= 16'd0;
         end else if (write_done) begin
             done_drops <= request_data;
+        end else if (read_done) begin
+            done_drops <= {11'd0, done_drop_sum};
         end else if (done_drops_next[16]) begin
             done_drops <= 16'hffff;
         end else begin
@@ -153,7 +160,7 @@
 
     rob_clock_gate u_issue_gate (
         .clk         (clk),
-        .enable      ((|issue_drop_sum) | write_issue | ~reset_n),
+        .enable      ((|issue_drop_sum) | write_issue | read_issue | ~reset_n),
         .test_enable (scan_en),
         .gated_clk   (issue_gated_clk)
     );
@@ -163,6 +170,8 @@
             issue_drops <= 16'd0;
         end else if (write_issue) begin
             issue_drops <= request_data;
+        end else if (read_issue) begin
+            issue_drops <= {12'd0, issue_drop_sum};
         end else if (issue_drops_next[16]) begin
             issue_drops <= 16'hffff;
         end else begin
--- a/rtl/rob_ring_node.v
+++ b/rtl/rob_ring_node.v
@@ -17,7 +17,7 @@
 
     localparam CONNS = 28;
     localparam [3:0] NODE = 4'd0;
-    localparam [15:0] ID_VALUE = 16'h0b50;
+    localparam [15:0] ID_VALUE = 16'h0b51;
     localparam [15:0] CONFIG_VALUE = 8 * CONNS;
 
     localparam [1:0] STATUS_DONE = 2'd0;
--- a/rtl/rob_slice.v
+++ b/rtl/rob_slice.v
@@ -254,8 +254,9 @@
 
 `ifndef SYNTHESIS
     // busy must cover every eligible connection, or the root gate stops a pick
+    // (not in scan shift, where scan_en holds every gate open)
     always @(posedge clk) begin
-        if (rst_n && (|u_scanner.eligible) && !busy) begin
+        if (!scan_en && rst_n && (|u_scanner.eligible) && !busy) begin
             $fatal(1, "rob_slice: a connection is eligible while the slice reports no work");
         end
     end
