--- a/design.json
+++ b/design.json
@@ -26,8 +26,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 7.52,
-      "target_ns": 7.52
+      "period_ns": 6.66,
+      "target_ns": 6.66
     },
     {
       "port": "hclk",
@@ -71,18 +71,18 @@
     ],
     "seconds": 10,
     "plusargs": [
-      "+test=workload",
-      "+test=stalls +seed=2",
-      "+test=extremes",
-      "+test=fan",
-      "+test=sections",
-      "+test=notchmove",
-      "+test=ahb",
-      "+test=commit",
-      "+test=rstn",
-      "+test=hresetn",
-      "+test=framing",
-      "+test=taildelay"
+      "+test=workload +period_ns=6.66",
+      "+test=stalls +seed=3 +period_ns=6.66",
+      "+test=extremes +period_ns=6.66",
+      "+test=fan +period_ns=6.66",
+      "+test=sections +period_ns=6.66",
+      "+test=notchmove +period_ns=6.66",
+      "+test=ahb +seed=2 +period_ns=6.66",
+      "+test=commit +period_ns=6.66",
+      "+test=rstn +period_ns=6.66",
+      "+test=hresetn +period_ns=6.66",
+      "+test=framing +period_ns=6.66",
+      "+test=taildelay +period_ns=6.66"
     ],
     "timescale": "1ns/1ps"
   },
@@ -93,7 +93,7 @@
   ],
   "platform": "ihp-sg13g2",
   "flow": {
-    "config": "flow/config.mk",
+    "config": "flow/config_3.mk",
     "sdc": [
       "constraints/fkf_func.sdc"
     ]
