diff -ruN a/rtl/fkf.sv b/rtl/fkf.sv
--- a/rtl/fkf.sv	2026-12-23 23:42:34.216207175 +0000
+++ b/rtl/fkf.sv	2026-12-23 23:42:34.230924453 +0000
@@ -231,6 +231,7 @@
   fkf_skid #(.WIDTH(65)) u_win_port (
     .clk       (clk),
     .rst_n     (rst_sync_n),
+    .scan_en   (scan_en),
     .in_valid  (win_valid),
     .in_ready  (win_ready),
     .in_data   ({win_last, win_data}),
@@ -242,6 +243,7 @@
   fkf_skid #(.WIDTH(65)) u_tail_port (
     .clk       (clk),
     .rst_n     (rst_sync_n),
+    .scan_en   (scan_en),
     .in_valid  (tail_valid),
     .in_ready  (tail_ready),
     .in_data   ({tail_last, tail_data}),
@@ -250,9 +252,11 @@
     .out_data  (tail_beat)
   );
 
-  fkf_skid #(.WIDTH(65)) u_res_port (
+  // res_ready arrives 3.8 ns into the cycle, so it stays off the gates
+  fkf_skid #(.WIDTH(65), .READY_LATE(1'b1)) u_res_port (
     .clk       (clk),
     .rst_n     (rst_sync_n),
+    .scan_en   (scan_en),
     .in_valid  (result_valid),
     .in_ready  (result_ready),
     .in_data   ({result_last, result_data}),
