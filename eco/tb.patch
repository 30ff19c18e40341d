--- a/tb/fabric_source.sv
+++ b/tb/fabric_source.sv
@@ -10,7 +10,7 @@
   output logic        ing_par
 );
 
-  typedef enum int {SEND_POINTER, SEND_MEMBER, SEND_AIS, SEND_INVALID} send_mode_e;
+  typedef enum int {SEND_POINTER, SEND_MEMBER, SEND_AIS, SEND_INVALID, SEND_INVALID_NDF} send_mode_e;
   typedef enum int {HOLD_POINTER, INCREMENT, DECREMENT, NEW_POINTER, TWO_I_BITS, TWO_D_BITS} pointer_event_e;
 
   // test controls
@@ -152,6 +152,11 @@
           pointer_bytes[s] = invalid_word(window_delay[s] % SPE_BYTES);
           member_bytes[s] = pointer_bytes[s];
         end
+        // NDF enabled and out of range (1000), not CI because H2 is E8
+        SEND_INVALID_NDF: begin
+          pointer_bytes[s] = {NDF_NEW, 2'b00, 10'd1000};
+          member_bytes[s] = pointer_bytes[s];
+        end
         default: begin
           pointer_bytes[s] = word_out;
           member_bytes[s] = member_noise ? {NDF_NEW, 2'b00, 10'(frame * 97 + s * 31)} : word_out;
--- a/tb/tsi24_tb.sv
+++ b/tb/tsi24_tb.sv
@@ -178,7 +178,7 @@
         u_source.mode[s] = u_source.SEND_MEMBER;
       else
         u_source.mode[s] = u_source.SEND_POINTER;
-      u_source.set_delay(s, delays[s], 4);
+      u_source.set_delay(s, delays[s], 0);
     end
     u_source.active = 1'b1;
   endtask
@@ -765,8 +765,6 @@
     release_time = u_spi.last_bit_time;
     u_spi.expect_register(0, 16'h5424, 16'hFFFF, "CHIP_ID after the ingress reset");
     u_source.parity_faults = 0;
