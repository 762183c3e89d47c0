diff --git a/design.json b/design.json
index 80a7ff3..5b9230a 100644
--- a/design.json
+++ b/design.json
@@ -11,6 +11,7 @@
     "rtl/rxfe_handshake_rx.sv",
     "rtl/rxfe_async_fifo.sv",
     "rtl/rxfe_lane_capture.sv",
+    "rtl/rxfe_lane_slip.sv",
     "rtl/rxfe_lane_join.sv",
     "rtl/rxfe_barker_mf.sv",
     "rtl/rxfe_power.sv",
@@ -103,7 +104,8 @@
       "+test=noise",
       "+test=stalls",
       "+test=crc",
-      "+test=review"
+      "+test=review",
+      "+test=slip"
     ]
   },
   "spec": "doc/specification.rst",