@@ -320,6 +324,7 @@
 
   fkf_input_buffer u_input_buffer (
     .clk           (clk),
+    .scan_en       (scan_en),
     .test_mode     (test_mode),
     .write_enable  (ib_write_enable),
     .write_buffer  (ib_write_buffer),
@@ -335,6 +340,7 @@
 
   fkf_work_memory u_work_memory (
     .clk           (clk),
+    .scan_en       (scan_en),
     .test_mode     (test_mode),
     .read_enable   (wm_read_enable),
     .read_bank     (wm_read_bank),
diff -ruN a/rtl/fkf_control.sv b/rtl/fkf_control.sv
--- a/rtl/fkf_control.sv	2026-12-23 23:42:34.216337780 +0000
+++ b/rtl/fkf_control.sv	2026-12-23 23:42:34.231157669 +0000
@@ -83,9 +83,11 @@
   logic [15:0]  fabric_vel_hi;
   logic [3:0]   fabric_smooth_shift;
   logic [31:0]  fabric_threshold;
+  // verilator lint_off MULTIDRIVEN
   logic [7:0]   fabric_notch_enable;
   logic [47:0]  fabric_notch_f;
   logic [39:0]  fabric_notch_k;
+  // verilator lint_on MULTIDRIVEN
   logic [15:0]  vel_lo_next;
   logic [15:0]  vel_hi_next;
   logic [3:0]   smooth_shift_next;
@@ -120,6 +122,13 @@
   logic [255:0] fabric_notch_power;
   logic [7:0]   fabric_notch_active;
 
+  logic         hclk_vel_lo;
+  logic         hclk_vel_hi;
+  logic         hclk_notch_ctrl;
+  logic         hclk_threshold;
+  logic         hclk_capture;
+  logic         hclk_read;
+
   logic [31:0]  read_control;
   logic [31:0]  read_bin;
   logic [31:0]  read_value;
@@ -162,6 +171,8 @@
 
   logic         clk_report;
   logic         clk_staged;
+  logic         clk_working;
+  logic         clk_result;
   logic [15:0]  staged_vel_lo;
   logic [15:0]  staged_vel_hi;
   logic [3:0]   staged_smooth_shift;
@@ -240,24 +251,91 @@
     assign notch_k_next[5*slot +: 5] = write_bin[slot] ? hwdata[12:8] : fabric_notch_k[5*slot +: 5];
   end
 
-  // Configuration registers
-  always_ff @(posedge hclk or negedge hresetn) begin
+  // Configuration registers, each clocked by its own write. The gate of a
+  // bank with a reset also opens while that reset is asserted, so that a
+  // reset held from power-up reaches the bank in simulation as it did on
+  // the free-running clock. The reset holds the bank, so the extra edges
+  // change nothing.
+  fkf_clock_gate u_vel_lo_gate (
+    .clk       (hclk),
+    .enable    (write_vel_lo | ~hresetn),
+    .scan_en   (scan_en),
+    .gated_clk (hclk_vel_lo)
+  );
+
+  always_ff @(posedge hclk_vel_lo or negedge hresetn) begin
+    if (!hresetn) begin
+      fabric_vel_lo <= 16'h0000;
+    end else begin
+      fabric_vel_lo <= hwdata[15:0];
+    end
+  end
+
+  fkf_clock_gate u_vel_hi_gate (
+    .clk       (hclk),
+    .enable    (write_vel_hi | ~hresetn),
+    .scan_en   (scan_en),
+    .gated_clk (hclk_vel_hi)
+  );
+
+  always_ff @(posedge hclk_vel_hi or negedge hresetn) begin
+    if (!hresetn) begin
+      fabric_vel_hi <= 16'hFFFF;
+    end else begin
+      fabric_vel_hi <= hwdata[15:0];
+    end
+  end
+
+  fkf_clock_gate u_notch_ctrl_gate (
+    .clk       (hclk),
+    .enable    (write_notch_ctrl | ~hresetn),
+    .scan_en   (scan_en),
+    .gated_clk (hclk_notch_ctrl)
+  );
+
+  always_ff @(posedge hclk_notch_ctrl or negedge hresetn) begin
     if (!hresetn) begin
-      fabric_vel_lo       <= 16'h0000;
-      fabric_vel_hi       <= 16'hFFFF;
       fabric_smooth_shift <= 4'd0;
-      fabric_threshold    <= 32'hFFFF_FFFF;
-      fabric_notch_enable <= 8'd0;
-      fabric_notch_f      <= 48'd0;
-      fabric_notch_k      <= 40'd0;
-    end else begin
-      fabric_vel_lo       <= vel_lo_next;
-      fabric_vel_hi       <= vel_hi_next;
-      fabric_smooth_shift <= smooth_shift_next;
-      fabric_threshold    <= threshold_next;
-      fabric_notch_enable <= notch_enable_next;
-      fabric_notch_f      <= notch_f_next;
-      fabric_notch_k      <= notch_k_next;
+    end else begin
+      fabric_smooth_shift <= hwdata[3:0];
+    end
+  end
+
+  fkf_clock_gate u_threshold_gate (
+    .clk       (hclk),
+    .enable    (write_threshold | ~hresetn),
+    .scan_en   (scan_en),
+    .gated_clk (hclk_threshold)
+  );
+
+  always_ff @(posedge hclk_threshold or negedge hresetn) begin
+    if (!hresetn) begin
+      fabric_threshold <= 32'hFFFF_FFFF;
+    end else begin
+      fabric_threshold <= hwdata;
+    end
+  end
+
+  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
+    logic hclk_bin;
+
+    fkf_clock_gate u_bin_gate (
+      .clk       (hclk),
+      .enable    (write_bin[slot] | ~hresetn),
+      .scan_en   (scan_en),
+      .gated_clk (hclk_bin)
+    );
+
+    always_ff @(posedge hclk_bin or negedge hresetn) begin
+      if (!hresetn) begin
+        fabric_notch_enable[slot]   <= 1'b0;
+        fabric_notch_f[6*slot +: 6] <= 6'd0;
+        fabric_notch_k[5*slot +: 5] <= 5'd0;
+      end else begin
+        fabric_notch_enable[slot]   <= hwdata[31];
+        fabric_notch_f[6*slot +: 6] <= hwdata[5:0];
+        fabric_notch_k[5*slot +: 5] <= hwdata[12:8];
+      end
     end
   end
 
@@ -333,17 +411,22 @@
     .q     (compute_alive_seen)
   );
 
-  // Report capture. Banks with a reset stay on the free-running clock,
-  // because a gated clock would not apply a reset held from power-up in
-  // simulation.
-  always_ff @(posedge hclk or negedge hresetn) begin
+  // Report capture
+  fkf_clock_gate u_capture_gate (
+    .clk       (hclk),
+    .enable    (handshake_start | ~hresetn),
+    .scan_en   (scan_en),
+    .gated_clk (hclk_capture)
+  );
+
+  always_ff @(posedge hclk_capture or negedge hresetn) begin
     if (!hresetn) begin
       fabric_events       <= 4'd0;
       fabric_block_count  <= 16'd0;
       fabric_sat_count    <= 12'd0;
       fabric_notch_power  <= 256'd0;
       fabric_notch_active <= 8'd0;
-    end else if (handshake_start) begin
+    end else begin
       fabric_events       <= report_events;
       fabric_block_count  <= report_block_count;
       fabric_sat_count    <= report_sat_count;
@@ -414,10 +497,17 @@
     endcase
   end
 
-  always_ff @(posedge hclk or negedge hresetn) begin
+  fkf_clock_gate u_read_gate (
+    .clk       (hclk),
+    .enable    ((transfer & ~hwrite) | ~hresetn),
+    .scan_en   (scan_en),
+    .gated_clk (hclk_read)
+  );
+
+  always_ff @(posedge hclk_read or negedge hresetn) begin
     if (!hresetn) begin
       hrdata <= 32'd0;
-    end else if (transfer && !hwrite) begin
+    end else begin
       hrdata <= read_value;
     end
   end
@@ -509,7 +599,16 @@
     assign canonical_k[5*slot +: 5] = direct ? wavenumber : 5'd0 - wavenumber;
   end
 
-  always_ff @(posedge clk or negedge rst_sync_n) begin
+  // Gates of the compute banks with a reset stay open during rst_sync_n,
+  // as those of the fabric side do during hresetn
+  fkf_clock_gate u_working_gate (
+    .clk       (clk),
+    .enable    (working_load | ~rst_sync_n),
+    .scan_en   (scan_en),
+    .gated_clk (clk_working)
+  );
+
+  always_ff @(posedge clk_working or negedge rst_sync_n) begin
     if (!rst_sync_n) begin
       cfg_vel_lo       <= 16'h0000;
       cfg_vel_hi       <= 16'hFFFF;
@@ -518,7 +617,7 @@
       cfg_notch_enable <= 8'd0;
       cfg_notch_f      <= 48'd0;
       cfg_notch_k      <= 40'd0;
-    end else if (working_load) begin
+    end else begin
       cfg_vel_lo       <= staged_vel_lo;
       cfg_vel_hi       <= staged_vel_hi;
       cfg_smooth_shift <= staged_smooth_shift;
@@ -544,13 +643,20 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_sync_n) begin
+  fkf_clock_gate u_result_gate (
+    .clk       (clk),
+    .enable    (block_done | ~rst_sync_n),
+    .scan_en   (scan_en),
+    .gated_clk (clk_result)
+  );
+
+  always_ff @(posedge clk_result or negedge rst_sync_n) begin
     if (!rst_sync_n) begin
       block_count       <= 16'd0;
       last_sat_count    <= 12'd0;
       last_notch_power  <= 256'd0;
       last_notch_active <= 8'd0;
