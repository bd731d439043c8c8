diff --git a/rtl/fkf.sv b/rtl/fkf.sv
index 15f99b2..c257e02 100644
--- a/rtl/fkf.sv
+++ b/rtl/fkf.sv
@@ -70,6 +70,7 @@ module fkf #(
   logic         event_xform_sat;
   logic         event_output_sat;
   logic         block_done;
+  logic [11:0]  sat_count;
 
   // Port buffers
   logic         window_valid;
@@ -218,6 +219,7 @@ module fkf #(
     .event_xform_sat    (event_xform_sat),
     .event_output_sat   (event_output_sat),
     .block_done         (block_done),
+    .sat_count          (sat_count),
     .notch_power        (new_power),
     .notch_active       (notch_active)
   );
@@ -308,7 +310,8 @@ module fkf #(
     .sample_scale       (sample_scale),
     .block_done         (block_done),
     .event_tail_framing (event_tail_framing),
-    .event_output_sat   (event_output_sat)
+    .event_output_sat   (event_output_sat),
+    .sat_count          (sat_count)
   );
 
   // --------------------------------------------------------------------------
diff --git a/rtl/fkf_control.sv b/rtl/fkf_control.sv
index 0406ede..e1a6cf2 100644
--- a/rtl/fkf_control.sv
+++ b/rtl/fkf_control.sv
@@ -31,6 +31,7 @@ module fkf_control (
   input  logic         event_xform_sat,
   input  logic         event_output_sat,
   input  logic         block_done,
+  input  logic [11:0]  sat_count,
   input  logic [255:0] notch_power,
   input  logic [7:0]   notch_active
 );
