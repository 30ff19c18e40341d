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
@@ -623,13 +623,14 @@
                      group_alarm, group_status));
   endtask
 
-  // 100-byte skews at several frame phases, 380 bytes that must align, 388 that must not
+  // 100-byte skews at several frame phases, 380 bytes that must align, 388 that must not, then
+  // single paths realigned in a justification frame
   task automatic test_skew();
     slot_map_t a = empty_map();
     int phase [8] = '{10, 140, 290, 430, 570, 700, 100, 200};
     int skew [8] = '{100, -100, 100, 100, 100, 100, 380, 388};
     logic [23:0] heads;
-    watchdog_us = 3000;
+    watchdog_us = 5600;
     for (int g = 0; g < group_count; g++) begin
       add_group(a, g, '{2*g, 2*g + 1}, '{2*g, 2*g + 1});
       delays[2*g] = phase[g];
@@ -648,6 +649,217 @@
     u_spi.expect_register(8'h17, 16'h7F00, 16'hFFFF, "GROUP_STATUS");
     if (u_monitor.path_starts[14] != 0)
       fail("the group with 388 bytes of skew started");
+
+    note("single paths with low above high, realigned in the frame of a justification");
+    test_realignment();
+  endtask
+
+  // byte times count one byte of every slot, eight bus words, and a frame holds 810 of them
+  localparam int FRAME_BYTES = 9 * 90;
+
+  function automatic int egress_byte_time();
+    return 90 * u_monitor.row + u_monitor.word / 8;
+  endfunction
+
+  task automatic wait_frame_time(longint frame, int byte_time);
+    while (!u_monitor.synced || u_monitor.frame < frame
+           || (u_monitor.frame == frame && egress_byte_time() < byte_time))
+      @(posedge egr_clk);
+  endtask
+
+  // ingress byte time at the egress frame boundary, fixed while the ingress runs at half the
+  // core rate
+  int ingress_phase;
+
+  task automatic measure_phase();
+    while (!u_monitor.synced || u_monitor.row != 8)
+      @(posedge egr_clk);
+    while (u_monitor.row != 0)
+      @(posedge egr_clk);
+    ingress_phase = 90 * u_source.row + u_source.word / 8;
+    note($sformatf("ingress byte time %0d at the egress frame boundary", ingress_phase));
+  endtask
+
+  // J1 of a slot with this delay, in byte times after the ingress frame start (273 to 1079)
+  function automatic int j1_ingress_time(int delay);
+    int offset = delay % SPE_BYTES;
+    return 90 * (3 + offset / 87) + 3 + offset % 87;
+  endfunction
+
+  function automatic int j1_egress_time(int delay);
+    return (j1_ingress_time(delay) - ingress_phase + 2 * FRAME_BYTES) % FRAME_BYTES;
+  endfunction
+
+  // a delay whose J1 leaves the fabric at this egress byte time, or at the first SPE byte after it
+  function automatic int delay_for(int egress_time);
+    int time_in_frame = (egress_time + ingress_phase + 2 * FRAME_BYTES) % FRAME_BYTES;
+    int row = time_in_frame / 90;
+    int column = time_in_frame % 90;
+    if (column < 3)
+      column = 3;
+    return SPE_BYTES + ((row + 6) % 9) * 87 + column - 3;
+  endfunction
+
+  // egress byte time at which a path with this pointer sends J1, in rows 0 to 2 for 522 and above
+  function automatic int offset_time(int offset);
+    if (offset >= 522)
+      return 90 * ((offset - 522) / 87) + 3 + (offset - 522) % 87;
+    return 270 + 90 * (offset / 87) + 3 + offset % 87;
+  endfunction
+
+  // the monitor's counts run on through a chip reset, so the case counts from its own start
+  int starts_before [SLOTS];
+  int positive_before [SLOTS];
+  int negative_before [SLOTS];
+
+  function automatic int starts_since(int h);
+    return u_monitor.path_starts[h] - starts_before[h];
+  endfunction
+
+  function automatic int positive_since(int h);
+    return u_monitor.path_positive[h] - positive_before[h];
+  endfunction
+
+  function automatic int negative_since(int h);
+    return u_monitor.path_negative[h] - negative_before[h];
+  endfunction
+
+  function automatic bit all_started();
+    for (int h = 0; h < slot_count; h++)
+      if (starts_since(h) == 0)
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // Every slot is a single path with low 40 above high 8. Its J1 arrives in egress row 0, after
+  // the swap and two bytes after that of the slot before, so every path runs from row 0 of the
+  // swap frame and every decision is negative. In the frame of the second decision the fabric
+  // moves every J1 80 bytes on with one NDF. The path misses the J1 that it expects in row 0,
+  // realigns on the moved J1 and runs again ahead of row 3, where it must send NDF 1001 with
+  // its new pointer and H3 00 and count no justification.
+  localparam int MOVE = 80;
+
+  task automatic test_realignment();
+    slot_map_t m = single_map();
+    logic [15:0] low;
+    logic [15:0] high;
+    logic [15:0] value;
+    longint boundary;
+    longint started;
+    longint realign_frame;
+    int arrival;
+    int read_time;
+    int write_time;
+    longint request_at [SLOTS];
+
+    for (int h = 0; h < slot_count; h++) begin
+      m.low[h] = 40;
+      m.high[h] = 8;
+    end
+    default_delays();
+    for (int s = 0; s < slot_count; s++) begin
+      u_source.mode[s] = u_source.SEND_POINTER;
+      u_source.set_delay(s, delays[s], 0);
+    end
+    chip_reset();
+    for (int h = 0; h < slot_count; h++) begin
+      u_monitor.allow_disrupt[h] = 1'b1;
+      starts_before[h] = u_monitor.path_starts[h];
+    end
+    snapshot(positive_before, negative_before);
+
+    // every slot present before the swap is timed
+    do begin
+      #20us;
+      u_spi.read_register(8'h12, low);
+      u_spi.read_register(8'h13, high);
+    end while (({high[7:0], low} & ((24'd1 << slot_count) - 24'd1)) != 24'd0);
+
+    // only the entry words and the thresholds are written, to keep the bring-up short
+    fork
+      begin
+        measure_phase();
+        arrival = 20;
+        for (int s = 0; s < slot_count; s++) begin
+          delays[s] = delay_for(arrival);
+          u_source.set_delay(s, delays[s], 2);
+          arrival = j1_egress_time(delays[s]) + 2;
+        end
+      end
+      begin
+        for (int address = 0; address < 8 + slot_count; address++)
+          u_spi.write_map_word(address, map_word(m, address));
+        u_spi.expect_register(3, 16'h0000, 16'h0010, "MAP_WRITE_REFUSED after the map writes");
+      end
+    join
+    wait_mid_frame();
+    boundary = u_monitor.frame + 1;
+    swap_to(m);
+
+    // first start and first justification
+    while (!all_started()) begin
+      if (u_monitor.frame > boundary + 2) begin
+        fail("not every path started within two frames of the swap");
+        return;
+      end
+      @(posedge egr_clk);
+    end
+    started = u_monitor.path_last_adjust[0];
+    for (int h = 1; h < slot_count; h++)
+      if (u_monitor.path_last_adjust[h] != started)
+        fail($sformatf("path %0d started in frame %0d, path 0 in frame %0d", h, u_monitor.path_last_adjust[h],
+                       started));
+    wait_frame_time(started + 4, 4 * 90);
+    for (int h = 0; h < slot_count; h++)
+      if (negative_since(h) != 1 || positive_since(h) != 0)
+        fail($sformatf("path %0d with its fill between high and low made %0d positive %0d negative justifications",
+                       h, positive_since(h), negative_since(h)));
+
+    // The J1 that a path would read in the next decision frame left the fabric at the last J1
+    // time of its slot before then. The fabric takes a new pointer at its frame start, so each
+    // request goes in half a frame before the start of the fabric frame that carries that J1.
+    realign_frame = started + 8;
+    for (int h = 0; h < slot_count; h++) begin
+      read_time = offset_time(u_monitor.path_pointer[h]);
+      if (u_monitor.path_pointer[h] < 522 || read_time > 150)
+        fail($sformatf("path %0d pointer %0d, outside the start of egress row 0", h, u_monitor.path_pointer[h]));
+      write_time = j1_egress_time(delays[h]);
+      request_at[h] = realign_frame * FRAME_BYTES + write_time - (write_time >= read_time ? FRAME_BYTES : 0)
+                    - j1_ingress_time(delays[h]) - FRAME_BYTES / 2;
+      delays[h] += MOVE;
+      if (j1_egress_time(delays[h]) < read_time + 10 || j1_egress_time(delays[h]) > 200)
+        fail($sformatf("the moved J1 of slot %0d arrives at egress byte time %0d", h, j1_egress_time(delays[h])));
+    end
+    note($sformatf("J1 bytes moved for frame %0d", realign_frame));
+    for (int h = 0; h < slot_count; h++) begin
+      fork
+        automatic int slot = h;
+        begin
+          wait_frame_time(request_at[slot] / FRAME_BYTES, int'(request_at[slot] % FRAME_BYTES));
+          if (u_monitor.frame != request_at[slot] / FRAME_BYTES)
+            fail($sformatf("the J1 move of slot %0d was requested late", slot));
+          u_source.set_delay(slot, delays[slot], 1);
+        end
+      join_none
+    end
+
+    // every path starts again in the frame of its second decision and does not justify
+    wait_frame_time(realign_frame, 4 * 90);
+    for (int h = 0; h < slot_count; h++)
+      if (starts_since(h) != 2 || u_monitor.path_last_adjust[h] != realign_frame)
+        fail($sformatf("path %0d did not start again with an NDF in frame %0d (starts %0d, last %0d)",
+                       h, realign_frame, starts_since(h), u_monitor.path_last_adjust[h]));
+    wait_frame_time(realign_frame + 1, 5 * 90);
+    for (int h = 0; h < slot_count; h++) begin
+      if (u_monitor.path_state[h] != u_monitor.PATH_RUN)
+        fail($sformatf("path %0d does not run after its realignment", h));
+      if (positive_since(h) != 0 || negative_since(h) != 1)
+        fail($sformatf("path %0d justified in the frame of its realignment", h));
+      u_spi.read_register(8'h40 + h, value);
+      if (value[7:0] != positive_since(h) || value[15:8] != negative_since(h))
+        fail($sformatf("EGRESS_JUSTIFICATIONS %0d reads %04h, the line carried %0d positive %0d negative",
+                       h, value, positive_since(h), negative_since(h)));
+    end
   endtask
 
   // a member lost and found again from three equal pointers, while another group is
@@ -765,8 +977,6 @@
     release_time = u_spi.last_bit_time;
     u_spi.expect_register(0, 16'h5424, 16'hFFFF, "CHIP_ID after the ingress reset");
     u_source.parity_faults = 0;
-    for (int s = 0; s < slot_count; s++)
-      u_source.ndf_frames[s] = 3;
     #100ns;
     u_spi.read_register(8'h18, value);
     sent = u_source.faults_after(release_time);
@@ -843,7 +1053,7 @@
     trst_n = 1'b1;
     u_tap.abort = 1'b0;
     u_tap.read_idcode(idcode);
-    if (idcode !== 32'h15424001)
+    if (idcode !== 32'h25424001)
       fail($sformatf("IDCODE %08h after trst_n", idcode));
 
     // the standby map holds whatever it held at power-up; the swap must not happen
@@ -907,7 +1117,7 @@
 
     u_tap.reset_tap();
     u_tap.read_idcode(idcode);
-    if (idcode !== 32'h15424001)
+    if (idcode !== 32'h25424001)
       fail($sformatf("IDCODE %08h", idcode));
     u_tap.instruction(4'b1111);
     u_tap.shift_dr(16, 64'h0000_0000_0000_B5C3, out);
@@ -919,7 +1129,7 @@
       fail($sformatf("code 0101 as BYPASS returned %04h", out[15:0]));
     u_tap.instruction(4'b0001);
     u_tap.read_idcode(idcode);
-    if (idcode !== 32'h15424001)
+    if (idcode !== 32'h25424001)
       fail($sformatf("IDCODE %08h after IR 0001", idcode));
     u_tap.instruction(4'b1000);
     u_tap.mbist_command(3'b111, 1'b0, captured);
@@ -1193,6 +1403,190 @@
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
@@ -1219,6 +1613,7 @@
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
