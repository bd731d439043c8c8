diff --git a/rtl/fkf.sv b/rtl/fkf.sv
index 1be5f39..52f8df7 100644
--- a/rtl/fkf.sv
+++ b/rtl/fkf.sv
@@ -312,6 +312,7 @@ module fkf #(
     .sample_pair        (sample_pair),
     .sample_data        (sample_data),
     .sample_scale       (sample_scale),
+    .result_taken       (res_valid & res_ready & res_last),
     .block_done         (block_done),
     .event_tail_framing (event_tail_framing),
     .event_output_sat   (event_output_sat),
diff --git a/rtl/fkf_control.sv b/rtl/fkf_control.sv
index 96ff6c6..83044dc 100644
--- a/rtl/fkf_control.sv
+++ b/rtl/fkf_control.sv
@@ -103,7 +103,10 @@ module fkf_control (
   logic         request_seen;
   logic         acknowledge;
   logic         acknowledge_next;
+  logic         handshake_rst_n;
   logic         handshake_start;
+  logic [1:0]   handshake_age;
+  logic         handshake_void;
   logic         take;
   logic         compute_alive_seen;
 
@@ -155,6 +158,8 @@ module fkf_control (
   logic         staged_valid;
   logic         working_load;
   logic         compute_alive;
+  logic [3:0]   settle_count;
+  logic         compute_settled;
 
   logic [3:0]   compute_events;
   logic [3:0]   event_accum;
@@ -343,11 +348,22 @@ module fkf_control (
   // Commit and handshake, fabric side
   // --------------------------------------------------------------------------
 
+  // The fabric side's half of the handshake is reset only while both
+  // resets are asserted, so that hresetn alone never cuts a handshake: one
+  // that runs when hresetn falls runs to its end, and the two sides stay in
+  // step whatever clk does and however long the pulse is. The join is a
+  // library cell, so that it stays one glitch-free gate.
+  sg13g2_or2_1 u_handshake_reset (
+    .X (handshake_rst_n),
+    .A (hresetn),
+    .B (rst_sync_n)
+  );
+
   fkf_sync #(
     .WIDTH (1)
   ) u_request_sync (
     .clk   (hclk),
-    .rst_n (hresetn),
+    .rst_n (handshake_rst_n),
     .d     (request),
     .q     (request_seen)
   );
@@ -361,18 +377,37 @@ module fkf_control (
   // back-to-back COMMIT writes hold it off.
   assign commit_set = write_commit & hwdata[0];
   assign commit_waiting = commit_pending | commit_set;
-  assign commit_pending_next = commit_waiting & ~handshake_start;
+
+  // The compute side holds its request until it has seen the acknowledge,
+  // which keeps request_seen high for at least two cycles after the start.
+  // A request that falls sooner was raised before a compute reset that this
+  // side had not yet seen, and the compute side does not take its set. The
+  // commit still read as pending when rst_n fell, so it is pending again.
+  assign handshake_void = acknowledge & ~request_seen & (|handshake_age);
+  assign commit_pending_next = (commit_waiting & ~handshake_start) | (handshake_void & take);
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
-      acknowledge    <= 1'b0;
       commit_pending <= 1'b0;
     end else begin
-      acknowledge    <= acknowledge_next;
       commit_pending <= commit_pending_next;
     end
   end
 
+  // While hresetn is low, an acknowledge stays until its request falls, and
+  // no new one rises, so a request waits for the release. handshake_start
+  // then loads only registers that hresetn holds, and take, which the
+  // compute side reads only under an acknowledge.
+  always_ff @(posedge hclk or negedge handshake_rst_n) begin
+    if (!handshake_rst_n) begin
+      acknowledge   <= 1'b0;
+      handshake_age <= 2'b00;
+    end else begin
+      acknowledge   <= acknowledge_next & (hresetn | acknowledge);
+      handshake_age <= {handshake_age[0], handshake_start};
+    end
+  end
+
   // Take flag crosses as held data, without reset
   always_ff @(posedge hclk) begin
     if (handshake_start) begin
@@ -525,9 +560,15 @@ module fkf_control (
     .q     (acknowledge_seen)
   );
 
-  // Raise, take, stage and drop. The snapshot waits for compute_alive
-  // because request and acknowledge_seen both read 0 in reset, and the
-  // report must not change while the fabric side may still capture it.
+  // Raise, take, stage and drop. After a reset compute_alive, and with it
+  // the first request, waits 16 clk cycles. acknowledge_seen holds its
+  // reset value, not the fabric's acknowledge, for two of them, and a
+  // request raised just before rst_n can still start a handshake on the
+  // fabric side up to two hclk cycles after it. That acknowledge is seen,
+  // and waited for, before a new request rises, which keeps the two sides
+  // in step while hclk runs at least 1/7 as fast as clk. The report must
+  // not change while the fabric side may still capture it.
+  assign compute_settled = &settle_count;
   assign report_load = compute_alive & ~request & ~acknowledge_seen;
   assign take_load = request & acknowledge_seen & ~take_sampled;
   assign request_drop = request & acknowledge_seen & take_sampled;
@@ -539,10 +580,12 @@ module fkf_control (
       request       <= 1'b0;
       take_sampled  <= 1'b0;
       compute_alive <= 1'b0;
+      settle_count  <= 4'd0;
     end else begin
       request       <= report_load | (request & ~request_drop);
       take_sampled  <= take_load;
-      compute_alive <= 1'b1;
+      compute_alive <= compute_alive | compute_settled;
+      settle_count  <= settle_count + {3'd0, ~compute_settled};
     end
   end
 
diff --git a/rtl/fkf_egress.sv b/rtl/fkf_egress.sv
index 74181d4..4b750ed 100644
--- a/rtl/fkf_egress.sv
+++ b/rtl/fkf_egress.sv
@@ -28,6 +28,7 @@ module fkf_egress (
   input  logic [3:0]         sample_pair,
   input  logic [31:0]        sample_data,
   input  logic signed [4:0]  sample_scale,
+  input  logic               result_taken,
   output logic               block_done,
   output logic               event_tail_framing,
   output logic               event_output_sat,
@@ -328,10 +329,21 @@ module fkf_egress (
     end
   end
 
-  // Saturated samples of the block on the output. The clipped flags of the
-  // last pair are still held when the last beat is taken, so sat_count adds
-  // them. No pair fires in that cycle, because the next block's header must
-  // go first, so clearing on block_done loses none.
+  // A block is completed when the result port hands its last beat on
+  // (result_taken), not when this unit hands it to the port. res_ready
+  // arrives late in the cycle, so the completion is registered.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      block_done <= 1'b0;
+    end else begin
+      block_done <= result_taken;
+    end
+  end
+
+  // Saturated samples of the block on the output. Every pair of the block
+  // has been counted by its block_done. No pair of the next block fires
+  // before it, because that block's channel pass waits for block_done and
+  // its header goes first, so clearing on block_done loses none.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       clipped_pair <= 2'b00;
@@ -427,8 +439,6 @@ module fkf_egress (
     end
   end
 
-  assign block_done = res_valid & res_ready & res_last;
-
   // --------------------------------------------------------------------------
   // Assertions
   // --------------------------------------------------------------------------
