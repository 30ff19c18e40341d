--- a/rtl/ing_pointer.sv
+++ b/rtl/ing_pointer.sv
@@ -110,6 +110,7 @@
     logic [2:0]       invalid_count;
     logic [1:0]       ais_count;
     logic [1:0]       ci_count;
+    logic [7:0][2:0]  ndf_history;
 
     logic             current_lop;
     logic             current_ais;
@@ -124,6 +125,7 @@
     logic             ndf_normal;
     logic             ndf_enabled;
     logic             value_valid;
+    logic             ndf_word;
     logic [9:0]       flips;
     logic [2:0]       i_flips;
     logic [2:0]       d_flips;
@@ -144,6 +146,7 @@
     logic [2:0]       next_invalid_count;
     logic [1:0]       next_ais_count;
     logic [1:0]       next_ci_count;
+    logic [2:0]       next_ndf_count;
 
     assign lane_byte = frame_data[23 - 8 * lane -: 8];
 
@@ -178,6 +181,15 @@
       end
     end
 
+    // ndf counts, rotating with history
+    always_ff @(posedge history_clock or negedge ingress_reset_n) begin
+      if (!ingress_reset_n) begin
+        ndf_history <= '0;
+      end else begin
+        ndf_history <= {ndf_history[6:0], next_ndf_count};
+      end
+    end
+
     // this lane's eight slots, selected by k
     for (genvar slot_group = 0; slot_group < 8; slot_group++) begin : g_view
       assign lane_lop[slot_group] = slot_lop[3 * slot_group + lane];
@@ -200,6 +212,7 @@
     assign ndf_normal = code[3];
     assign ndf_enabled = code[2];
     assign value_valid = (value <= LAST_OFFSET);
+    assign ndf_word = ndf_enabled && value_valid;
 
     // justification votes
     assign flips = value ^ current_pointer;
@@ -234,8 +247,12 @@
           end else begin
             next_ais_count = ais_count + 2'd1;
           end
-        end else if (ndf_enabled && value_valid) begin
+        end else if (ndf_word) begin
+          // the eighth ndf in a row is a loss of pointer
           next_pointer = value;
+          if (ndf_history[7] == 3'd7) begin
+            next_lop = 1'b1;
+          end
         end else if (ndf_normal && (value == current_pointer)) begin
           next_pointer = current_pointer;
         end else if (increment_word) begin
@@ -268,7 +285,12 @@
           end
         end
       end else begin
-        if ((ndf_enabled && value_valid) || (new_value && candidate_third)) begin
+        if (ndf_word && current_lop) begin
+          // an ndf never ends lop
+          next_lop = 1'b1;
+          next_ais = 1'b0;
+          next_pointer = value;
+        end else if (ndf_word || (new_value && candidate_third)) begin
           next_lop = 1'b0;
           next_ais = 1'b0;
           next_pointer = value;
@@ -292,6 +314,18 @@
         end
       end
     end
+
+    // ndf count, held at seven
+    always_comb begin
+      next_ndf_count = 3'd0;
+      if (ingress_in_frame && ndf_word) begin
+        if (ndf_history[7] == 3'd7) begin
+          next_ndf_count = 3'd7;
+        end else begin
+          next_ndf_count = ndf_history[7] + 3'd1;
+        end
+      end
+    end
 
     // concatenation indication
     always_comb begin
--- a/rtl/tap.sv
+++ b/rtl/tap.sv
@@ -15,7 +15,7 @@
   input  logic [5:0] mbist_fail
 );
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h1542_4001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2542_4001;
 
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST = 4'b1000;