-    end else if (block_done) begin
+    end else begin
       block_count       <= block_count + 16'd1;
       last_sat_count    <= sat_count;
       last_notch_power  <= notch_power;
diff -ruN a/rtl/fkf_egress.sv b/rtl/fkf_egress.sv
--- a/rtl/fkf_egress.sv	2026-12-23 23:42:34.216270794 +0000
+++ b/rtl/fkf_egress.sv	2026-12-23 23:42:34.231089101 +0000
@@ -56,6 +56,7 @@
   logic                      sample_take;
   logic                      tail_advance;
   logic                      tail_real;
+  logic                      position_clk;
   logic [HEADER_BEATS-1:0]   header_load;
   logic [64*HEADER_BEATS-1:0] header_words;
 
@@ -96,6 +97,8 @@
   logic [1:0]                sum_clipped;
   logic [1:0]                clipped_pair;
   logic [11:0]               sat_running;
+  logic                      count_load;
+  logic                      count_clk;
   logic                      half_clk;
   logic                      half_load;
   logic [31:0]               half_beat;
@@ -129,17 +132,30 @@
   assign tail_real      = tail_advance & ~tail_cut;
   assign tail_ready     = tail_drop | tail_real;
 
+  // Gates of banks with a reset stay open during reset, so that a reset
+  // held from power-up reaches them in simulation
+  fkf_clock_gate u_position_gate (
+    .clk       (clk),
+    .enable    (tail_advance | ~rst_n),
+    .scan_en   (scan_en),
+    .gated_clk (position_clk)
+  );
+
+  always_ff @(posedge position_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tail_position <= '0;
+    end else begin
+      tail_position <= tail_final ? 9'd0 : tail_position + 9'd1;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      tail_position      <= '0;
       tail_cut           <= 1'b0;
       tail_drop          <= 1'b0;
       header_valid       <= 1'b0;
       event_tail_framing <= 1'b0;
     end else begin
-      if (tail_advance) begin
-        tail_position <= tail_final ? 9'd0 : tail_position + 9'd1;
-      end
       if (tail_advance & tail_final) begin
         tail_cut <= 1'b0;
       end else if (tail_real & tail_last) begin
@@ -197,6 +213,7 @@
   ) u_sample_entry (
     .clk       (clk),
     .rst_n     (rst_n),
+    .scan_en   (scan_en),
     .in_valid  (sample_valid),
     .in_ready  (sample_ready),
     .in_data   (entry_in),
@@ -318,9 +335,25 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       clipped_pair <= 2'b00;
-      sat_running  <= 12'd0;
     end else begin
       clipped_pair <= {2{sum_fire}} & sum_clipped;
+    end
+  end
+
+  // The running count moves only on a clipped pair or at the block end
+  assign count_load = block_done | (|clipped_pair);
+
+  fkf_clock_gate u_count_gate (
+    .clk       (clk),
+    .enable    (count_load | ~rst_n),
+    .scan_en   (scan_en),
+    .gated_clk (count_clk)
+  );
+
+  always_ff @(posedge count_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sat_running  <= 12'd0;
+    end else begin
       sat_running  <= block_done ? 12'd0 : sat_count;
     end
   end
diff -ruN a/rtl/fkf_ingress.sv b/rtl/fkf_ingress.sv
--- a/rtl/fkf_ingress.sv	2026-12-23 23:42:34.215255524 +0000
+++ b/rtl/fkf_ingress.sv	2026-12-23 23:42:34.229869438 +0000
@@ -18,7 +18,9 @@
   output logic [15:0] ib_write_sample,
   output logic [1:0]  window_full,
   output logic [1:0]  window_faulty,
+  // verilator lint_off MULTIDRIVEN
   output logic [63:0] window_flags,
+  // verilator lint_on MULTIDRIVEN
   input  logic [1:0]  window_release,
   output logic        event_win_framing
 );
@@ -41,6 +43,7 @@
   logic               frame_final;
   logic               window_end;
   logic               framing_error;
+  logic               beat_clk;
 
   // Pipeline
   logic               pipeline_clk;
@@ -67,6 +70,7 @@
   logic               write_faulty;
 
   // Write position
+  logic               position_clk;
   logic [10:0]        write_position;
   logic [4:0]         write_channel;
   logic signed [15:0] write_value;
@@ -95,7 +99,6 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      beat_count        <= '0;
       sample_index      <= '0;
       fill_buffer       <= 1'b0;
       dropping          <= 1'b0;
@@ -105,10 +108,7 @@
         sample_index <= sample_index + 2'd1;
       end
       if (window_end) begin
-        beat_count  <= '0;
         fill_buffer <= ~fill_buffer;
-      end else if (beat_done) begin
-        beat_count <= beat_count + 9'd1;
       end
       if (window_end) begin
         dropping <= ~win_last;
@@ -119,6 +119,26 @@
     end
   end
 
+  // A window ends on a beat, so the beat count moves only with beat_done.
+  // Gates of banks with a reset stay open during reset, so that a reset
+  // held from power-up reaches them in simulation.
+  fkf_clock_gate u_beat_gate (
+    .clk       (clk),
+    .enable    (beat_done | ~rst_n),
+    .scan_en   (scan_en),
+    .gated_clk (beat_clk)
+  );
+
+  always_ff @(posedge beat_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      beat_count <= '0;
+    end else if (window_end) begin
+      beat_count <= '0;
+    end else begin
+      beat_count <= beat_count + 9'd1;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Hann coefficients, unsigned Q1.16
   // --------------------------------------------------------------------------
@@ -261,17 +281,22 @@
 
   // The writes of a window leave the pipeline in stream order, so a counter
   // of written samples gives the address of each one directly.
-  always_ff @(posedge clk or negedge rst_n) begin
+  fkf_clock_gate u_position_gate (
+    .clk       (clk),
+    .enable    (ib_write_enable | ~rst_n),
+    .scan_en   (scan_en),
+    .gated_clk (position_clk)
+  );
+
+  always_ff @(posedge position_clk or negedge rst_n) begin
     if (!rst_n) begin
       write_position  <= '0;
       ib_write_buffer <= 1'b0;
-    end else if (ib_write_enable) begin
-      if (write_end) begin
-        write_position  <= '0;
-        ib_write_buffer <= ~ib_write_buffer;
-      end else begin
-        write_position <= write_position + 11'd1;
-      end
+    end else if (write_end) begin
+      write_position  <= '0;
+      ib_write_buffer <= ~ib_write_buffer;
+    end else begin
+      write_position <= write_position + 11'd1;
     end
   end
 
@@ -297,10 +322,8 @@
     if (!rst_n) begin
       window_full   <= '0;
       window_faulty <= '0;
-      window_flags  <= '0;
     end else begin
-      window_full  <= (window_full & ~window_release) | window_done;
-      window_flags <= (window_flags & ~flag_clear) | flag_set;
+      window_full <= (window_full & ~window_release) | window_done;
       for (int buffer = 0; buffer < 2; buffer++) begin
         if (window_done[buffer]) begin
           window_faulty[buffer] <= write_faulty;
@@ -308,6 +331,30 @@
       end
     end
   end
+
+  // The flags of a buffer change only on its release or on a large sample
+  // written to it
+  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_flags
+    logic flag_load;
+    logic flag_clk;
+
+    assign flag_load = window_release[buffer] | (ib_write_enable & write_large & (ib_write_buffer == 1'(buffer)));
+
+    fkf_clock_gate u_flag_gate (
+      .clk       (clk),
+      .enable    (flag_load | ~rst_n),
+      .scan_en   (scan_en),
+      .gated_clk (flag_clk)
+    );
+
+    always_ff @(posedge flag_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        window_flags[32*buffer +: 32] <= '0;
+      end else begin
+        window_flags[32*buffer +: 32] <= (window_flags[32*buffer +: 32] & ~flag_clear[32*buffer +: 32]) | flag_set[32*buffer +: 32];
+      end
+    end
+  end
 
   // --------------------------------------------------------------------------
   // Assertions
diff -ruN a/rtl/fkf_input_buffer.sv b/rtl/fkf_input_buffer.sv
--- a/rtl/fkf_input_buffer.sv	2026-12-23 23:42:34.215314985 +0000
+++ b/rtl/fkf_input_buffer.sv	2026-12-23 23:42:34.229951131 +0000
@@ -4,6 +4,7 @@
 
 module fkf_input_buffer (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         test_mode,
   input  logic         write_enable,
   input  logic         write_buffer,
@@ -61,6 +62,7 @@
 
   fkf_sram #(.MASK_GROUPS(4)) u_ib_a0 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .test_mode  (test_mode),
     .enable     (macro_enable[0]),
     .write      (write_select[0]),
@@ -72,6 +74,7 @@
 
   fkf_sram #(.MASK_GROUPS(4)) u_ib_a1 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .test_mode  (test_mode),
     .enable     (macro_enable[1]),
     .write      (write_select[1]),
@@ -83,6 +86,7 @@
 
   fkf_sram #(.MASK_GROUPS(4)) u_ib_b0 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .test_mode  (test_mode),
     .enable     (macro_enable[2]),
     .write      (write_select[2]),
@@ -94,6 +98,7 @@
 
   fkf_sram #(.MASK_GROUPS(4)) u_ib_b1 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .test_mode  (test_mode),
     .enable     (macro_enable[3]),
     .write      (write_select[3]),
diff -ruN a/rtl/fkf_issue.sv b/rtl/fkf_issue.sv
--- a/rtl/fkf_issue.sv	2026-12-23 23:42:34.215364468 +0000
+++ b/rtl/fkf_issue.sv	2026-12-23 23:42:34.230001545 +0000
@@ -5,6 +5,7 @@
 module fkf_issue (
   input  logic       clk,
   input  logic       rst_n,
+  input  logic       scan_en,
   input  logic       start,
   input  logic       size64,
   input  logic       dif,
@@ -29,6 +30,7 @@
   // Declarations
   // --------------------------------------------------------------------------
 
+  logic       transform_clk;
   logic       transform_size64;
   logic       transform_dif;
   logic       transform_inverse;
@@ -57,25 +59,40 @@
   // per cycle, so each first-stage butterfly waits for its pair.
   assign step = active && !(transform_size64 && stage == 3'd0 && written_count <= {1'b0, position});
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The transform is taken at its start. The gate stays open during reset,
+  // so that a reset held from power-up reaches it in simulation.
+  fkf_clock_gate u_transform_gate (
+    .clk       (clk),
+    .enable    (start | ~rst_n),
+    .scan_en   (scan_en),
+    .gated_clk (transform_clk)
+  );
+
+  always_ff @(posedge transform_clk or negedge rst_n) begin
     if (!rst_n) begin
-      active            <= 1'b0;
       transform_size64  <= 1'b0;
       transform_dif     <= 1'b0;
       transform_inverse <= 1'b0;
       transform_base    <= 1'b0;
       transform_halve   <= 1'b0;
-      stage             <= 3'd0;
-      position          <= 5'd0;
-    end else if (start) begin
-      active            <= 1'b1;
+    end else begin
       transform_size64  <= size64;
       transform_dif     <= dif;
       transform_inverse <= inverse;
       transform_base    <= base;
       transform_halve   <= first_halve;
-      stage             <= 3'd0;
-      position          <= 5'd0;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      active   <= 1'b0;
+      stage    <= 3'd0;
+      position <= 5'd0;
+    end else if (start) begin
+      active   <= 1'b1;
+      stage    <= 3'd0;
+      position <= 5'd0;
     end else if (step) begin
       position <= position + 5'd1;
       if (position_last) begin
diff -ruN a/rtl/fkf_load_path.sv b/rtl/fkf_load_path.sv
--- a/rtl/fkf_load_path.sv	2026-12-23 23:42:34.215525219 +0000
+++ b/rtl/fkf_load_path.sv	2026-12-23 23:42:34.230126389 +0000
@@ -44,6 +44,7 @@
 
   // Job
   logic        active;
+  logic        job_clk;
   logic [1:0]  job_mode;
   logic [5:0]  job_index;
   logic        job_half;
@@ -122,23 +123,38 @@
 
   assign position_last = (job_mode == MODE_CHANNEL) ? (position == 5'd15) : (position == 5'd31);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The job is taken at its start. The gate stays open during reset, so
+  // that a reset held from power-up reaches the job in simulation.
+  fkf_clock_gate u_job_gate (
+    .clk       (clk),
+    .enable    (start | ~rst_n),
+    .scan_en   (scan_en),
+    .gated_clk (job_clk)
+  );
+
+  always_ff @(posedge job_clk or negedge rst_n) begin
     if (!rst_n) begin
-      active     <= 1'b0;
       job_mode   <= MODE_TIME;
       job_index  <= 6'd0;
       job_half   <= 1'b0;
       job_buffer <= 1'b0;
       job_zero   <= 1'b0;
-      position   <= 5'd0;
-    end else if (start) begin
-      active     <= 1'b1;
+    end else begin
       job_mode   <= mode;
       job_index  <= index;
       job_half   <= half;
       job_buffer <= buffer;
       job_zero   <= zero;
-      position   <= 5'd0;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      active   <= 1'b0;
+      position <= 5'd0;
+    end else if (start) begin
+      active   <= 1'b1;
+      position <= 5'd0;
     end else if (active) begin
       position <= position + 5'd1;
       if (position_last) begin
diff -ruN a/rtl/fkf_regfile.sv b/rtl/fkf_regfile.sv
--- a/rtl/fkf_regfile.sv	2026-12-23 23:42:34.215656224 +0000
+++ b/rtl/fkf_regfile.sv	2026-12-23 23:42:34.230265008 +0000
@@ -31,12 +31,14 @@
     end
 
     // At most one port hits an entry, so the select is a plain encoder.
+    // Port 0 passes only on its own hit, so that an entry's data pins stay
+    // at 0 between its writes instead of following port 0.
     assign select      = {hit[3] | hit[2], hit[3] | hit[1]};
     assign entry_write = |hit;
 
     always_comb begin
       case (select)
-        2'd0:    entry_data = write_data[31:0];
+        2'd0:    entry_data = write_data[31:0] & {32{hit[0]}};
         2'd1:    entry_data = write_data[63:32];
         2'd2:    entry_data = write_data[95:64];
         default: entry_data = write_data[127:96];
diff -ruN a/rtl/fkf_regfile_port.sv b/rtl/fkf_regfile_port.sv
--- a/rtl/fkf_regfile_port.sv	2026-12-23 23:42:34.215701759 +0000
+++ b/rtl/fkf_regfile_port.sv	2026-12-23 23:42:34.230330401 +0000
@@ -17,6 +17,7 @@
   output logic [63:0] write_data
 );
 
+  logic read_clk;
   logic write_clk;
 
   // --------------------------------------------------------------------------
@@ -24,11 +25,20 @@
   // --------------------------------------------------------------------------
 
   // The address holds between requests, so the read data of the last
-  // request stays on the port while its owner stalls.
-  always_ff @(posedge clk or negedge rst_n) begin
+  // request stays on the port while its owner stalls. The gate stays open
+  // during reset, so that a reset held from power-up reaches the address
+  // in simulation.
+  fkf_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read_request | ~rst_n),
+    .scan_en   (scan_en),
+    .gated_clk (read_clk)
+  );
+
+  always_ff @(posedge read_clk or negedge rst_n) begin
     if (!rst_n) begin
       read_addr <= 12'd0;
-    end else if (read_request) begin
+    end else begin
       read_addr <= read_request_addr;
     end
   end
diff -ruN a/rtl/fkf_sequencer.sv b/rtl/fkf_sequencer.sv
--- a/rtl/fkf_sequencer.sv	2026-12-23 23:42:34.215798550 +0000
+++ b/rtl/fkf_sequencer.sv	2026-12-23 23:42:34.230473689 +0000
@@ -634,6 +634,7 @@
     fkf_issue u_issue (
       .clk                   (clk),
       .rst_n                 (rst_n),
+      .scan_en               (scan_en),
       .start                 (lane_go[lane]),
       .size64                (pass != PASS_CHANNEL),
       .dif                   (lane_forward[lane]),
diff -ruN a/rtl/fkf_skid.sv b/rtl/fkf_skid.sv
--- a/rtl/fkf_skid.sv	2026-12-23 23:42:34.215878450 +0000
+++ b/rtl/fkf_skid.sv	2026-12-23 23:42:34.230559660 +0000
@@ -3,23 +3,32 @@
 // ============================================================================
 
 module fkf_skid #(
-  parameter int WIDTH = 65
+  parameter int WIDTH      = 65,
+  parameter bit READY_LATE = 1'b0
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
   input  logic             in_valid,
   output logic             in_ready,
   input  logic [WIDTH-1:0] in_data,
   output logic             out_valid,
   input  logic             out_ready,
+  // verilator lint_off MULTIDRIVEN
   output logic [WIDTH-1:0] out_data
+  // verilator lint_on MULTIDRIVEN
 );
 
+  localparam int NIBBLES = (WIDTH + 3) / 4;
+
   logic             accept;
   logic             output_open;
   logic             spare_valid;
   logic             spare_next;
+  logic [WIDTH-1:0] load_data;
+  // verilator lint_off MULTIDRIVEN
   logic [WIDTH-1:0] spare_data;
+  // verilator lint_on MULTIDRIVEN
 
   assign accept      = in_valid & in_ready;
   assign output_open = ~out_valid | out_ready;
@@ -48,17 +57,69 @@
   // --------------------------------------------------------------------------
 
   // Entries are reset too, so that the port's data and last are known from
-  // reset on and never read as unknown while valid is low.
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      out_data   <= '0;
-      spare_data <= '0;
-    end else begin
-      if (output_open) begin
-        out_data <= spare_valid ? spare_data : in_data;
+  // reset on and never read as unknown while valid is low. They change in
+  // few cycles, so each nibble is clocked only when its value changes. The
+  // gates stay open during reset, so that a reset held from power-up
+  // reaches the entries in simulation.
+  assign load_data = spare_valid ? spare_data : in_data;
+
+  for (genvar nibble = 0; nibble < NIBBLES; nibble++) begin : g_entry
+    localparam int LOW  = 4 * nibble;
+    localparam int BITS = (WIDTH - LOW < 4) ? WIDTH - LOW : 4;
+
+    logic out_differs;
+    logic out_load;
+    logic out_clk;
+    logic spare_load;
+    logic spare_clk;
+
+    assign out_differs = load_data[LOW +: BITS] != out_data[LOW +: BITS];
+    assign spare_load  = in_ready & (in_data[LOW +: BITS] != spare_data[LOW +: BITS]);
+
+    fkf_clock_gate u_out_gate (
+      .clk       (clk),
+      .enable    (out_load | ~rst_n),
+      .scan_en   (scan_en),
+      .gated_clk (out_clk)
+    );
+
+    fkf_clock_gate u_spare_gate (
+      .clk       (clk),
+      .enable    (spare_load | ~rst_n),
+      .scan_en   (scan_en),
+      .gated_clk (spare_clk)
+    );
+
+    // A ready from a port arrives too late for the gate. It then stays on
+    // the hold select of the output entry, and the gate opens on any
+    // difference, also while the output is held.
+    if (READY_LATE) begin : g_ready_late
+      assign out_load = out_differs;
+
+      always_ff @(posedge out_clk or negedge rst_n) begin
+        if (!rst_n) begin
+          out_data[LOW +: BITS] <= '0;
+        end else if (output_open) begin
+          out_data[LOW +: BITS] <= load_data[LOW +: BITS];
+        end
       end
-      if (in_ready) begin
-        spare_data <= in_data;
+    end else begin : g_ready_early
+      assign out_load = output_open & out_differs;
+
+      always_ff @(posedge out_clk or negedge rst_n) begin
+        if (!rst_n) begin
+          out_data[LOW +: BITS] <= '0;
+        end else begin
+          out_data[LOW +: BITS] <= load_data[LOW +: BITS];
+        end
+      end
+    end
+
+    always_ff @(posedge spare_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        spare_data[LOW +: BITS] <= '0;
+      end else begin
+        spare_data[LOW +: BITS] <= in_data[LOW +: BITS];
       end
     end
   end
diff -ruN a/rtl/fkf_sram.sv b/rtl/fkf_sram.sv
--- a/rtl/fkf_sram.sv	2026-12-23 23:42:34.215926920 +0000
+++ b/rtl/fkf_sram.sv	2026-12-23 23:42:34.230625824 +0000
@@ -6,6 +6,7 @@
   parameter int MASK_GROUPS = 2
 ) (
   input  logic                   clk,
+  input  logic                   scan_en,
   input  logic                   test_mode,
   input  logic                   enable,
   input  logic                   write,
@@ -19,9 +20,12 @@
 
   logic                   enable_register;
   logic                   write_register;
+  // verilator lint_off MULTIDRIVEN
   logic [7:0]             address_register;
   logic [63:0]            data_register;
+  // verilator lint_on MULTIDRIVEN
   logic [MASK_GROUPS-1:0] mask_register;
+  logic                   mask_clk;
   logic [63:0]            bit_mask;
   logic                   macro_enable;
   logic [63:0]            macro_output;
@@ -31,11 +35,52 @@
   // --------------------------------------------------------------------------
 
   always_ff @(posedge clk) begin
-    enable_register  <= enable;
-    write_register   <= write;
-    address_register <= address;
-    data_register    <= write_data;
-    mask_register    <= write_mask;
+    enable_register <= enable;
+    write_register  <= write;
+  end
+
+  // The other inputs are loaded in every cycle but rarely change. Each
+  // nibble is clocked only when its new value differs from the one held,
+  // so every register still follows its input cycle by cycle.
+  for (genvar nibble = 0; nibble < 2; nibble++) begin : g_address
+    logic nibble_clk;
+
+    fkf_clock_gate u_gate (
+      .clk       (clk),
+      .enable    (address[4*nibble +: 4] != address_register[4*nibble +: 4]),
+      .scan_en   (scan_en),
+      .gated_clk (nibble_clk)
+    );
+
+    always_ff @(posedge nibble_clk) begin
+      address_register[4*nibble +: 4] <= address[4*nibble +: 4];
+    end
+  end
+
+  fkf_clock_gate u_mask_gate (
+    .clk       (clk),
+    .enable    (write_mask != mask_register),
+    .scan_en   (scan_en),
+    .gated_clk (mask_clk)
+  );
+
+  always_ff @(posedge mask_clk) begin
+    mask_register <= write_mask;
+  end
+
+  for (genvar nibble = 0; nibble < 16; nibble++) begin : g_data
+    logic nibble_clk;
+
+    fkf_clock_gate u_gate (
+      .clk       (clk),
+      .enable    (write_data[4*nibble +: 4] != data_register[4*nibble +: 4]),
+      .scan_en   (scan_en),
+      .gated_clk (nibble_clk)
+    );
+
+    always_ff @(posedge nibble_clk) begin
+      data_register[4*nibble +: 4] <= write_data[4*nibble +: 4];
+    end
   end
 
   always_comb begin
@@ -75,6 +120,8 @@
   // Output register
   // --------------------------------------------------------------------------
 
+  // The macro's read data arrives late in the cycle, so the output register
+  // keeps the free-running clock.
   always_ff @(posedge clk) begin
     read_data <= macro_output;
   end
diff -ruN a/rtl/fkf_store_path.sv b/rtl/fkf_store_path.sv
--- a/rtl/fkf_store_path.sv	2026-12-23 23:42:34.216003183 +0000
+++ b/rtl/fkf_store_path.sv	2026-12-23 23:42:34.230679654 +0000
@@ -39,6 +39,7 @@
   // --------------------------------------------------------------------------
 
   logic        active;
+  logic        job_clk;
   logic [1:0]  job_mode;
   logic [5:0]  job_index;
   logic        job_half;
@@ -73,19 +74,34 @@
   assign output_free   = (job_mode != MODE_INVERSE) || !sample_valid || sample_ready;
   assign step          = active && allowed && output_free;
 
+  // The job is taken at its start. The gate stays open during reset, so
+  // that a reset held from power-up reaches the job in simulation.
+  fkf_clock_gate u_job_gate (
+    .clk       (clk),
+    .enable    (start | ~rst_n),
+    .scan_en   (scan_en),
+    .gated_clk (job_clk)
+  );
+
+  always_ff @(posedge job_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      job_mode  <= MODE_TIME;
+      job_index <= 6'd0;
+      job_half  <= 1'b0;
+    end else begin
+      job_mode  <= mode;
+      job_index <= index;
+      job_half  <= half;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       active     <= 1'b0;
-      job_mode   <= MODE_TIME;
-      job_index  <= 6'd0;
-      job_half   <= 1'b0;
       position   <= 5'd0;
       read_count <= 6'd0;
     end else if (start) begin
       active     <= 1'b1;
-      job_mode   <= mode;
-      job_index  <= index;
-      job_half   <= half;
       position   <= 5'd0;
       read_count <= 6'd0;
     end else if (step) begin
diff -ruN a/rtl/fkf_work_memory.sv b/rtl/fkf_work_memory.sv
--- a/rtl/fkf_work_memory.sv	2026-12-23 23:42:34.216157432 +0000
+++ b/rtl/fkf_work_memory.sv	2026-12-23 23:42:34.230857958 +0000
@@ -4,6 +4,7 @@
 
 module fkf_work_memory (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         test_mode,
   input  logic [1:0]   read_enable,
   input  logic [3:0]   read_bank,
@@ -68,6 +69,7 @@
 
   fkf_sram #(.MASK_GROUPS(2)) u_wm0 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .test_mode  (test_mode),
     .enable     (bank_enable[0]),
     .write      (bank_write[0]),
@@ -79,6 +81,7 @@
 
   fkf_sram #(.MASK_GROUPS(2)) u_wm1 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .test_mode  (test_mode),
     .enable     (bank_enable[1]),
     .write      (bank_write[1]),
@@ -90,6 +93,7 @@
 
   fkf_sram #(.MASK_GROUPS(2)) u_wm2 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .test_mode  (test_mode),
     .enable     (bank_enable[2]),
     .write      (bank_write[2]),
@@ -101,6 +105,7 @@
 
   fkf_sram #(.MASK_GROUPS(2)) u_wm3 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .test_mode  (test_mode),
     .enable     (bank_enable[3]),
     .write      (bank_write[3]),