-    for (int s = 0; s < slot_count; s++)
-      u_source.ndf_frames[s] = 3;
     #100ns;
     u_spi.read_register(8'h18, value);
     sent = u_source.faults_after(release_time);
@@ -843,7 +841,7 @@
     trst_n = 1'b1;
     u_tap.abort = 1'b0;
     u_tap.read_idcode(idcode);
-    if (idcode !== 32'h15424001)
+    if (idcode !== 32'h25424001)
       fail($sformatf("IDCODE %08h after trst_n", idcode));
 
     // the standby map holds whatever it held at power-up; the swap must not happen
@@ -907,7 +905,7 @@
 
     u_tap.reset_tap();
     u_tap.read_idcode(idcode);
-    if (idcode !== 32'h15424001)
+    if (idcode !== 32'h25424001)
       fail($sformatf("IDCODE %08h", idcode));
     u_tap.instruction(4'b1111);
     u_tap.shift_dr(16, 64'h0000_0000_0000_B5C3, out);
@@ -919,7 +917,7 @@
       fail($sformatf("code 0101 as BYPASS returned %04h", out[15:0]));
     u_tap.instruction(4'b0001);
     u_tap.read_idcode(idcode);
-    if (idcode !== 32'h15424001)
+    if (idcode !== 32'h25424001)
       fail($sformatf("IDCODE %08h after IR 0001", idcode));
     u_tap.instruction(4'b1000);
     u_tap.mbist_command(3'b111, 1'b0, captured);
@@ -1193,6 +1191,190 @@
     u_spi.expect_register(8'h19, 16'h0001, 16'hFFFF, "LOF_EVENTS");
   endtask
 
+  // pointer words per slot, one letter per source frame: p normal pointer, n NDF at the
+  // slot's pointer, m NDF at a pointer 100 bytes on, x NDF out of range, v invalid pointer,
+  // i increment, a AIS
+  string frame_words [SLOTS];
+  bit member_slot [SLOTS];
+
+  // INGRESS_LOP and INGRESS_AIS read in row 5 of each source frame: N normal, L LOP, A AIS
+  string pointer_states [SLOTS];
+
+  // egress path of each head at the same reads: R running, I absent, w either; after r or .
+  // the path may stop before the next read
+  string path_states [SLOTS];
+
+  task automatic drive_frame_words(int frames);
+    byte letter;
+    for (int s = 0; s < slot_count; s++)
+      u_source.set_delay(s, delays[s], 0);
+    for (int f = 0; f < frames; f++) begin
+      while (u_source.frame < f - 1 || (u_source.frame == f - 1 && u_source.row < 1))
+        @(posedge ing_clk);
+      if (u_source.frame >= f && f > 0)
+        fail($sformatf("pointer words of source frame %0d set too late", f));
+      for (int s = 0; s < slot_count; s++) begin
+        letter = frame_words[s][f];
+        u_source.mode[s] = member_slot[s] ? u_source.SEND_MEMBER : u_source.SEND_POINTER;
+        u_source.ndf_frames[s] = (letter == "n");
+        case (letter)
+          "a": u_source.mode[s] = u_source.SEND_AIS;
+          "v": u_source.mode[s] = u_source.SEND_INVALID;
+          "x": u_source.mode[s] = u_source.SEND_INVALID_NDF;
+          "i": u_source.justify(s, 1);
+          "m": begin
+            delays[s] += 100;
+            u_source.set_delay(s, delays[s], 1);
+          end
+          default: ;
+        endcase
+      end
+    end
+  endtask
+
+  function automatic string state_name(byte letter);
+    return (letter == "L") ? "LOP" : (letter == "A") ? "AIS" : "normal";
+  endfunction
+
+  task automatic check_frame(int f);
+    logic [15:0] ais [2];
+    logic [15:0] lop [2];
+    byte letter;
+    u_spi.read_register(8'h10, ais[0]);
+    u_spi.read_register(8'h11, ais[1]);
+    u_spi.read_register(8'h12, lop[0]);
+    u_spi.read_register(8'h13, lop[1]);
+    for (int s = 0; s < slot_count; s++) begin
+      letter = pointer_states[s][f];
+      if (letter != "." && (lop[s / 16][s % 16] !== (letter == "L") || ais[s / 16][s % 16] !== (letter == "A")))
+        fail($sformatf("source frame %0d slot %0d: INGRESS_LOP %b INGRESS_AIS %b, expected %s", f, s,
+                       lop[s / 16][s % 16], ais[s / 16][s % 16], state_name(letter)));
+      letter = path_states[s][f];
+      if ((letter == "R" || letter == "r") && u_monitor.path_state[s] != u_monitor.PATH_RUN)
+        fail($sformatf("source frame %0d: path %0d not running", f, s));
+      if (letter == "I" && u_monitor.path_state[s] != u_monitor.PATH_IDLE)
+        fail($sformatf("source frame %0d: path %0d not absent", f, s));
+      u_monitor.allow_disrupt[s] = (letter == "r" || letter == ".");
+    end
+  endtask
+
+  // The read starts 26 ing_clk cycles before slots 0 to 2 take their H2 of the frame at the
+  // pins, so INGRESS_LOP is copied at least 150 ns after the H2 of every slot up to 15.
+  task automatic check_lop_lag(int f);
+    logic [15:0] lop;
+    byte letter;
+    while (u_source.frame != f || u_source.row != 2 || u_source.word != 703)
+      @(posedge ing_clk);
+    u_spi.read_register(8'h12, lop);
+    for (int s = 0; s < 16; s++) begin
+      letter = pointer_states[s][f];
+      if (letter != "." && lop[s] !== (letter == "L"))
+        fail($sformatf("source frame %0d slot %0d: INGRESS_LOP %b just after H2, expected %s", f, s,
+                       lop[s], state_name(letter)));
+    end
+  endtask
+
+  // NDF runs side by side after an ingress reset that falls in the run of slot 1: slot 0 from
+  // LOP, slot 2 from NORM and slot 3 from AIS over 24 frames, slots 4 to 6 with seven NDFs and
+  // then EQUAL, NDF out of range or an increment, slot 7 with an NDF to a new pointer as its
+  // seventh, member 9 of an STS-3c with NDF in its member pointer, slot 11 losing the frame in
+  // a run, and single NDFs that break a NEW run (slot 12) and an invalid run (slot 13)
+  task automatic test_ndf();
+    slot_map_t a = empty_map();
+    int starts;
+    watchdog_us = 5000;
+    add_group(a, 0, '{8, 9, 10}, '{8, 9, 10});
+    for (int s = 0; s < slot_count; s++) begin
+      if (s < 8 || s > 10)
+        add_single(a, s, s);
+      member_slot[s] = (s == 9 || s == 10);
+    end
+
+    // source frame                0         1         2         3
+    //                             012345678901234567890123456789012345
+    for (int s = 0; s < slot_count; s++) begin
+      frame_words[s]    =         "pppppppppppppppppppppppppppppppppppp";
+      pointer_states[s] =         "....NNNLLLNNNNNNNNNNNNNNNNNNNNNNNNNL";
+      path_states[s]    =         "......r.wwwwwwRRRRRRRRRRRRRRRRRRRR..";
+    end
+    frame_words[0]      =         "pppppppnnnnnnnnnnnnnnnnnnnnnnnnnnnnn";
+    pointer_states[0]   =         "....NNNLLLLLLLLLLLLLLLLLLLLLLLLLLLLL";
+    path_states[0]      =         "......r.IIIIIIIIIIIIIIIIIIIIIIIIIII.";
+    frame_words[1]      =         "pppppnnnnpppnnnnnnnnpppppppppppppppp";
+    pointer_states[1]   =         "....NNNLLLLNNNNNNNNLLLNNNNNNNNNNNNNL";
+    path_states[1]      =         "......r.wwwwwwwRRRr.IIwwwwRRRRRRRR..";
+    frame_words[2]      =         "pppppppppppnnnnnnnnnnnnnnnnnnnnnnnnp";
+    pointer_states[2]   =         "....NNNLLLNNNNNNNNLLLLLLLLLLLLLLLLLL";
+    path_states[2]      =         "......r.wwwwwwRRRr.IIIIIIIIIIIIIIII.";
+    frame_words[3]      =         "pppppppaaaannnnnnnnnnnnnnnnnnnnnnnnp";
+    pointer_states[3]   =         "....NNNLLLANNNNNNNLLLLLLLLLLLLLLLLLL";
+    path_states[3]      =         "......r.IIIwwwwRRr.IIIIIIIIIIIIIIII.";
+    frame_words[4]      =         "pppppppppppnnnnnnnpnnnnnnnnppppppppp";
+    pointer_states[4]   =         "....NNNLLLNNNNNNNNNNNNNNNNLLLNNNNNNL";
+    path_states[4]      =         "......r.wwwwwwRRRRRRRRRRRr.IIwwwwR..";
+    frame_words[5]      =         "pppppppppppnnnnnnnxnnnnnnnnppppppppp";
+    pointer_states[5]   =         "....NNNLLLNNNNNNNNNNNNNNNNLLLNNNNNNL";
+    path_states[5]      =         "......r.wwwwwwRRRRRRRRRRRr.IIwwwwR..";
+    frame_words[6]      =         "pppppppppppnnnnnnninnnnnnnpppppppppp";
+    frame_words[7]      =         "pppppppppppnnnnnnmpppppppppppppppppp";
+    path_states[7]      =         "......r.wwwwwwRRr....RRRRRRRRRRRRR..";
+    path_states[8]      =         "......r.wwwwwwRRRr.IIwwwwRRRRRRRRR..";
+    frame_words[9]      =         "pppppppppppnnnnnnnnppppppppppppppppp";
+    pointer_states[9]   =         "....NNNLLLNNNNNNNNLLLNNNNNNNNNNNNNNL";
+    // members 9 and 10 head no path
+    path_states[9]      =         "....................................";
+    path_states[10]     =         "....................................";
+    frame_words[11]     =         "pppppppppppppppppppppppppppppppnnnnp";
+    frame_words[12]     =         "ppppppppppnppppppppppppppppppppppppp";
+    pointer_states[12]  =         "....NNNLLLLLLNNNNNNNNNNNNNNNNNNNNNNL";
+    path_states[12]     =         "......r.wwwwwwwwwRRRRRRRRRRRRRRRRR..";
+    frame_words[13]     =         "pppppppppppvvvvvvvnvvvvvvvpppppppppp";
+
+    fork
+      drive_frame_words(36);
+    join_none
+    u_source.active = 1'b1;
+    #200ns;
+    trst_n = 1'b1;
+    chip_reset();
+    provision(a);
+
+    for (int f = 4; f < 36; f++) begin
+      while (u_source.frame < f || (u_source.frame == f && u_source.row < 5))
+        @(posedge ing_clk);
+      if (u_source.frame != f || u_source.row != 5)
+        fail($sformatf("source frame %0d read late, in row %0d of frame %0d", f, u_source.row, u_source.frame));
+      check_frame(f);
+      u_spi.expect_register(3, (f == 7 || f == 35) ? 16'h0000 : 16'h0008, 16'h0048,
+                            $sformatf("STATUS in source frame %0d", f));
+      case (f)
+        6: begin
+          note("ingress reset");
+          u_spi.write_register(1, 16'h0001);
+          u_spi.expect_register(3, 16'h0040, 16'h0048, "STATUS in ingress reset");
+          u_spi.expect_register(8'h12, 16'hFFFF, 16'hFFFF, "INGRESS_LOP in ingress reset");
+          u_spi.expect_register(8'h13, 16'h00FF, 16'hFFFF, "INGRESS_LOP in ingress reset");
+          u_spi.write_register(1, 16'h0000);
+        end
+        16: starts = u_monitor.path_starts[7];
+        17: check_lop_lag(18);
+        21: begin
+          if (u_monitor.path_starts[7] <= starts)
+            fail("path 7 did not start again after its NDF to a new pointer");
+        end
+
+        // no marker in frames 33 to 35, out of frame from 35
+        32: u_source.missing_markers = 3;
+        default: ;
+      endcase
+    end
+
+    u_spi.expect_register(8'h19, 16'h0001, 16'hFFFF, "LOF_EVENTS");
+    for (int s = 0; s < slot_count; s++)
+      u_spi.expect_register(8'h20 + s, (s == 6) ? 16'h0001 : 16'h0000, 16'hFFFF,
+                            $sformatf("INGRESS_POINTER_EVENTS of slot %0d", s));
+  endtask
+
   initial begin
     realtime period;
     build_payload();
@@ -1219,6 +1401,7 @@
       "tap":           test_tap();
       "registers":     test_registers();
       "ingress_events": test_ingress_events();
+      "ndf":           test_ndf();
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tests/extra/tsi24_extra_tb.sv
+++ b/tests/extra/tsi24_extra_tb.sv
@@ -109,7 +109,7 @@
   end
 
   string test_name = "justification";
-  realtime watchdog_us = 1600;
+  realtime watchdog_us = 2100;
   int delays [SLOTS];
 
   task automatic finish_run();
@@ -196,7 +196,7 @@
   task automatic start_sources();
     for (int s = 0; s < slot_count; s++) begin
       u_source.mode[s] = u_source.SEND_POINTER;
-      u_source.set_delay(s, delays[s], 4);
+      u_source.set_delay(s, delays[s], 0);
     end
     u_source.active = 1'b1;
   endtask
@@ -220,11 +220,20 @@
     u_monitor.schedule_swap(m, boundary);
   endtask
 
+  // Release 1.2 leaves LOP on the third frame of equal normal pointers, so the bring-up waits
+  // until every slot in use reads present before the runs time their swaps.
   task automatic bring_up();
+    logic [15:0] low;
+    logic [15:0] high;
     start_sources();
     #200ns;
     trst_n = 1'b1;
     chip_reset();
+    do begin
+      #20us;
+      u_spi.read_register(8'h12, low);
+      u_spi.read_register(8'h13, high);
+    end while (({high[7:0], low} & ((24'd1 << slot_count) - 24'd1)) != 24'd0);
   endtask
 
   task automatic expect_justifications(int h, int positive, int negative);
@@ -260,7 +269,7 @@
     int read_time;
     int write_time;
     longint request_at [SLOTS];
-    watchdog_us = 2100;
+    watchdog_us = 2600;
 
     for (int h = 0; h < slot_count; h++) begin
       m.low[h] = 40;
@@ -356,7 +365,7 @@
     slot_map_t m = empty_map();
     logic [23:0] heads = 24'h000007;
     longint boundary;
-    watchdog_us = 1200;
+    watchdog_us = 1700;
 
     for (int s = 0; s < 3; s++)
       add_single(m, s, s);
