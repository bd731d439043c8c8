diff -ruN a/tests/unit/fkf_egress_tb.sv b/tests/unit/fkf_egress_tb.sv
--- a/tests/unit/fkf_egress_tb.sv	2026-12-23 23:42:34.225994836 +0000
+++ b/tests/unit/fkf_egress_tb.sv	2026-12-23 23:42:34.236206600 +0000
@@ -119,6 +119,7 @@
   ) u_tail_port (
     .clk       (clk),
     .rst_n     (rst_n),
+    .scan_en   (1'b0),
     .in_valid  (tail_valid),
     .in_ready  (tail_ready),
     .in_data   ({tail_last, tail_data}),
@@ -164,6 +165,7 @@
   ) u_res_port (
     .clk       (clk),
     .rst_n     (rst_n),
+    .scan_en   (1'b0),
     .in_valid  (egress_valid),
     .in_ready  (egress_ready),
     .in_data   ({egress_last, egress_data}),
diff -ruN a/tests/unit/fkf_ingress_tb.sv b/tests/unit/fkf_ingress_tb.sv
--- a/tests/unit/fkf_ingress_tb.sv	2026-12-23 23:42:34.225120589 +0000
+++ b/tests/unit/fkf_ingress_tb.sv	2026-12-23 23:42:34.236088629 +0000
@@ -104,6 +104,7 @@
   ) u_win_port (
     .clk       (clk),
     .rst_n     (rst_n),
+    .scan_en   (1'b0),
     .in_valid  (win_valid),
     .in_ready  (win_ready),
     .in_data   ({win_last, win_data}),
