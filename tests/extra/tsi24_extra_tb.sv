`timescale 1ns / 1ps

module tsi24_extra_tb;
  import tsi24_tb_pkg::*;

  logic core_clk = 1'b0;
  logic ing_clk = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b1;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;

  wire [23:0] ing_data;
  wire        ing_spe;
  wire        ing_j0j1;
  wire        ing_par;
  wire        egr_clk;
  wire [23:0] egr_data;
  wire        egr_spe;
  wire        egr_j0j1;
  wire        egr_par;
  wire        spi_sck;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        tdo;

  // The TAP driver reaches tck, tms and tdi only in the runs that connect it, and its clock only
  // while tap_clock_on is set, so that tck can be left idle. Its clock is gated while low. Its own
  // trst_n input is held low while it does not clock the TAP, to keep its tdo checks off, because
  // they would take the first value of tdo at power-up as a change away from tck.
  wire        tap_tck;
  wire        tap_tms;
  wire        tap_tdi;
  bit         tap_connected = 1'b0;
  bit         tap_clock_on = 1'b0;
  wire        tck_pin = tap_connected ? tap_tck && tap_clock_on : tck;
  wire        tms_pin = tap_connected ? tap_tms : tms;
  wire        tdi_pin = tap_connected ? tap_tdi : tdi;

  // sign-off builds the bench on a netlist of its own without the parameter, so a build with
  // fewer contexts sets it from outside
`ifdef EXTRA_GROUP_CONTEXTS
  defparam dut.GROUP_CONTEXTS = `EXTRA_GROUP_CONTEXTS;
`endif

  tsi24 dut (
    .ing_clk  (ing_clk),
    .ing_data (ing_data),
    .ing_spe  (ing_spe),
    .ing_j0j1 (ing_j0j1),
    .ing_par  (ing_par),
    .egr_clk  (egr_clk),
    .egr_data (egr_data),
    .egr_spe  (egr_spe),
    .egr_j0j1 (egr_j0j1),
    .egr_par  (egr_par),
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .tck      (tck_pin),
    .tms      (tms_pin),
    .tdi      (tdi_pin),
    .tdo      (tdo),
    .trst_n   (trst_n),
    .core_clk (core_clk),
    .rst_n    (rst_n)
  );

  fabric_source u_source (
    .ing_clk  (ing_clk),
    .ing_data (ing_data),
    .ing_spe  (ing_spe),
    .ing_j0j1 (ing_j0j1),
    .ing_par  (ing_par)
  );

  egress_monitor u_monitor (
    .egr_clk  (egr_clk),
    .egr_data (egr_data),
    .egr_spe  (egr_spe),
    .egr_j0j1 (egr_j0j1),
    .egr_par  (egr_par)
  );

  spi_master u_spi (
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  tap_driver u_tap (
    .tck    (tap_tck),
    .tms    (tap_tms),
    .tdi    (tap_tdi),
    .tdo    (tdo),
    .trst_n (trst_n && tap_clock_on)
  );

  // The ingress runs at exactly half the core rate, so the phase between the ingress and egress
  // frames stays where it was measured and J1 bytes can be placed in the egress frame. A run can
  // move that phase once by stretching one low phase of ing_clk (ing_delay_ns).
  realtime core_period_ns = 9.645;
  realtime core_high_ns;
  realtime ing_delay_ns = 0;

  initial begin
    #1.3ns;
    forever begin
      core_clk = 1'b1;
      #(core_high_ns * 1ns);
      core_clk = 1'b0;
      #((core_period_ns - core_high_ns) * 1ns);
    end
  end

  initial begin
    #4.1ns;
    forever begin
      ing_clk = 1'b1;
      #(core_period_ns * 1ns);
      ing_clk = 1'b0;
      #(core_period_ns * 1ns);
      if (ing_delay_ns > 0) begin
        #(ing_delay_ns * 1ns);
        ing_delay_ns = 0;
      end
    end
  end

  // Unless the TAP driver is connected, the TAP is left in Test-Logic-Reset. Its registers start
  // from random values in some runs, so trst_n is pulled low at once and tck gives the reset a few
  // edges to act on before it stops. bring_up releases trst_n.
  initial begin
    #1ns;
    if (!tap_connected) begin
      trst_n = 1'b0;
      #6ns;
      repeat (4) begin
        #25ns tck = 1'b1;
        #25ns tck = 1'b0;
      end
    end
  end

  string test_name = "justification";
  realtime watchdog_us = 2100;
  int delays [SLOTS];

  task automatic finish_run();
    note($sformatf("%0d egress words and %0d payload bytes checked, %0d errors",
                   u_monitor.checked_words, u_monitor.spe_bytes_checked, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // byte times count one byte of every slot, eight bus words, and a frame holds 810 of them
  localparam int FRAME_BYTES = 9 * 90;

  function automatic int egress_byte_time();
    return 90 * u_monitor.row + u_monitor.word / 8;
  endfunction

  task automatic wait_frame_time(longint frame, int byte_time);
    while (!u_monitor.synced || u_monitor.frame < frame
           || (u_monitor.frame == frame && egress_byte_time() < byte_time))
      @(posedge egr_clk);
  endtask

  task automatic wait_mid_frame();
    while (!u_monitor.synced || u_monitor.row < 4 || u_monitor.row > 6)
      @(posedge egr_clk);
  endtask

  // ingress byte time at the egress frame boundary
  int ingress_phase;

  task automatic measure_phase();
    while (!u_monitor.synced || u_monitor.row != 8)
      @(posedge egr_clk);
    while (u_monitor.row != 0)
      @(posedge egr_clk);
    ingress_phase = 90 * u_source.row + u_source.word / 8;
    note($sformatf("ingress byte time %0d at the egress frame boundary", ingress_phase));
  endtask

  // J1 of a slot with this delay, in byte times after the ingress frame start (273 to 1079)
  function automatic int j1_ingress_time(int delay);
    int offset = delay % SPE_BYTES;
    return 90 * (3 + offset / 87) + 3 + offset % 87;
  endfunction

  // the same, after the egress frame boundary
  function automatic int j1_egress_time(int delay);
    return (j1_ingress_time(delay) - ingress_phase + 2 * FRAME_BYTES) % FRAME_BYTES;
  endfunction

  // a delay whose J1 leaves the fabric at this egress byte time, or at the first SPE byte after it
  function automatic int delay_for(int egress_time);
    int time_in_frame = (egress_time + ingress_phase + 2 * FRAME_BYTES) % FRAME_BYTES;
    int row = time_in_frame / 90;
    int column = time_in_frame % 90;
    if (column < 3)
      column = 3;
    return SPE_BYTES + ((row + 6) % 9) * 87 + column - 3;
  endfunction

  // egress byte time at which a path with this pointer sends J1, in rows 0 to 2 for 522 and above
  function automatic int offset_time(int offset);
    if (offset >= 522)
      return 90 * ((offset - 522) / 87) + 3 + (offset - 522) % 87;
    return 270 + 90 * (offset / 87) + 3 + offset % 87;
  endfunction

  // rst_n is asserted at once and released just after a rising core_clk
  task automatic chip_reset();
    rst_n = 1'b0;
    u_monitor.restart(1'b1);
    u_monitor.enabled = 1'b1;
    #200ns;
    @(posedge core_clk);
    #1ns;
    rst_n = 1'b1;
    u_spi.registers_reset();
    repeat (4) @(posedge core_clk);
  endtask

  task automatic start_sources();
    for (int s = 0; s < slot_count; s++) begin
      u_source.mode[s] = u_source.SEND_POINTER;
      u_source.set_delay(s, delays[s], 0);
    end
    u_source.active = 1'b1;
  endtask

  // Only the entry words and the thresholds of the paths in use are written, to keep the
  // bring-up short. No group context is in use.
  task automatic load_standby(slot_map_t m, logic [23:0] heads);
    for (int address = 0; address < 8; address++)
      u_spi.write_map_word(address, map_word(m, address));
    for (int h = 0; h < slot_count; h++)
      if (heads[h])
        u_spi.write_map_word(8 + h, map_word(m, 8 + h));
    u_spi.expect_register(3, 16'h0000, 16'h0010, "MAP_WRITE_REFUSED after the map writes");
  endtask

  // the swap takes effect at the next egress frame boundary, which is returned
  task automatic swap_to(slot_map_t m, output longint boundary);
    wait_mid_frame();
    boundary = u_monitor.frame + 1;
    u_spi.swap();
    u_monitor.schedule_swap(m, boundary);
  endtask

  // Release 1.2 leaves LOP on the third frame of equal normal pointers, so the bring-up waits
  // until every slot in use reads present before the runs time their swaps.
  task automatic bring_up();
    logic [15:0] low;
    logic [15:0] high;
    start_sources();
    #200ns;
    trst_n = 1'b1;
    chip_reset();
    do begin
      #20us;
      u_spi.read_register(8'h12, low);
      u_spi.read_register(8'h13, high);
    end while (({high[7:0], low} & ((24'd1 << slot_count) - 24'd1)) != 24'd0);
  endtask

  task automatic expect_justifications(int h, int positive, int negative);
    logic [15:0] value;
    u_spi.read_register(8'h40 + h, value);
    if (value[7:0] != positive || value[15:8] != negative)
      fail($sformatf("EGRESS_JUSTIFICATIONS %0d reads %04h, the line carried %0d positive %0d negative",
                     h, value, positive, negative));
  endtask

  function automatic bit all_started();
    for (int h = 0; h < slot_count; h++)
      if (u_monitor.path_starts[h] == 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Every slot is a single path with low 40 above high 8. Its J1 arrives in egress row 0, after the
  // swap and two bytes after that of the slot before, so every path reaches its hold point of 24
  // and runs from row 0 of the swap frame. Its fill stays between high and low, so every
  // decision is negative. The first, four frames after the NDF, must be sent and counted.
  // In the frame of the second the fabric moves every J1 80 bytes on with an NDF. The J1 that a
  // path expects in row 0 is then missing, the path realigns on the moved J1 and runs again ahead
  // of row 3. It must send NDF 1001 with its new pointer and H3 00, and count nothing.
  localparam int MOVE = 80;

  task automatic test_justification();
    slot_map_t m = single_map();
    longint boundary;
    longint started;
    longint realign_frame;
    int arrival;
    int read_time;
    int write_time;
    longint request_at [SLOTS];
    watchdog_us = 2600;

    for (int h = 0; h < slot_count; h++) begin
      m.low[h] = 40;
      m.high[h] = 8;
      u_monitor.allow_disrupt[h] = 1'b1;
    end
    bring_up();
    fork
      begin
        measure_phase();
        arrival = 20;
        for (int s = 0; s < slot_count; s++) begin
          delays[s] = delay_for(arrival);
          u_source.set_delay(s, delays[s], 2);
          arrival = j1_egress_time(delays[s]) + 2;
        end
      end
      load_standby(m, 24'hFFFFFF);
    join
    swap_to(m, boundary);

    // first start and first justification
    while (!all_started()) begin
      if (u_monitor.frame > boundary + 2) begin
        fail("not every path started within two frames of the swap");
        return;
      end
      @(posedge egr_clk);
    end
    started = u_monitor.path_last_adjust[0];
    for (int h = 1; h < slot_count; h++)
      if (u_monitor.path_last_adjust[h] != started)
        fail($sformatf("path %0d started in frame %0d, path 0 in frame %0d", h, u_monitor.path_last_adjust[h], started));
    wait_frame_time(started + 4, 4 * 90);
    for (int h = 0; h < slot_count; h++)
      if (u_monitor.path_negative[h] != 1 || u_monitor.path_positive[h] != 0)
        fail($sformatf("path %0d with its fill between high and low made %0d positive %0d negative justifications",
                       h, u_monitor.path_positive[h], u_monitor.path_negative[h]));

    // The J1 that a path would read in the next decision frame left the fabric at the last J1
    // time of its slot before then. The fabric takes a new pointer at its frame start, so each
    // request goes in half a frame before the start of the fabric frame that carries that J1.
    realign_frame = started + 8;
    for (int h = 0; h < slot_count; h++) begin
      read_time = offset_time(u_monitor.path_pointer[h]);
      if (u_monitor.path_pointer[h] < 522 || read_time > 150)
        fail($sformatf("path %0d pointer %0d, outside the start of egress row 0", h, u_monitor.path_pointer[h]));
      write_time = j1_egress_time(delays[h]);
      request_at[h] = realign_frame * FRAME_BYTES + write_time - (write_time >= read_time ? FRAME_BYTES : 0)
                    - j1_ingress_time(delays[h]) - FRAME_BYTES / 2;
      delays[h] += MOVE;
      if (j1_egress_time(delays[h]) < read_time + 10 || j1_egress_time(delays[h]) > 200)
        fail($sformatf("the moved J1 of slot %0d arrives at egress byte time %0d", h, j1_egress_time(delays[h])));
    end
    note($sformatf("J1 bytes moved for frame %0d", realign_frame));
    for (int h = 0; h < slot_count; h++) begin
      fork
        automatic int slot = h;
        begin
          wait_frame_time(request_at[slot] / FRAME_BYTES, int'(request_at[slot] % FRAME_BYTES));
          if (u_monitor.frame != request_at[slot] / FRAME_BYTES)
            fail($sformatf("the J1 move of slot %0d was requested late", slot));
          u_source.set_delay(slot, delays[slot], 1);
        end
      join_none
    end

    // every path starts again in the frame of its second decision and does not justify
    wait_frame_time(realign_frame, 4 * 90);
    for (int h = 0; h < slot_count; h++)
      if (u_monitor.path_starts[h] != 2 || u_monitor.path_last_adjust[h] != realign_frame)
        fail($sformatf("path %0d did not start again with an NDF in frame %0d (starts %0d, last %0d)",
                       h, realign_frame, u_monitor.path_starts[h], u_monitor.path_last_adjust[h]));
    wait_frame_time(realign_frame + 1, 5 * 90);
    for (int h = 0; h < slot_count; h++) begin
      if (u_monitor.path_state[h] != u_monitor.PATH_RUN)
        fail($sformatf("path %0d does not run after its realignment", h));
      if (u_monitor.path_positive[h] != 0 || u_monitor.path_negative[h] != 1)
        fail($sformatf("path %0d justified in the frame of its realignment", h));
      expect_justifications(h, u_monitor.path_positive[h], u_monitor.path_negative[h]);
    end
  endtask

  // Paths 0 and 1 have low and high 0, so their hold point is 0 and they never align. Each takes
  // a third J1 and starts its wait again every three frames. Their J1 bytes arrive 60 bytes
  // before and 100 bytes after the egress frame boundary at which the swap provisions them, so
  // outside that stretch one of them always waits with fresh J1 addresses. Path 2, with low 16
  // and high 48, gets its J1 at byte 420 and must run within the one extra frame that the check
  // of one waiting path per fill sweep allows.
  localparam int ALIGNING = 2;

  task automatic test_waiting();
    slot_map_t m = empty_map();
    logic [23:0] heads = 24'h000007;
    longint boundary;
    watchdog_us = 1700;

    for (int s = 0; s < 3; s++)
      add_single(m, s, s);
    for (int h = 0; h < 2; h++) begin
      m.low[h] = 0;
      m.high[h] = 0;
    end
    bring_up();
    measure_phase();

    delays[0] = delay_for(100);
    delays[1] = delay_for(FRAME_BYTES - 60);
    delays[ALIGNING] = delay_for(420);
    for (int s = 0; s < 3; s++)
      u_source.set_delay(s, delays[s], 2);
    load_standby(m, heads);
    swap_to(m, boundary);

    wait_frame_time(boundary + 2, 5 * 90);
    if (u_monitor.path_state[ALIGNING] != u_monitor.PATH_RUN)
      fail($sformatf("path 2 not running two frames after the swap of frame %0d", boundary));
    wait_frame_time(boundary + 3, 5 * 90);
    for (int h = 0; h < 2; h++)
      if (u_monitor.path_starts[h] != 0)
        fail($sformatf("path %0d started with a hold point of 0", h));
  endtask

  // Egress bytes by frame, row, column and slot, framed from the pins on their own so that a run
  // can read them while the monitor is off. Capture starts at the next egress frame boundary.
  localparam int CAPTURE_FRAMES = 4;
  byte unsigned captured [CAPTURE_FRAMES][9][90][SLOTS];
  bit capture_armed = 1'b0;
  int capture_frame = -1;
  bit egress_framed = 1'b0;
  int egress_row = 0;
  int egress_word = 0;

  always @(negedge egr_clk) begin
    if (!rst_n) begin
      egress_framed = 1'b0;
    end else if (!egress_framed && egr_j0j1 && !egr_spe) begin
      egress_framed = 1'b1;
      egress_row = 0;
      egress_word = 16;
    end
    if (egress_framed) begin
      if (egress_row == 0 && egress_word == 0 && capture_armed) begin
        capture_armed = 1'b0;
        capture_frame = 0;
      end
      if (capture_frame >= 0 && capture_frame < CAPTURE_FRAMES)
        for (int lane = 0; lane < 3; lane++)
          captured[capture_frame][egress_row][egress_word / 8][3 * (egress_word % 8) + lane] =
            egr_data[23 - 8*lane -: 8];
      egress_word++;
      if (egress_word == ROW_WORDS) begin
        egress_word = 0;
        egress_row++;
        if (egress_row == 9) begin
          egress_row = 0;
          if (capture_frame >= 0 && capture_frame < CAPTURE_FRAMES)
            capture_frame++;
        end
      end
    end
  end

  task automatic start_capture();
    capture_frame = -1;
    capture_armed = 1'b1;
  endtask

  task automatic wait_capture(int frames);
    while (capture_frame < frames)
      @(posedge egr_clk);
  endtask

  // SPE byte n of a slot, counted from the first byte after H3 in row 3 of captured frame 0
  // (negative n reaches back into rows 0 to 2 of that frame)
  function automatic byte unsigned spe_byte(int slot, int n);
    int window = (n + SPE_BYTES) / SPE_BYTES - 1;
    int offset = n - window * SPE_BYTES;
    int frame_index = window + (offset >= 522 ? 1 : 0);
    int row = (offset >= 522) ? (offset - 522) / 87 : 3 + offset / 87;
    if (frame_index < 0 || frame_index >= CAPTURE_FRAMES) begin
      fail($sformatf("bench: SPE byte %0d lies outside the captured frames", n));
      return 8'h00;
    end
    return captured[frame_index][row][3 + offset % 87][slot];
  endfunction

  // payload of a path k bytes after a J1 that carries this SPE number
  function automatic byte unsigned after_j1(int slot, byte unsigned spe_number, int k);
    return payload(slot, (longint'(spe_number) + 256) * SPE_BYTES + k);
  endfunction

  // entry words, the thresholds of the paths in use and every group context word
  task automatic load_standby_contexts(slot_map_t m, logic [23:0] heads);
    for (int address = 32; address < 40; address++)
      u_spi.write_map_word(address, map_word(m, address));
    load_standby(m, heads);
  endtask

  // the map is loaded and swapped in while the ingress leaves LOP
  task automatic bring_up_swapped(slot_map_t m, logic [23:0] heads, output longint boundary);
    logic [15:0] low;
    logic [15:0] high;
    start_sources();
    #200ns;
    trst_n = 1'b1;
    chip_reset();
    load_standby_contexts(m, heads);
    swap_to(m, boundary);
    do begin
      #20us;
      u_spi.read_register(8'h12, low);
      u_spi.read_register(8'h13, high);
    end while (({high[7:0], low} & ((24'd1 << slot_count) - 24'd1)) != 24'd0);
  endtask

  task automatic wait_running(int head, longint last_frame);
    while (u_monitor.path_state[head] != u_monitor.PATH_RUN) begin
      if (u_monitor.frame > last_frame) begin
        fail($sformatf("path %0d not running by egress frame %0d", head, last_frame));
        return;
      end
      @(posedge egr_clk);
    end
  endtask

  // Every source is a single path. The first map disables the odd egress slots and gives egress
  // slot 23 source 22, so paths 1 to 21 (odd) and 23 align and run with no slot showing them.
  // Three frames after the paths start, the next map puts every egress slot on its own source.
  // The monitor follows a path only from an NDF, and an enable alone sends none, so it is switched
  // off at that boundary and the first two frames of the new map are checked here.
  task automatic test_late_enable();
    slot_map_t hidden = single_map();
    slot_map_t shown = single_map();
    longint boundary;
    logic [15:0] word;
    logic [15:0] second;
    logic [3:0] ndf;
    string cause;
    int pointer;
    byte unsigned spe_number;
    byte unsigned want;
    watchdog_us = 1700;

    for (int e = 1; e < slot_count; e += 2)
      hidden.egress_enable[e] = 1'b0;
    hidden.egress_source[23] = 5'd22;
    hidden.egress_enable[23] = 1'b1;
    delays[23] = 300;
    bring_up_swapped(hidden, 24'hFFFFFF, boundary);
    load_standby(shown, 24'hFFFFFF);
    for (int h = 0; h < slot_count; h += 2)
      wait_running(h, boundary + 6);
    wait_frame_time(u_monitor.frame + 1, 4 * 90);

    wait_mid_frame();
    boundary = u_monitor.frame + 1;
    u_spi.swap();
    start_capture();
    wait_capture(0);
    u_monitor.enabled = 1'b0;
    note($sformatf("egress frame %0d: every slot enabled, monitor off", boundary));
    wait_capture(2);

    for (int e = 0; e < slot_count; e++) begin
      ndf = (e == 23) ? NDF_NEW : NDF_NORMAL;
      cause = (e == 23) ? "moved to a source in no entry before" : (e % 2 == 1) ? "enabled at the swap" :
              "unchanged at the swap";
      word = {captured[0][3][0][e], captured[0][3][1][e]};
      if (word[15:12] != ndf || word[11:10] != 2'b00 || word[9:0] > 782) begin
        fail($sformatf("egress slot %0d, %s, sent H1/H2 %04h in its first row 3, expected its path pointer with NDF %4b",
                       e, cause, word, ndf));
        continue;
      end
      if (captured[0][3][2][e] != 8'h00)
        fail($sformatf("egress slot %0d, %s, sent H3 %02h in its first row 3, expected 00",
                       e, cause, captured[0][3][2][e]));

      // the pointer must find J1, with the path's payload from row 0 column 3 of the new map
      pointer = word[9:0];
      spe_number = spe_byte(e, pointer);
      for (int n = -261; n <= pointer + 16; n++) begin
        want = after_j1(e, spe_number, n - pointer);
        if (spe_byte(e, n) != want) begin
          fail($sformatf("egress slot %0d, %s, sent %02h at SPE byte %0d from its first row 3, expected %02h of its path with pointer %0d",
                         e, cause, spe_byte(e, n), n, want, pointer));
          break;
        end
      end
      second = {captured[1][3][0][e], captured[1][3][1][e]};
      if (second != {NDF_NORMAL, 2'b00, 10'(pointer)} || captured[1][3][2][e] != 8'h00)
        fail($sformatf("egress slot %0d, %s, sent H1/H2/H3 %04h %02h in its second row 3, expected %04h 00",
                       e, cause, second, captured[1][3][2][e], {NDF_NORMAL, 2'b00, 10'(pointer)}));
    end
  endtask

  // member slots of a dropped group, rows 0 to 2 of one captured frame
  task automatic check_dropped(int frame_index, int members [$], int group);
    int row;
    int column;
    foreach (members[i])
      for (int b = 0; b < 3 * 87; b++) begin
        row = b / 87;
        column = 3 + b % 87;
        if (captured[frame_index][row][column][members[i]] != 8'hFF) begin
          fail($sformatf("egress slot %0d sent %02h in row %0d column %0d of the first frame after its group context %0d left use, expected FF from row 0 column 3",
                         members[i], captured[frame_index][row][column][members[i]], row, column, group));
          break;
        end
      end
  endtask

  // Group 2 (sources 1 and 12) and group 5 (sources 9, 4 and 17, head 9, J1 bytes up to 300
  // bytes apart) run. The next map points the members of group 2 at context 6, which is not in
  // use, and the one after it, a frame later, also takes context 5 out of use. Every member slot
  // must send path AIS from row 0 column 3 of the first frame under the map that drops its group,
  // as a disabled slot does. The two drops take effect in consecutive frames, whose boundaries
  // meet the chip's periodic reading of the map at different points.
  task automatic test_unprovision();
    slot_map_t running = empty_map();
    slot_map_t first_dropped;
    slot_map_t both_dropped;
    int changed [5] = '{0, 4, 34, 37, 38};
    longint boundary;
    watchdog_us = 1500;

    add_group(running, 5, '{9, 4, 17}, '{9, 4, 17});
    add_group(running, 2, '{1, 12}, '{1, 12});
    first_dropped = running;
    first_dropped.source_group[1] = 3'd6;
    first_dropped.source_group[12] = 3'd6;
    first_dropped.group_members[6] = running.group_members[2];
    first_dropped.group_head[6] = 5'd1;
    first_dropped.group_in_use[2] = 1'b0;
    both_dropped = first_dropped;
    both_dropped.group_in_use[5] = 1'b0;
    delays[9] = 200;
    delays[4] = 350;
    delays[17] = 500;
    delays[1] = 260;
    delays[12] = 360;
    bring_up_swapped(running, 24'h000202, boundary);
    load_standby_contexts(first_dropped, 24'h000202);
    wait_running(9, boundary + 6);
    wait_running(1, boundary + 6);

    swap_to(first_dropped, boundary);
    start_capture();
    wait_capture(0);

    // the standby map is the running one again, so only the words that differ are written
    foreach (changed[i])
      u_spi.write_map_word(changed[i], map_word(both_dropped, changed[i]));
    if (u_monitor.row > 7) begin
      fail("bench: the second swap cannot reach the frame after the first");
      return;
    end
    u_spi.swap();
    u_monitor.schedule_swap(both_dropped, boundary + 1);
    wait_capture(2);
    check_dropped(0, '{1, 12}, 2);
    check_dropped(1, '{9, 4, 17}, 5);
  endtask

  // Group 3 takes sources 21, 0 and 9 (head 21) on the egress slots of the same numbers, with J1
  // bytes 200, 0 and 100 bytes after that of slot 0. An NDF on slot 21 moves its J1 40 bytes
  // earlier, so the first J1 flag out of place is read 40 bytes before the egress pointer. From
  // the next byte every member slot must send FF, slot 0 too, although its byte of that round
  // leaves first.
  localparam int J1_MOVE = 40;

  task automatic test_stop_timing();
    slot_map_t m = empty_map();
    int members [3] = '{21, 0, 9};
    longint boundary;
    int pointer;
    int misplaced = -1;
    int j1_at;
    byte unsigned spe_number;
    bit moved;
    watchdog_us = 1800;

    add_group(m, 3, '{21, 0, 9}, '{21, 0, 9});
    delays[0] = 150;
    delays[9] = 250;
    delays[21] = 350;
    u_monitor.allow_disrupt[21] = 1'b1;
    bring_up_swapped(m, 24'h200000, boundary);
    wait_running(21, boundary + 6);
    pointer = u_monitor.path_pointer[21];

    // the move goes in one frame into the capture, so its J1 falls in window 1 or 2
    start_capture();
    wait_capture(1);
    u_source.set_delay(21, delays[21] - J1_MOVE, 1);
    wait_capture(CAPTURE_FRAMES);

    for (int k = 1; k <= 2 && misplaced < 0; k++) begin
      j1_at = pointer + k * SPE_BYTES;
      spe_number = spe_byte(21, j1_at - SPE_BYTES) + 1;
      moved = 1'b1;
      for (int j = 1; j <= 4; j++)
        if (spe_byte(21, j1_at - J1_MOVE - j) != after_j1(21, spe_number, -j))
          moved = 1'b0;
      if (moved)
        misplaced = j1_at - J1_MOVE;
    end
    if (misplaced < 0) begin
      fail($sformatf("the J1 of slot 21 moved %0d bytes earlier was not seen ahead of pointer %0d", J1_MOVE, pointer));
      return;
    end
    note($sformatf("slot 21 J1 out of place at SPE byte %0d of the capture, pointer %0d", misplaced, pointer));

    foreach (members[i])
      for (int n = misplaced + 1; n <= misplaced + 16; n++)
        if (spe_byte(members[i], n) != 8'hFF) begin
          fail($sformatf("egress slot %0d sent %02h %0d bytes after the J1 of slot 21 out of place, expected FF from its next byte",
                         members[i], spe_byte(members[i], n), n - misplaced));
          break;
        end
  endtask

  // Group 0 takes sources 2, 10 and 18 with head 10 on the egress slots of the same numbers, first
  // on slot 2, and every other slot is a single path. Egress slot 18 is disabled and no other entry
  // takes source 18, so that member is never shown. Its J1 comes 200 bytes after that of slot 2. An
  // NDF on slot 18 moves its J1 40 bytes earlier, so its first flag out of place is read 40 bytes
  // before the egress pointer. Slots 2 and 10 must send FF from the next byte, the context must
  // raise its J1 mismatch alarm, and the group must align again.
  localparam int HIDDEN_HEAD = 10;
  localparam int HIDDEN_MEMBER = 18;

  task automatic test_hidden_member();
    slot_map_t m = single_map();
    int members [3] = '{2, 10, 18};
    int shown [2] = '{2, 10};
    longint boundary;
    longint move_frame;
    int pointer;
    int misplaced = -1;
    byte unsigned moved_number;
    byte unsigned want;
    watchdog_us = 1900;

    add_group(m, 0, '{2, 10, 18}, '{2, 10, 18});
    foreach (members[i])
      m.source_head[members[i]] = 5'(HIDDEN_HEAD);
    m.group_head[0] = 5'(HIDDEN_HEAD);
    m.egress_enable[HIDDEN_MEMBER] = 1'b0;
    delays[2] = 150;
    delays[10] = 250;
    delays[18] = 350;
    u_monitor.allow_disrupt[HIDDEN_HEAD] = 1'b1;
    bring_up_swapped(m, 24'hFBFFFB, boundary);
    wait_running(HIDDEN_HEAD, boundary + 6);
    pointer = u_monitor.path_pointer[HIDDEN_HEAD];
    u_spi.expect_register(8'h17, 16'h0100, 16'hFFFF, "GROUP_STATUS while group 0 runs");

    // The fabric takes the move at its next frame start, so the moved J1 carries SPE number
    // frame + 5. The request is made away from the frame start to keep that exact.
    start_capture();
    wait_capture(1);
    while (u_source.row < 1 || u_source.row > 7)
      @(posedge ing_clk);
    moved_number = 8'(u_source.frame + 5);
    move_frame = u_monitor.frame;
    u_source.set_delay(HIDDEN_MEMBER, delays[HIDDEN_MEMBER] - J1_MOVE, 1);
    wait_capture(CAPTURE_FRAMES);

    // first flag out of place, 40 bytes ahead of the shown J1 of the same number
    for (int k = 0; k <= 2 && misplaced < 0; k++)
      if (spe_byte(2, pointer + k * SPE_BYTES) == 8'(moved_number - 1))
        misplaced = pointer + (k + 1) * SPE_BYTES - J1_MOVE;
    if (misplaced < 0) begin
      fail($sformatf("egress slot 2 sent no J1 with SPE number %0d at pointer %0d in the capture",
                     8'(moved_number - 1), pointer));
      return;
    end
    note($sformatf("slot 18 J1 out of place at SPE byte %0d of the capture, pointer %0d", misplaced, pointer));

    foreach (shown[i]) begin
      for (int n = misplaced - 4; n <= misplaced; n++) begin
        want = after_j1(shown[i], moved_number, n - misplaced - J1_MOVE);
        if (spe_byte(shown[i], n) != want) begin
          fail($sformatf("egress slot %0d sent %02h %0d bytes before the J1 of hidden slot 18 out of place, expected payload %02h",
                         shown[i], spe_byte(shown[i], n), misplaced - n, want));
          break;
        end
      end
      for (int n = misplaced + 1; n <= misplaced + J1_MOVE; n++)
        if (spe_byte(shown[i], n) != 8'hFF) begin
          fail($sformatf("egress slot %0d sent %02h %0d bytes after the J1 of hidden slot 18 out of place, expected FF from its next byte",
                         shown[i], spe_byte(shown[i], n), n - misplaced));
          break;
        end
    end

    // alarm and a new alignment
    wait_frame_time(move_frame + 4, 4 * 90);
    u_spi.expect_register(8'h17, 16'h0101, 16'hFFFF, "GROUP_STATUS four frames after the J1 move of hidden slot 18");
    if (u_monitor.path_starts[HIDDEN_HEAD] != 2 || u_monitor.path_state[HIDDEN_HEAD] != u_monitor.PATH_RUN)
      fail($sformatf("group 0 not aligned again four frames after the J1 move of hidden slot 18 (starts %0d)",
                     u_monitor.path_starts[HIDDEN_HEAD]));
    else
      note($sformatf("group 0 runs again with pointer %0d", u_monitor.path_pointer[HIDDEN_HEAD]));
    wait_frame_time(u_monitor.frame + 1, 4 * 90);
  endtask

  // Every slot is a single path and egress slot 13 alone is disabled, so path 13 runs unseen.
  // Slot 14 carries its J1 in the same ingress word, so path 13 starts with the pointer that path
  // 14 shows. An NDF on slot 13 moves its J1 40 bytes earlier, and path 13 must realign on it while
  // unseen. Eight frames later the same map with slot 13 enabled must show the new pointer with NDF
  // 0110 and the path's payload under it, and no stop. The monitor follows a path only from an NDF,
  // so it is switched off at that boundary as in late_enable.
  localparam int HIDDEN_SINGLE = 13;
  localparam int TWIN_SINGLE = 14;
  localparam int SHOWN_FRAMES = 2;

  task automatic test_hidden_single();
    slot_map_t hidden = single_map();
    slot_map_t shown = single_map();
    longint boundary;
    int moved_pointer;
    int pointer;
    logic [15:0] word;
    byte unsigned spe_number;
    byte unsigned want;
    watchdog_us = 2400;

    hidden.egress_enable[HIDDEN_SINGLE] = 1'b0;
    delays[TWIN_SINGLE] = delays[HIDDEN_SINGLE];
    bring_up_swapped(hidden, 24'hFFFFFF, boundary);
    load_standby(shown, 24'hFFFFFF);
    for (int h = 0; h < slot_count; h++)
      if (h != HIDDEN_SINGLE)
        wait_running(h, boundary + 6);
    moved_pointer = (u_monitor.path_pointer[TWIN_SINGLE] + SPE_BYTES - J1_MOVE) % SPE_BYTES;
    u_source.set_delay(HIDDEN_SINGLE, delays[HIDDEN_SINGLE] - J1_MOVE, 1);
    note($sformatf("slot %0d J1 moved %0d bytes earlier, twin path %0d pointer %0d", HIDDEN_SINGLE, J1_MOVE,
                   TWIN_SINGLE, u_monitor.path_pointer[TWIN_SINGLE]));

    wait_frame_time(u_monitor.frame + 8, 4 * 90);
    wait_mid_frame();
    boundary = u_monitor.frame + 1;
    u_spi.swap();
    start_capture();
    wait_capture(0);
    u_monitor.enabled = 1'b0;
    note($sformatf("egress frame %0d: slot %0d enabled, monitor off", boundary, HIDDEN_SINGLE));
    wait_capture(SHOWN_FRAMES);

    // The realigned path starts when the fill of its moved J1 reaches the hold point, read from a
    // synchronised pointer, so its pointer may lie one byte either side of the twin's less 40.
    word = {captured[0][3][0][HIDDEN_SINGLE], captured[0][3][1][HIDDEN_SINGLE]};
    pointer = word[9:0];
    if (word[15:10] != {NDF_NORMAL, 2'b00} || pointer < moved_pointer - 1 || pointer > moved_pointer + 1) begin
      fail($sformatf("egress slot %0d sent H1/H2 %04h in its first row 3 after its enable, expected NDF 0110 with pointer %0d (one byte either way)",
                     HIDDEN_SINGLE, word, moved_pointer));
      pointer = moved_pointer;
    end else begin
      note($sformatf("egress slot %0d shows pointer %0d", HIDDEN_SINGLE, pointer));
    end
    for (int f = 0; f < SHOWN_FRAMES; f++) begin
      word = {captured[f][3][0][HIDDEN_SINGLE], captured[f][3][1][HIDDEN_SINGLE]};
      if ((f > 0 && word != {NDF_NORMAL, 2'b00, 10'(pointer)}) || captured[f][3][2][HIDDEN_SINGLE] != 8'h00)
        fail($sformatf("egress slot %0d sent H1/H2/H3 %04h %02h in row 3 of frame %0d after its enable, expected %04h 00",
                       HIDDEN_SINGLE, word, captured[f][3][2][HIDDEN_SINGLE], f, {NDF_NORMAL, 2'b00, 10'(pointer)}));
    end

    // payload from row 0 column 3 of the first frame to the end of the capture
    spe_number = spe_byte(HIDDEN_SINGLE, pointer);
    for (int n = -261; n < (SHOWN_FRAMES - 1) * SPE_BYTES + 522; n++) begin
      want = after_j1(HIDDEN_SINGLE, spe_number, n - pointer);
      if (spe_byte(HIDDEN_SINGLE, n) != want) begin
        fail($sformatf("egress slot %0d sent %02h at SPE byte %0d after its enable, expected %02h of its path with pointer %0d",
                       HIDDEN_SINGLE, spe_byte(HIDDEN_SINGLE, n), n, want, pointer));
        break;
      end
    end
  endtask

  // Two groups run beside single paths, each with a member that no egress slot shows. Group 0
  // takes sources 2, 10 and 18 (head 10, first on slot 2), and group 1 sources 5, 13 and 21
  // (head 13, first on slot 5). Egress slots 18 and 21 are disabled, and sources 18 and 21 carry
  // the latest J1 of their groups. Source 18 first takes an increment and a decrement, which leave
  // its J1 783 payload bytes apart, so group 0 must keep running with no alarm. Its
  // INGRESS_POINTER_EVENTS must read 0x0000 before them, 0x0101 after them and 0x0000 when read
  // again, since a read clears both counts. An NDF then moves
  // its J1 40 bytes later, so its flag is missing under the egress pointer. From the next byte
  // slots 2 and 10 must send FF, the context must raise its J1 mismatch alarm, and the group must
  // align again. Group 1 has low 40 above high 8, so it makes a negative justification every
  // fourth frame, and it starts within three bytes of the H3. Its pointer steps down to 0, and
  // the decrement after that reads the J1 byte of every member in H3, source 21 included. Group 1
  // must run through the whole test with no alarm.
  localparam int LATE_HEAD = 10;
  localparam int LATE_MEMBER = 18;
  localparam int WALK_HEAD = 13;
  localparam int WALK_MEMBER = 21;
  localparam int LATE_MOVE = 40;

  task automatic test_hidden_moves();
    slot_map_t m = single_map();
    int late_members [3] = '{2, 10, 18};
    int walk_members [3] = '{5, 13, 21};
    int shown [2] = '{2, 10};
    longint boundary;
    longint move_frame;
    longint walk_start;
    longint walk_end;
    int pointer;
    int walk_pointer;
    int missing = -1;
    byte unsigned moved_number;
    byte unsigned want;
    watchdog_us = 2700;

    add_group(m, 0, '{2, 10, 18}, '{2, 10, 18});
    add_group(m, 1, '{5, 13, 21}, '{5, 13, 21});
    foreach (late_members[i])
      m.source_head[late_members[i]] = 5'(LATE_HEAD);
    foreach (walk_members[i])
      m.source_head[walk_members[i]] = 5'(WALK_HEAD);
    m.group_head[0] = 5'(LATE_HEAD);
    m.group_head[1] = 5'(WALK_HEAD);
    m.egress_enable[LATE_MEMBER] = 1'b0;
    m.egress_enable[WALK_MEMBER] = 1'b0;
    m.low[WALK_HEAD] = 40;
    m.high[WALK_HEAD] = 8;
    delays[2] = 150;
    delays[10] = 250;
    delays[18] = 350;
    delays[5] = 559;
    delays[13] = 659;
    delays[21] = 760;
    bring_up_swapped(m, 24'hDBFFDB, boundary);
    wait_running(LATE_HEAD, boundary + 6);
    wait_running(WALK_HEAD, boundary + 6);
    pointer = u_monitor.path_pointer[LATE_HEAD];
    walk_start = u_monitor.path_last_adjust[WALK_HEAD];
    walk_pointer = u_monitor.path_pointer[WALK_HEAD];
    walk_end = walk_start + 4 * (walk_pointer + 1);
    note($sformatf("group 0 runs with pointer %0d, group 1 with pointer %0d from egress frame %0d",
                   pointer, walk_pointer, walk_start));
    if (walk_pointer > 3) begin
      fail($sformatf("bench: group 1 started with pointer %0d, too far from 0 for its decrements to reach H3", walk_pointer));
      walk_end = walk_start;
    end
    u_spi.expect_register(8'h17, 16'h0300, 16'hFFFF, "GROUP_STATUS while groups 0 and 1 run");
    u_spi.expect_register(8'h20 + LATE_MEMBER, 16'h0000, 16'hFFFF,
                          $sformatf("INGRESS_POINTER_EVENTS of slot %0d before its justifications", LATE_MEMBER));

    // upstream increment, then decrement, on the hidden member, checked once the J1 after both is read
    while (u_source.row < 1 || u_source.row > 7)
      @(posedge ing_clk);
    u_source.justify(LATE_MEMBER, 1);
    wait_source(u_source.frame + 1, 1);
    u_source.justify(LATE_MEMBER, -1);
    wait_source(u_source.frame + 2, 1);
    u_spi.expect_register(8'h20 + LATE_MEMBER, 16'h0101, 16'hFFFF,
                          $sformatf("INGRESS_POINTER_EVENTS of hidden slot %0d after its justifications", LATE_MEMBER));
    // that read cleared both counts, and slot 18 takes no justification before the next
    u_spi.expect_register(8'h20 + LATE_MEMBER, 16'h0000, 16'hFFFF,
                          $sformatf("INGRESS_POINTER_EVENTS of hidden slot %0d read again", LATE_MEMBER));
    u_spi.expect_register(8'h17, 16'h0300, 16'hFFFF,
                          $sformatf("GROUP_STATUS after the justifications of hidden slot %0d", LATE_MEMBER));

    // the monitor judges a stop at the next H1/H2, so disruption is allowed only after it
    wait_frame_time(u_monitor.frame, 4 * 90);
    if (u_monitor.path_starts[LATE_HEAD] != 1 || u_monitor.path_state[LATE_HEAD] != u_monitor.PATH_RUN)
      fail($sformatf("group 0 aligned again after the justifications of hidden slot %0d (starts %0d)",
                     LATE_MEMBER, u_monitor.path_starts[LATE_HEAD]));
    if (u_monitor.path_pointer[LATE_HEAD] != pointer)
      fail($sformatf("group 0 pointer %0d after the justifications of hidden slot %0d, %0d before",
                     u_monitor.path_pointer[LATE_HEAD], LATE_MEMBER, pointer));

    // The fabric takes the move at its next frame start, so the J1 that goes missing carries SPE
    // number frame + 5. The capture starts at the next egress frame boundary and holds that J1 in
    // its first or second window.
    u_monitor.allow_disrupt[LATE_HEAD] = 1'b1;
    while (u_source.row < 1 || u_source.row > 7)
      @(posedge ing_clk);
    moved_number = 8'(u_source.frame + 5);
    move_frame = u_monitor.frame;
    u_source.set_delay(LATE_MEMBER, delays[LATE_MEMBER] + LATE_MOVE, 1);
    start_capture();
    wait_capture(2);

    // first missing flag, under the shown J1 of the same number
    for (int k = 0; k <= 1 && missing < 0; k++)
      if (spe_byte(2, pointer + k * SPE_BYTES) == moved_number)
        missing = pointer + k * SPE_BYTES;
    if (missing < 0) begin
      fail($sformatf("egress slot 2 sent no J1 with SPE number %0d at pointer %0d in the capture", moved_number, pointer));
      return;
    end
    note($sformatf("slot %0d J1 missing at SPE byte %0d of the capture, pointer %0d", LATE_MEMBER, missing, pointer));

    foreach (shown[i]) begin
      for (int n = missing - 4; n <= missing; n++) begin
        want = after_j1(shown[i], moved_number, n - missing);
        if (spe_byte(shown[i], n) != want) begin
          fail($sformatf("egress slot %0d sent %02h %0d bytes before the missing J1 of hidden slot %0d, expected payload %02h",
                         shown[i], spe_byte(shown[i], n), missing - n, LATE_MEMBER, want));
          break;
        end
      end
      for (int n = missing + 1; n <= missing + LATE_MOVE; n++)
        if (spe_byte(shown[i], n) != 8'hFF) begin
          fail($sformatf("egress slot %0d sent %02h %0d bytes after the missing J1 of hidden slot %0d, expected FF from its next byte",
                         shown[i], spe_byte(shown[i], n), n - missing, LATE_MEMBER));
          break;
        end
    end

    // alarm of group 0 alone and a new alignment
    wait_frame_time(move_frame + 4, 4 * 90);
    u_spi.expect_register(8'h17, 16'h0301, 16'hFFFF,
                          $sformatf("GROUP_STATUS four frames after the J1 move of hidden slot %0d", LATE_MEMBER));
    if (u_monitor.path_starts[LATE_HEAD] != 2 || u_monitor.path_state[LATE_HEAD] != u_monitor.PATH_RUN)
      fail($sformatf("group 0 not aligned again four frames after the J1 move of hidden slot %0d (starts %0d)",
                     LATE_MEMBER, u_monitor.path_starts[LATE_HEAD]));
    else
      note($sformatf("group 0 runs again with pointer %0d", u_monitor.path_pointer[LATE_HEAD]));

    // group 1 past its decrement from pointer 0
    wait_frame_time(walk_end + 1, 4 * 90);
    if (u_monitor.path_starts[WALK_HEAD] != 1 || u_monitor.path_state[WALK_HEAD] != u_monitor.PATH_RUN)
      fail($sformatf("group 1 did not run through its decrements (starts %0d)", u_monitor.path_starts[WALK_HEAD]));
    else if (u_monitor.path_pointer[WALK_HEAD] != 782 || u_monitor.path_last_adjust[WALK_HEAD] != walk_end)
      fail($sformatf("group 1 pointer %0d after %0d negative justifications, the last in egress frame %0d, expected 782 from frame %0d",
                     u_monitor.path_pointer[WALK_HEAD], u_monitor.path_negative[WALK_HEAD],
                     u_monitor.path_last_adjust[WALK_HEAD], walk_end));
    else
      note($sformatf("group 1 took pointer 0 to 782 in egress frame %0d", walk_end));
    u_spi.expect_register(8'h17, 16'h0300, 16'hFFFF, "GROUP_STATUS at the end");
    u_spi.expect_register(8'h16, 16'h0000, 16'hFFFF, "GROUP_ALARM at the end");
    expect_justifications(LATE_HEAD, u_monitor.path_positive[LATE_HEAD], u_monitor.path_negative[LATE_HEAD]);
    expect_justifications(WALK_HEAD, u_monitor.path_positive[WALK_HEAD], u_monitor.path_negative[WALK_HEAD]);
  endtask

  task automatic wait_source(longint frame, int row);
    while (u_source.frame < frame || (u_source.frame == frame && u_source.row < row))
      @(posedge ing_clk);
  endtask

  // Slot 4 runs as a single path beside slots 3 and 5. Its H1/H2 carry six INVALID words (normal
  // NDF, value above 782) and then three normal words with a value that differs from the pointer
  // in its two low bits. The first two of these are NEW frames that count as INVALID or NEW, and
  // the second is the eighth such frame, which takes the slot to LOP. The third is the third
  // consecutive NEW with the same value and must take the slot back to NORM. Its path must then
  // start again before the H2 of the frame in which two more NEW frames would end LOP. The map is
  // loaded during the INVALID frames, which leave the pointer as it is.
  localparam int LOP_SLOT = 4;

  task automatic test_lop_exit();
    slot_map_t m = empty_map();
    string frame_kind [4] = '{"sixth INVALID", "first NEW", "second NEW", "third NEW"};
    bit lop_expected [4] = '{0, 0, 1, 0};
    longint boundary;
    longint first;
    int pointer;
    int starts;
    logic [15:0] lop;
    logic [15:0] ais;
    watchdog_us = 2400;

    for (int s = LOP_SLOT - 1; s <= LOP_SLOT + 1; s++)
      add_single(m, s, s);
    bring_up();
    pointer = delays[LOP_SLOT] % SPE_BYTES;
    delays[LOP_SLOT] += (pointer ^ 3) - pointer;
    first = u_source.frame + 1;
    wait_source(first - 1, 1);
    u_source.mode[LOP_SLOT] = u_source.SEND_INVALID;
    note($sformatf("slot %0d: pointer %0d, INVALID from source frame %0d, NEW %0d from frame %0d", LOP_SLOT,
                   pointer, first, delays[LOP_SLOT] % SPE_BYTES, first + 6));
    u_monitor.allow_disrupt[LOP_SLOT] = 1'b1;
    load_standby(m, 24'h000038);
    swap_to(m, boundary);
    while (u_monitor.path_state[LOP_SLOT] != u_monitor.PATH_RUN)
      @(posedge egr_clk);
    starts = u_monitor.path_starts[LOP_SLOT];

    // NEW words from frame first + 6, state read in row 5 of each frame
    for (int k = 5; k <= 8; k++) begin
      wait_source(first + k, 1);
      if (u_source.frame != first + k)
        fail($sformatf("source frame %0d reached late", first + k));
      if (k == 5) begin
        u_source.mode[LOP_SLOT] = u_source.SEND_POINTER;
        u_source.set_delay(LOP_SLOT, delays[LOP_SLOT], 0);
      end
      wait_source(first + k, 5);
      u_spi.read_register(8'h12, lop);
      u_spi.read_register(8'h10, ais);
      if (lop[LOP_SLOT] !== lop_expected[k - 5] || ais[LOP_SLOT] !== 1'b0)
        fail($sformatf("slot %0d after its %s frame (source frame %0d): INGRESS_LOP %b INGRESS_AIS %b, expected %s",
                       LOP_SLOT, frame_kind[k - 5], first + k, lop[LOP_SLOT], ais[LOP_SLOT],
                       lop_expected[k - 5] ? "LOP" : "NORM"));
    end

    // path back with its new pointer
    while (u_monitor.path_starts[LOP_SLOT] == starts) begin
      if (u_source.frame > first + 10 || (u_source.frame == first + 10 && u_source.row >= 3)) begin
        fail($sformatf("path %0d did not start again before the H2 of source frame %0d, two frames after its third NEW frame",
                       LOP_SLOT, first + 10));
        return;
      end
      @(posedge egr_clk);
    end
    while (u_monitor.path_state[LOP_SLOT] != u_monitor.PATH_RUN)
      @(posedge egr_clk);
    u_monitor.allow_disrupt[LOP_SLOT] = 1'b0;
    wait_frame_time(u_monitor.frame + 1, 4 * 90);
    for (int h = LOP_SLOT - 1; h <= LOP_SLOT + 1; h++)
      if (u_monitor.path_state[h] != u_monitor.PATH_RUN)
        fail($sformatf("path %0d not running at the end", h));
  endtask

  // Eight groups, each in its own context, with their J1 bytes spread over the frame. Skews of
  // 380 to 382 bytes, one of them with the later member at the head, must align and run without
  // a skew alarm. Skews of 385, 387 and 398 bytes (385 the other way round) must raise the skew
  // alarm and never run. Group 0 has three members, with the middle one 191 bytes after the
  // first. The groups align once after the swap, and again after a datapath reset with ing_clk
  // moved by 1.37 core periods, so that the J1 bytes meet the fill sweep at other phases.
  int skew [8] = '{382, 381, 380, -382, 387, 398, 382, 385};
  int skew_head [8];
  string skew_members [8];

  task automatic check_skew_groups(longint boundary, string event_name);
    logic [15:0] alarm;
    logic [15:0] status;
    bit aligns;
    wait_frame_time(boundary + 4, 4 * 90);
    u_spi.read_register(8'h16, alarm);
    u_spi.read_register(8'h17, status);
    for (int g = 0; g < 8; g++) begin
      aligns = skew[g] >= -382 && skew[g] <= 382;
      if (aligns && u_monitor.path_state[skew_head[g]] != u_monitor.PATH_RUN)
        fail($sformatf("group %0d (%s, J1 skew %0d bytes) not running four frames after the %s",
                       g, skew_members[g], skew[g], event_name));
      if (!aligns && u_monitor.path_starts[skew_head[g]] != 0)
        fail($sformatf("group %0d (%s, J1 skew %0d bytes) started", g, skew_members[g], skew[g]));
      if (alarm[g] == aligns)
        fail($sformatf("group %0d (%s, J1 skew %0d bytes): skew alarm %b in GROUP_ALARM %04h four frames after the %s",
                       g, skew_members[g], skew[g], alarm[g], alarm, event_name));
      if (status[8 + g] != aligns)
        fail($sformatf("group %0d (%s, J1 skew %0d bytes): running bit %b in GROUP_STATUS %04h four frames after the %s",
                       g, skew_members[g], skew[g], status[8 + g], status, event_name));
    end
    if (alarm[15:8] != 0 || status[7:0] != 0)
      fail($sformatf("fill or J1 mismatch alarms after the %s: GROUP_ALARM %04h GROUP_STATUS %04h",
                     event_name, alarm, status));
  endtask

  task automatic test_skew_limit();
    slot_map_t m = empty_map();
    int base [8] = '{40, 200, 330, 480, 620, 760, 120, 560};
    int sources [$];
    logic [23:0] heads = '0;
    longint boundary;
    watchdog_us = 2300;

    for (int g = 0; g < 8; g++) begin
      if (g == 0)
        sources = '{0, 1, 2};
      else
        sources = '{2 * g + 1, 2 * g + 2};
      add_group(m, g, sources, sources);
      skew_head[g] = sources[0];
      heads[sources[0]] = 1'b1;
      delays[sources[0]] = base[g] + (skew[g] < 0 ? -skew[g] : 0);
      delays[sources[$]] = base[g] + (skew[g] > 0 ? skew[g] : 0);
      if (g == 0)
        delays[1] = base[g] + skew[g] / 2;
      skew_members[g] = (g == 0) ? "slots 0, 1 and 2" : $sformatf("slots %0d and %0d", sources[0], sources[1]);
    end
    bring_up();
    for (int g = 0; g < 8; g++)
      u_spi.write_map_word(32 + g, map_word(m, 32 + g));
    load_standby(m, heads);
    swap_to(m, boundary);
    check_skew_groups(boundary, "swap");

    // again at another phase
    ing_delay_ns = 1.37 * core_period_ns;
    fork
      u_spi.write_register(1, 16'h0002);
      begin
        @(u_spi.last_bits);
        u_monitor.restart(1'b0);
      end
    join
    #20us;
    u_spi.write_register(1, 16'h0000);
    while (!u_monitor.synced)
      @(posedge egr_clk);
    check_skew_groups(u_monitor.frame, "datapath reset");
  endtask

  // The TAP sees what a board with no JTAG master gives it: trst_n high from power-up and tck
  // idle. The TAP driver clocks it only to leave it in a test state, and rst_n must then bring the
  // chip up. The first state is SCAN_MODE, entered while rst_n is low from power-up, after which
  // one frame of egress in path AIS is checked. The second is an MBIST start, after which tck
  // stops one edge after Update-DR, before the TAP has seen the core's acknowledge. Paths must
  // then run after the usual bring-up.
  task automatic tap_clock(bit on);
    @(negedge tap_tck);
    tap_clock_on = on;
  endtask

  // The first row 0 after rst_n is checked here, with the monitor off, so that a chip still in
  // a test state fails on one line. The monitor takes over at the next frame marker.
  bit egress_wait_over;

  task automatic release_reset(string tap_state, output bit started);
    logic [23:0] want;
    logic [15:0] status;
    rst_n = 1'b0;
    u_monitor.restart(1'b1);
    u_monitor.enabled = 1'b0;
    #200ns;
    @(posedge core_clk);
    #1ns;
    rst_n = 1'b1;
    u_spi.registers_reset();

    egress_wait_over = 1'b0;
    fork
      begin
        #20us;
        egress_wait_over = 1'b1;
      end
    join_none
    @(negedge egr_clk or posedge egress_wait_over);
    while (!egress_wait_over && egr_data == '0 && !egr_spe && !egr_j0j1)
      @(negedge egr_clk or posedge egress_wait_over);
    started = !egress_wait_over;
    for (int w = 0; w <= 16 && started; w++) begin
      want = (w < 8) ? 24'hF6F6F6 : (w < 16) ? 24'h282828 : 24'h010101;
      if (egress_wait_over || egr_data !== want || egr_spe !== 1'b0 || egr_j0j1 !== (w == 16)
          || egr_par !== odd_parity(egr_data, egr_spe, egr_j0j1)) begin
        u_spi.read_register(3, status);
        fail($sformatf("egress word %0d after rst_n with the TAP left in %s: %06h spe %b j0j1 %b par %b, expected %06h of row 0 (STATUS %04h)",
                       w, tap_state, egr_data, egr_spe, egr_j0j1, egr_par, want, status));
        started = 1'b0;
      end
      if (w < 16)
        @(negedge egr_clk or posedge egress_wait_over);
    end
    if (egress_wait_over && !started) begin
      u_spi.read_register(3, status);
      fail($sformatf("no egress word within 20 us of rst_n with the TAP left in %s (STATUS %04h)", tap_state, status));
    end
    if (started) begin
      u_monitor.expect_restart = 1'b0;
      u_monitor.enabled = 1'b1;
    end
  endtask

  task automatic expect_traffic(slot_map_t m, logic [23:0] heads, string tap_state);
    logic [15:0] low;
    logic [15:0] high;
    longint boundary;
    u_spi.expect_register(3, 16'h0000, 16'h0080, $sformatf("DATAPATH_IN_RESET with the TAP left in %s", tap_state));
    for (int i = 0; i < 60; i++) begin
      #20us;
      u_spi.read_register(8'h12, low);
      u_spi.read_register(8'h13, high);
      if (({high[7:0], low} & heads) == 24'd0)
        break;
    end
    if (({high[7:0], low} & heads) != 24'd0) begin
      fail($sformatf("INGRESS_LOP %02h%04h 1.2 ms after rst_n with the TAP left in %s", high[7:0], low, tap_state));
      return;
    end
    load_standby(m, heads);
    swap_to(m, boundary);
    wait_frame_time(boundary + 3, 4 * 90);
    for (int h = 0; h < slot_count; h++)
      if (heads[h] && u_monitor.path_state[h] != u_monitor.PATH_RUN)
        fail($sformatf("path %0d not running three frames after the swap with the TAP left in %s", h, tap_state));
  endtask

  task automatic test_tap_powerup();
    slot_map_t m = empty_map();
    logic [23:0] heads = 24'h000007;
    logic [11:0] captured;
    bit started;
    tap_connected = 1'b1;
    watchdog_us = 1700;

    for (int s = 0; s < 3; s++)
      add_single(m, s, s);
    start_sources();
    tap_clock(1'b1);
    u_tap.reset_tap();
    u_tap.instruction(4'b1001);
    tap_clock(1'b0);
    release_reset("SCAN_MODE", started);
    if (started) begin
      u_spi.expect_register(3, 16'h0000, 16'h0080, "DATAPATH_IN_RESET with the TAP left in SCAN_MODE");
      while (!u_monitor.synced)
        @(posedge egr_clk);
      wait_frame_time(u_monitor.frame + 1, 10);
    end

    note("MBIST start, then tck stops");
    u_monitor.enabled = 1'b0;
    tap_clock(1'b1);
    u_tap.reset_tap();
    u_tap.instruction(4'b1000);
    u_tap.mbist_command(3'b111, 1'b1, captured);
    tap_clock(1'b0);
    #5us;
    u_spi.expect_register(3, 16'h0080, 16'h0080, "DATAPATH_IN_RESET in the MBIST run");
    release_reset("an MBIST start", started);
    if (started)
      expect_traffic(m, heads, "an MBIST start");
  endtask

  initial begin
    realtime period;
    build_payload();
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("period_ns=%f", period)) begin
      if (period > 9.0 && period < 10.3)
        core_period_ns = period;
    end
    core_high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    u_monitor.egress_period_ns = 2 * core_period_ns;
    for (int s = 0; s < slot_count; s++)
      delays[s] = 120 + 27 * s;
    note($sformatf("test %s", test_name));
    case (test_name)
      "justification": test_justification();
      "waiting":       test_waiting();
      "lop_exit":      test_lop_exit();
      "skew_limit":    test_skew_limit();
      "tap_powerup":   test_tap_powerup();
      "late_enable":   test_late_enable();
      "unprovision":   test_unprovision();
      "stop_timing":   test_stop_timing();
      "hidden_member": test_hidden_member();
      "hidden_single": test_hidden_single();
      "hidden_moves":  test_hidden_moves();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #1ns;
    #(watchdog_us * 1us);
    fail($sformatf("watchdog after %0.0f us", watchdog_us));
    finish_run();
  end

endmodule
