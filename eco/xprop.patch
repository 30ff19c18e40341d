--- a/tests/xprop/xprop_tb.sv
+++ b/tests/xprop/xprop_tb.sv
@@ -141,13 +141,13 @@
     spi_read(7'h00, chip_id);
     #2000;
     $display("xprop: IDCODE %h, CHIP_ID %h", idcode, chip_id);
-    if (idcode !== 32'h1542_4001 || chip_id !== 16'h5424) begin
+    if (idcode !== 32'h2542_4001 || chip_id !== 16'h5424) begin
       $display("xprop: FAIL register values");
     end
     if (unknown_count > 0) begin
       $display("xprop: FAIL %0d unknown output samples", unknown_count);
     end
-    if (idcode === 32'h1542_4001 && chip_id === 16'h5424 && unknown_count == 0) begin
+    if (idcode === 32'h2542_4001 && chip_id === 16'h5424 && unknown_count == 0) begin
       $display("xprop: pass, no unknown output from 110 ns to %0t", $time);
     end
     $finish;
