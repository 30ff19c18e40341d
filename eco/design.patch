--- a/design.json
+++ b/design.json
@@ -1,28 +1,28 @@
 {
   "top": "tsi24",
   "files": [
-    "rtl/sync_2ff.sv",
-    "rtl/reset_sync.sv",
-    "rtl/clock_gate.sv",
-    "rtl/scan_out_mux.sv",
-    "rtl/sram_2p_1024x32.sv",
-    "rtl/sram_1p_64x64.sv",
-    "rtl/ing_capture.sv",
-    "rtl/ing_frame.sv",
-    "rtl/ing_pointer.sv",
-    "rtl/dsk_write.sv",
-    "rtl/dsk_store.sv",
-    "rtl/dsk_read.sv",
-    "rtl/grp_align.sv",
-    "rtl/slot_map.sv",
-    "rtl/reorder.sv",
-    "rtl/ptr_gen.sv",
-    "rtl/egr_out.sv",
-    "rtl/spi_regs.sv",
-    "rtl/tap.sv",
-    "rtl/mbist.sv",
-    "rtl/tsi24_core.sv",
-    "rtl/tsi24.sv"
+    "build/eco1/src/rtl/sync_2ff.sv",
+    "build/eco1/src/rtl/reset_sync.sv",
+    "build/eco1/src/rtl/clock_gate.sv",
+    "build/eco1/src/rtl/scan_out_mux.sv",
+    "build/eco1/src/rtl/sram_2p_1024x32.sv",
+    "build/eco1/src/rtl/sram_1p_64x64.sv",
+    "build/eco1/src/rtl/ing_capture.sv",
+    "build/eco1/src/rtl/ing_frame.sv",
+    "build/eco1/src/rtl/ing_pointer.sv",
+    "build/eco1/src/rtl/dsk_write.sv",
+    "build/eco1/src/rtl/dsk_store.sv",
+    "build/eco1/src/rtl/dsk_read.sv",
+    "build/eco1/src/rtl/grp_align.sv",
+    "build/eco1/src/rtl/slot_map.sv",
+    "build/eco1/src/rtl/reorder.sv",
+    "build/eco1/src/rtl/ptr_gen.sv",
+    "build/eco1/src/rtl/egr_out.sv",
+    "build/eco1/src/rtl/spi_regs.sv",
+    "build/eco1/src/rtl/tap.sv",
+    "build/eco1/src/rtl/mbist.sv",
+    "build/eco1/src/rtl/tsi24_core.sv",
+    "build/eco1/src/rtl/tsi24.sv"
   ],
   "inc": [],
   "clocks": [
@@ -57,12 +57,12 @@
   "bench": {
     "top": "tsi24_tb",
     "files": [
-      "tb/tsi24_tb_pkg.sv",
-      "tb/fabric_source.sv",
-      "tb/egress_monitor.sv",
-      "tb/spi_master.sv",
-      "tb/tap_driver.sv",
-      "tb/tsi24_tb.sv"
+      "build/eco1/src/tb/tsi24_tb_pkg.sv",
+      "build/eco1/src/tb/fabric_source.sv",
+      "build/eco1/src/tb/egress_monitor.sv",
+      "build/eco1/src/tb/spi_master.sv",
+      "build/eco1/src/tb/tap_driver.sv",
+      "build/eco1/src/tb/tsi24_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -78,7 +78,8 @@
       "+test=hard_resets",
       "+test=tap",
       "+test=registers",
-      "+test=ingress_events"
+      "+test=ingress_events",
+      "+test=ndf"
     ]
   },
   "spec": "doc/specification.rst",