@@ -52,7 +53,7 @@ module fkf_control (
   localparam logic [1:0]  GROUP_ACTIVE      = 2'd3;
 
   // Constants
-  localparam logic [31:0] ID_VALUE          = 32'h464B_0001;
+  localparam logic [31:0] ID_VALUE          = 32'h464B_0002;
   localparam logic [2:0]  SIZE_WORD         = 3'b010;
 
   // --------------------------------------------------------------------------
@@ -110,6 +111,7 @@ module fkf_control (
   logic         report_fresh;
   logic [3:0]   fabric_events;
   logic [15:0]  fabric_block_count;
+  logic [11:0]  fabric_sat_count;
   logic [255:0] fabric_notch_power;
   logic [7:0]   fabric_notch_active;
 
@@ -144,10 +146,12 @@ module fkf_control (
   logic [3:0]   event_accum;
   logic [3:0]   event_gathered;
   logic [15:0]  block_count;
+  logic [11:0]  last_sat_count;
   logic [255:0] last_notch_power;
   logic [7:0]   last_notch_active;
   logic [3:0]   report_events;
   logic [15:0]  report_block_count;
+  logic [11:0]  report_sat_count;
   logic [255:0] report_notch_power;
   logic [7:0]   report_notch_active;
 
@@ -171,7 +175,7 @@ module fkf_control (
   assign address_index = haddr[6:2];
 
   // Map decode
-  assign address_mapped = (haddr[11:7] == 5'd0) & ((address_index[4:3] != GROUP_ACTIVE) | (address_index[2:0] == 3'd0));
+  assign address_mapped = (haddr[11:7] == 5'd0) & ((address_index[4:3] != GROUP_ACTIVE) | (address_index[2:1] == 2'd0));
   assign address_read_only = (address_index == INDEX_ID) | (address_index == INDEX_BLOCK_COUNT) | (address_index[4:3] == GROUP_POWER) | (address_index[4:3] == GROUP_ACTIVE);
   assign transfer_error = (hsize != SIZE_WORD) | (haddr[1:0] != 2'b00) | ~address_mapped | (hwrite & address_read_only);
 
@@ -331,11 +335,13 @@ module fkf_control (
     if (!hresetn) begin
       fabric_events       <= 4'd0;
       fabric_block_count  <= 16'd0;
+      fabric_sat_count    <= 12'd0;
       fabric_notch_power  <= 256'd0;
       fabric_notch_active <= 8'd0;
     end else if (handshake_start) begin
       fabric_events       <= report_events;
       fabric_block_count  <= report_block_count;
+      fabric_sat_count    <= report_sat_count;
       fabric_notch_power  <= report_notch_power;
       fabric_notch_active <= report_notch_active;
     end
@@ -376,13 +382,13 @@ module fkf_control (
 
   assign read_bin = {notch_enable_next[read_slot], 18'd0, notch_k_next[5*read_slot +: 5], 2'd0, notch_f_next[6*read_slot +: 6]};
 
-  // Offsets past NOTCH_ACTIVE end in ERROR, so their data is free
+  // Offsets past SAT_COUNT end in ERROR, so their data is free
   always_comb begin
     case (address_index[4:3])
       GROUP_CONTROL: read_value = read_control;
       GROUP_BIN:     read_value = read_bin;
       GROUP_POWER:   read_value = fabric_notch_power[32*read_slot +: 32];
-      GROUP_ACTIVE:  read_value = {24'd0, fabric_notch_active};
+      GROUP_ACTIVE:  read_value = read_slot[0] ? {20'd0, fabric_sat_count} : {24'd0, fabric_notch_active};
     endcase
   end
 
@@ -519,10 +525,12 @@ module fkf_control (
   always_ff @(posedge clk or negedge rst_sync_n) begin
     if (!rst_sync_n) begin
       block_count       <= 16'd0;
+      last_sat_count    <= 12'd0;
       last_notch_power  <= 256'd0;
       last_notch_active <= 8'd0;
     end else if (block_done) begin
       block_count       <= block_count + 16'd1;
+      last_sat_count    <= sat_count;
       last_notch_power  <= notch_power;
       last_notch_active <= notch_active;
     end
@@ -539,6 +547,7 @@ module fkf_control (
   always_ff @(posedge clk_report) begin
     report_events       <= event_gathered;
     report_block_count  <= block_count;
+    report_sat_count    <= last_sat_count;
     report_notch_power  <= last_notch_power;
     report_notch_active <= last_notch_active;
   end
diff --git a/rtl/fkf_egress.sv b/rtl/fkf_egress.sv
index d0ba85d..10944b6 100644
--- a/rtl/fkf_egress.sv
+++ b/rtl/fkf_egress.sv
@@ -30,7 +30,8 @@ module fkf_egress (
   input  logic signed [4:0]  sample_scale,
   output logic               block_done,
   output logic               event_tail_framing,
-  output logic               event_output_sat
+  output logic               event_output_sat,
+  output logic [11:0]        sat_count
 );
 
   localparam int          HEADER_BEATS = 6;
@@ -93,6 +94,8 @@ module fkf_egress (
   logic signed [17:0]        sum_value [2];
   logic [15:0]               sum_sample [2];
   logic [1:0]                sum_clipped;
+  logic [1:0]                clipped_pair;
+  logic [11:0]               sat_running;
   logic                      half_clk;
   logic                      half_load;
   logic [31:0]               half_beat;
@@ -308,6 +311,22 @@ module fkf_egress (
     end
   end
 
+  // Saturated samples of the block on the output. The clipped flags of the
+  // last pair are still held when the last beat is taken, so sat_count adds
+  // them. No pair fires in that cycle, because the next block's header must
+  // go first, so clearing on block_done loses none.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clipped_pair <= 2'b00;
+      sat_running  <= 12'd0;
+    end else begin
+      clipped_pair <= {2{sum_fire}} & sum_clipped;
+      sat_running  <= block_done ? 12'd0 : sat_count;
+    end
+  end
+
+  assign sat_count = sat_running + 12'(clipped_pair[0]) + 12'(clipped_pair[1]);
+
   // --------------------------------------------------------------------------
   // Result stream
   // --------------------------------------------------------------------------
@@ -394,6 +413,10 @@ module fkf_egress (
       assert (!header_request)
         else $error("fkf_egress: result_start while a result header is waiting");
     end
+    if (rst_n & block_done) begin
+      assert (!sum_fire)
+        else $error("fkf_egress: a sample pair fired as the last beat was taken");
+    end
   end
 
 endmodule
