--- a/rtl/fkf_control.sv
+++ b/rtl/fkf_control.sv
@@ -53,7 +53,7 @@
   localparam logic [1:0]  GROUP_ACTIVE      = 2'd3;
 
   // Constants
-  localparam logic [31:0] ID_VALUE          = 32'h464B_0002;
+  localparam logic [31:0] ID_VALUE          = 32'h464B_0003;
   localparam logic [2:0]  SIZE_WORD         = 3'b010;
 
   // --------------------------------------------------------------------------
@@ -108,6 +108,11 @@
   logic [3:0]   status_sticky;
   logic [3:0]   status_sticky_next;
   logic [3:0]   status_clear;
+  logic         block_count_seen;
+  logic         block_step;
+  logic         block_done_clear;
+  logic         block_done_flag;
+  logic         block_done_next;
   logic         report_fresh;
   logic [3:0]   fabric_events;
   logic [15:0]  fabric_block_count;
@@ -361,6 +366,23 @@
     end
   end
 
+  // Block done, set one cycle after a capture that steps BLOCK_COUNT. A
+  // status report moves the count by at most one between two captures, so
+  // a step always changes bit 0.
+  assign block_step = fabric_block_count[0] ^ block_count_seen;
+  assign block_done_clear = write_status & hwdata[6];
+  assign block_done_next = block_step | (block_done_flag & ~block_done_clear);
+
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      block_count_seen <= 1'b0;
+      block_done_flag  <= 1'b0;
+    end else begin
+      block_count_seen <= fabric_block_count[0];
+      block_done_flag  <= block_done_next;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Read data
   // --------------------------------------------------------------------------
@@ -371,7 +393,7 @@
     case (read_slot)
       3'd0: read_control = ID_VALUE;
       3'd1: read_control = {31'd0, commit_waiting};
-      3'd2: read_control = {26'd0, status_sticky_next, commit_waiting, ~compute_alive_seen};
+      3'd2: read_control = {25'd0, block_done_next, status_sticky_next, commit_waiting, ~compute_alive_seen};
       3'd3: read_control = {16'd0, fabric_block_count};
       3'd4: read_control = {16'd0, vel_lo_next};
       3'd5: read_control = {16'd0, vel_hi_next};
