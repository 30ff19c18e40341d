module ptr_gen (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_enable,
  input  logic             egress_clock,

  output logic [3:0]       reader_row,
  output logic [9:0]       reader_word,
  output logic             reader_phase,
  output logic             reader_run,
  output logic             frame_start,
  output logic             swap_point,
  output logic             decision_start,
  output logic             round_prepare,
  output logic             prepare_toh,
  output logic             prepare_h3,
  output logic             prepare_stuff,

  input  logic             map_valid,
  input  logic [2:0][4:0]  egress_source,
  input  logic [2:0]       egress_first,
  input  logic [2:0]       egress_enable,
  input  logic [23:0][4:0] source_head,
  input  logic [23:0]      source_valid,
  input  logic [23:0]      path_running,
  input  logic [23:0]      justify_increment,
  input  logic [23:0]      justify_decrement,

  output logic [2:0][4:0]  page_read_source,
  output logic             page_read_half,
  input  logic [2:0][8:0]  page_read_data,
  output logic [2:0]       page_scan_group,
  input  logic [2:0]       page_scan_j1,

  output logic [23:0]      path_j1_mismatch,
  output logic [23:0]      ndf_sent,

  output logic             egress_valid,
  output logic [23:0]      egress_data,
  output logic             egress_spe,
  output logic             egress_j0j1
);

  localparam logic [1:0] GROUP_H1 = 2'd0;
  localparam logic [1:0] GROUP_H2 = 2'd1;

  // Frame counter, phase taken from the egr_clk toggle. column follows word[2:0], since a row
  // holds 90 rounds of eight words, and keeps added loads off reader_word, which starts the
  // slot map's tightest paths.
  logic [3:0] row;
  logic [9:0] word;
  logic [2:0] column;
  logic       run;
  logic       phase;

  logic       counter_load;
  logic       counter_clock;

  assign phase = !egress_clock;
  assign counter_load = phase;

  clock_gate u_counter_gate (
    .clock       (clock),
    .reset_n     (reset_n),
    .enable      (counter_load),
    .test_enable (scan_enable),
    .gated_clock (counter_clock)
  );

  always_ff @(posedge counter_clock or negedge reset_n) begin
    if (!reset_n) begin
      row <= '0;
      word <= '0;
      column <= '0;
      run <= 1'b0;
    end else begin
      // only run loads on phase alone, so the counters keep their full condition as the hold
      run <= 1'b1;
      if (phase && run) begin
        column <= column + 3'd1;
        if (word == 10'd719) begin
          word <= '0;
          row <= (row == 4'd8) ? 4'd0 : row + 4'd1;
        end else begin
          word <= word + 10'd1;
        end
      end
    end
  end

  assign reader_row = row;
  assign reader_word = word;
  assign reader_phase = phase;
  assign reader_run = run;
  assign swap_point = run && phase && row == 4'd8 && word == 10'd718;
  // one pass over the map's 32 table words fits between this word and the swap point
  assign decision_start = run && !phase && row == 4'd8 && word == 10'd672;
  assign round_prepare = run && !phase && word[2:0] == 3'd7;

  // Frame start is registered from the last word of row 8, which keeps the word decode out of
  // grp_align's justification cone. Only the first boundary after reset is lost, where no path
  // can be running.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= run && phase && row == 4'd8 && word == 10'd719;
    end
  end

  // class of the egress round two rounds ahead
  logic [6:0] round_ahead;
  logic [3:0] row_ahead;

  always_comb begin
    round_ahead = word[9:3] + 7'd2;
    row_ahead = row;
    if (round_ahead >= 7'd90) begin
      round_ahead = round_ahead - 7'd90;
      row_ahead = (row == 4'd8) ? 4'd0 : row + 4'd1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      prepare_toh <= 1'b1;
      prepare_h3 <= 1'b0;
      prepare_stuff <= 1'b0;
    end else begin
      prepare_toh <= round_ahead < 7'd3;
      prepare_h3 <= row_ahead == 4'd3 && round_ahead == 7'd2;
      prepare_stuff <= row_ahead == 4'd3 && round_ahead == 7'd3;
    end
  end

  // stage a: egress entries and word class
  logic           a_valid;
  logic [2:0][4:0] a_source;
  logic [2:0]     a_first;
  logic [2:0]     a_enable;
  logic [7:0]     a_class;

  // word class {h3_end, h2_end, row2_end, round_end, j0j1, stuff, row3, row0}
  logic [1:0] a_group;
  logic [2:0] a_column;
  logic       a_toh;
  logic       a_half;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      a_valid <= 1'b0;
      a_source <= '0;
      a_first <= '0;
      a_enable <= '0;
      a_class <= '0;
      a_group <= '0;
      a_column <= '0;
      a_toh <= 1'b1;
      a_half <= 1'b0;
    end else begin
      a_valid <= run;
      a_source <= egress_source;
      a_first <= egress_first;
      a_enable <= egress_enable;
      a_class[0] <= row == 4'd0;
      a_class[1] <= row == 4'd3;
      a_class[2] <= row == 4'd3 && word[9:3] == 7'd3;
      a_class[3] <= row == 4'd0 && word == 10'd16;
      a_class[4] <= word >= 10'd24 && word[2:0] == 3'd7;
      a_class[5] <= row == 4'd2 && word == 10'd719;
      a_class[6] <= row == 4'd3 && word == 10'd15;
      a_class[7] <= row == 4'd3 && word == 10'd23;
      a_group <= word[4:3];
      a_column <= column;
      a_toh <= word < 10'd24;
      a_half <= !word[3];
    end
  end

  // egress entries of the last pass; a difference can only come from a swap
  logic [23:0][5:0] entry_copy;
  logic [23:0]      entry_ndf;

  // stage b: head lookup, first half of the select
  logic            b_valid;
  logic [2:0][4:0] b_source;
  logic [2:0]      b_first;
  logic [2:0]      b_enable;
  logic [7:0]      b_class;
  logic [1:0]      b_group;
  logic [2:0]      b_column;
  logic            b_toh;
  logic            b_half;
  logic [2:0][2:0][4:0] b_head_candidate;
  logic [2:0][2:0]      b_valid_candidate;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      b_valid <= 1'b0;
      b_source <= '0;
      b_first <= '0;
      b_enable <= '0;
      b_class <= '0;
      b_group <= '0;
      b_column <= '0;
      b_toh <= 1'b1;
      b_half <= 1'b0;
      b_head_candidate <= '0;
      b_valid_candidate <= '0;
    end else begin
      b_valid <= a_valid;
      b_source <= a_source;
      b_first <= a_first;
      b_enable <= a_enable;
      b_class <= a_class;
      b_group <= a_group;
      b_column <= a_column;
      b_toh <= a_toh;
      b_half <= a_half;
      for (int i = 0; i < 3; i++) begin
        for (int g = 0; g < 3; g++) begin
          b_head_candidate[i][g] <= source_head[g * 8 + int'(a_source[i][2:0])];
          b_valid_candidate[i][g] <= source_valid[g * 8 + int'(a_source[i][2:0])];
        end
      end
    end
  end

  // stage c: head select, page read issued from here
  logic [2:0][4:0] b_head;
  logic [2:0]      b_member;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      b_head[i] = '0;
      b_member[i] = 1'b0;
      case (b_source[i][4:3])
        2'd0: begin
          b_head[i] = b_head_candidate[i][0];
          b_member[i] = b_valid_candidate[i][0];
        end
        2'd1: begin
          b_head[i] = b_head_candidate[i][1];
          b_member[i] = b_valid_candidate[i][1];
        end
        2'd2: begin
          b_head[i] = b_head_candidate[i][2];
          b_member[i] = b_valid_candidate[i][2];
        end
        default: begin
          b_member[i] = 1'b0;
        end
      endcase
      if (b_head[i] >= 5'd24) begin
        b_member[i] = 1'b0;
      end
    end
  end

  logic            c_valid;
  logic [2:0][4:0] c_source;
  logic [2:0]      c_first;
  logic [2:0]      c_enable;
  logic [7:0]      c_class;
  logic [1:0]      c_group;
  logic [2:0]      c_column;
  logic            c_toh;
  logic            c_half;
  logic [2:0][4:0] c_head;
  logic [2:0]      c_member;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      c_valid <= 1'b0;
      c_source <= '0;
      c_first <= '0;
      c_enable <= '0;
      c_class <= '0;
      c_group <= '0;
      c_column <= '0;
      c_toh <= 1'b1;
      c_half <= 1'b0;
      c_head <= '0;
      c_member <= '0;
    end else begin
      c_valid <= b_valid;
      c_source <= b_source;
      c_first <= b_first;
      c_enable <= b_enable;
      c_class <= b_class;
      c_group <= b_group;
      c_column <= b_column;
      c_toh <= b_toh;
      c_half <= b_half;
      for (int i = 0; i < 3; i++) begin
        c_head[i] <= b_member[i] ? b_head[i] : 5'd0;
        c_member[i] <= b_member[i];
      end
    end
  end

  assign page_read_source = c_source;
  assign page_read_half = c_half;
  assign page_scan_group = c_column;

  // path state per head slot
  logic [23:0]      path_captured;
  logic [23:0]      path_ndf;
  logic [23:0][9:0] path_pointer;

  // stage d: path state, first half of the select
  logic            d_valid;
  logic [2:0]      d_first;
  logic [2:0]      d_enable;
  logic [7:0]      d_class;
  logic [1:0]      d_group;
  logic [2:0]      d_column;
  logic            d_toh;
  logic [2:0][4:0] d_head;
  logic [2:0]      d_member;
  logic [2:0][2:0][13:0] d_state_candidate;
  logic [2:0][4:0] d_scan_head;
  logic [2:0]      d_scan_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      d_valid <= 1'b0;
      d_first <= '0;
      d_enable <= '0;
      d_class <= '0;
      d_group <= '0;
      d_column <= '0;
      d_toh <= 1'b1;
      d_head <= '0;
      d_member <= '0;
      d_state_candidate <= '0;
      d_scan_head <= '0;
      d_scan_valid <= '0;
    end else begin
      d_valid <= c_valid;
      d_first <= c_first;
      d_enable <= c_enable;
      d_class <= c_class;
      d_group <= c_group;
      d_column <= c_column;
      d_toh <= c_toh;
      d_head <= c_head;
      d_member <= c_member;
      for (int i = 0; i < 3; i++) begin
        for (int g = 0; g < 3; g++) begin
          d_state_candidate[i][g] <= {
            path_captured[g * 8 + int'(c_head[i][2:0])],
            path_ndf[g * 8 + int'(c_head[i][2:0])],
            justify_increment[g * 8 + int'(c_head[i][2:0])],
            justify_decrement[g * 8 + int'(c_head[i][2:0])],
            path_pointer[g * 8 + int'(c_head[i][2:0])]
          };
        end
        d_scan_head[i] <= source_head[3 * int'(c_column) + i];
        d_scan_valid[i] <= source_valid[3 * int'(c_column) + i] && source_head[3 * int'(c_column) + i] < 5'd24;
      end
    end
  end

  // Running is looked up whole at the last stage, and a j1 mismatch of the word before counts as
  // stopped. The path state only leaves RUN two cycles after the mismatch, and the next word
  // must already send AIS.
  logic [23:0] running_now;

  assign running_now = path_running & ~path_j1_mismatch;

  // stage e: path state select
  logic            e_valid;
  logic [2:0]      e_first;
  logic [2:0]      e_enable;
  logic [7:0]      e_class;
  logic [1:0]      e_group;
  logic            e_toh;
  logic [2:0][4:0] e_head;
  logic [2:0]      e_member;
  logic [2:0]      e_running;
  logic [2:0]      e_captured;
  logic [2:0]      e_ndf;
  logic [2:0]      e_increment;
  logic [2:0]      e_decrement;
  logic [2:0][9:0] e_pointer;
  logic [2:0]      e_entry_ndf;
  logic [2:0][4:0] e_scan_head;
  logic [2:0]      e_scan_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      e_valid <= 1'b0;
      e_first <= '0;
      e_enable <= '0;
      e_class <= '0;
      e_group <= '0;
      e_toh <= 1'b1;
      e_head <= '0;
      e_member <= '0;
      e_running <= '0;
      e_captured <= '0;
      e_ndf <= '0;
      e_increment <= '0;
      e_decrement <= '0;
      e_pointer <= '0;
      e_entry_ndf <= '0;
      e_scan_head <= '0;
      e_scan_valid <= '0;
    end else begin
      e_valid <= d_valid;
      e_first <= d_first;
      e_enable <= d_enable;
      e_class <= d_class;
      e_group <= d_group;
      e_toh <= d_toh;
      e_head <= d_head;
      e_member <= d_member;
      for (int i = 0; i < 3; i++) begin
        {e_captured[i], e_ndf[i], e_increment[i], e_decrement[i], e_pointer[i]} <=
          d_state_candidate[i][d_head[i][4:3] == 2'd3 ? 0 : int'(d_head[i][4:3])];
        e_running[i] <= running_now[d_head[i]];
        e_entry_ndf[i] <= entry_ndf[3 * int'(d_column) + i];
      end
      e_scan_head <= d_scan_head;
      e_scan_valid <= d_scan_valid;
    end
  end

  logic e_row0;
  logic e_row3;
  logic e_stuff_round;
  logic e_j0j1;
  logic e_round_end;
  logic e_row2_end;
  logic e_h2_end;
  logic e_h3_end;

  assign {e_h3_end, e_h2_end, e_row2_end, e_round_end, e_j0j1, e_stuff_round, e_row3, e_row0} = e_class;

  // offset of the current egress round, counted from H3 of row 3
  logic [9:0] offset;
  logic       strobe;
  logic       offset_load;
  logic       offset_clock;

  assign strobe = e_valid && phase;
  assign offset_load = strobe && (e_row2_end || e_round_end);

  clock_gate u_offset_gate (
    .clock       (clock),
    .reset_n     (reset_n),
    .enable      (offset_load),
    .test_enable (scan_enable),
    .gated_clock (offset_clock)
  );

  // the egress starts at row 0, which holds offsets 522 onwards
  always_ff @(posedge offset_clock or negedge reset_n) begin
    if (!reset_n) begin
      offset <= 10'd522;
    end else if (e_row2_end) begin
      offset <= '0;
    end else begin
      offset <= offset + 10'd1;
    end
  end

  // entry changes at a swap, sent as NDF in the next row 3
  logic       entry_clear;
  logic [7:0] entry_turn;
  logic [7:0] entry_load;

  assign entry_clear = strobe && e_h3_end;

  for (genvar k = 0; k < 8; k++) begin : g_entry
    logic entry_clock;

    assign entry_turn[k] = a_valid && phase && a_column == 3'(k);
    assign entry_load[k] = entry_turn[k] || entry_clear;

    clock_gate u_entry_gate (
      .clock       (clock),
      .reset_n     (reset_n),
      .enable      (entry_load[k]),
      .test_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge reset_n) begin
      if (!reset_n) begin
        for (int i = 0; i < 3; i++) begin
          entry_copy[3 * k + i] <= '0;
          entry_ndf[3 * k + i] <= 1'b0;
        end
      end else begin
        for (int i = 0; i < 3; i++) begin
          if (entry_turn[k]) begin
            entry_copy[3 * k + i] <= {a_first[i], a_source[i]};
            if (entry_copy[3 * k + i] != {a_first[i], a_source[i]}) begin
              entry_ndf[3 * k + i] <= 1'b1;
            end
          end
          if (entry_clear) begin
            entry_ndf[3 * k + i] <= 1'b0;
          end
        end
      end
    end
  end

  // byte compose and j1 check
  logic [2:0]      lane_ais;
  logic [2:0]      lane_pointer_ais;
  logic [2:0][7:0] lane_byte;
  logic [2:0]      scan_capture;
  logic [2:0]      lane_event;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [9:0] value;
      logic [9:0] adjusted;

      lane_ais[i] = !map_valid || !e_enable[i] || !e_member[i] || !e_running[i];
      lane_pointer_ais[i] = lane_ais[i] || !e_captured[i];
      value = e_pointer[i];
      if (e_increment[i]) begin
        value = value ^ 10'h2aa;
      end
      if (e_decrement[i]) begin
        value = value ^ 10'h155;
      end

      // a slot whose entry changed announces the pointer as it stands after this frame
      adjusted = e_pointer[i];
      if (e_increment[i]) begin
        adjusted = (e_pointer[i] == 10'd782) ? 10'd0 : e_pointer[i] + 10'd1;
      end
      if (e_decrement[i]) begin
        adjusted = (e_pointer[i] == 10'd0) ? 10'd782 : e_pointer[i] - 10'd1;
      end
      if (e_entry_ndf[i]) begin
        value = adjusted;
      end

      if (e_toh) begin
        if (e_row0) begin
          case (e_group)
            2'd0: lane_byte[i] = 8'hf6;
            2'd1: lane_byte[i] = 8'h28;
            default: lane_byte[i] = 8'h01;
          endcase
        end else if (e_row3) begin
          if (lane_pointer_ais[i]) begin
            lane_byte[i] = 8'hff;
          end else if (e_group == GROUP_H1) begin
            lane_byte[i] = e_first[i] ? {e_ndf[i] || e_entry_ndf[i] ? 4'b1001 : 4'b0110, 2'b00, value[9:8]} : 8'h93;
          end else if (e_group == GROUP_H2) begin
            lane_byte[i] = e_first[i] ? value[7:0] : 8'hff;
          end else begin
            lane_byte[i] = e_decrement[i] ? page_read_data[i][7:0] : 8'h00;
          end
        end else begin
          lane_byte[i] = 8'h00;
        end
      end else if (lane_ais[i]) begin
        lane_byte[i] = 8'hff;
      end else if (e_stuff_round && e_increment[i]) begin
        lane_byte[i] = 8'h00;
      end else begin
        lane_byte[i] = page_read_data[i][7:0];
      end

      // The j1 byte of a path that has just started sets its pointer. It is taken from the page
      // in source order, so a path sets its pointer whether or not an egress slot shows it.
      scan_capture[i] = strobe && !e_toh && e_scan_valid[i] && page_scan_j1[i];

      // a first member completes a pointer word with NDF or a justification
      lane_event[i] = strobe && e_toh && e_row3 && e_group == GROUP_H2 && e_first[i] && !lane_pointer_ais[i]
                   && (e_ndf[i] || e_entry_ndf[i] || e_increment[i] || e_decrement[i]);
    end
  end

  // path state update
  logic [23:0] path_capture;
  logic [23:0] path_mismatch;
  logic [23:0] path_event;
  logic [23:0] event_seen;

  // pointer word events, registered ahead of the per-path merge for timing
  logic [2:0]      event_lane;
  logic [2:0][4:0] event_head;
  logic            event_end;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      event_lane <= '0;
      event_head <= '0;
      event_end <= 1'b0;
    end else begin
      event_lane <= lane_event;
      event_head <= e_head;
      event_end <= strobe && e_h2_end;
    end
  end

  // The J1 check reads every member in source order, shown by an egress slot or not, against
  // its path's pointer as it stands. Running is taken from the cycle before, so the word after a
  // mismatch is not judged again while the path state leaves RUN.
  logic [23:0] check_running;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      check_running <= '0;
    end else begin
      check_running <= running_now;
    end
  end

  always_comb begin
    for (int h = 0; h < 24; h++) begin
      logic payload;
      logic expected;

      path_capture[h] = 1'b0;
      path_mismatch[h] = 1'b0;
      path_event[h] = event_seen[h];

      // payload bytes only: SPE bytes but the positive stuff byte, and H3 of a decrement
      payload = (!e_toh && !(e_stuff_round && justify_increment[h]))
             || (e_toh && e_row3 && e_group == 2'd2 && justify_decrement[h]);
      expected = e_toh ? path_pointer[h] == 10'd0 : offset == path_pointer[h];

      for (int i = 0; i < 3; i++) begin
        if (event_lane[i] && event_head[i] == 5'(h)) begin
          path_event[h] = 1'b1;
        end
        if (scan_capture[i] && e_scan_head[i] == 5'(h) && path_running[h] && !path_captured[h]) begin
          path_capture[h] = 1'b1;
        end
        if (strobe && map_valid && e_scan_valid[i] && e_scan_head[i] == 5'(h) && payload
            && page_scan_j1[i] != expected) begin
          path_mismatch[h] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      path_captured <= '0;
      path_ndf <= '0;
      path_j1_mismatch <= '0;
      ndf_sent <= '0;
    end else begin
      path_j1_mismatch <= path_mismatch & path_running & check_running & path_captured;

      // one pulse per path once the last H2 of the row is out, whichever member carried it
      if (event_end) begin
        ndf_sent <= path_event;
      end else begin
        ndf_sent <= '0;
      end

      for (int h = 0; h < 24; h++) begin
        if (!path_running[h]) begin
          path_captured[h] <= 1'b0;
          path_ndf[h] <= 1'b0;
        end else if (path_capture[h]) begin
          path_captured[h] <= 1'b1;
          path_ndf[h] <= 1'b1;
        end else if (strobe && e_h2_end) begin
          path_ndf[h] <= 1'b0;
        end
      end
    end
  end

  // pointer word events of the row
  logic event_seen_load;
  logic event_seen_clock;

  assign event_seen_load = event_end || |event_lane;

  clock_gate u_event_seen_gate (
    .clock       (clock),
    .reset_n     (reset_n),
    .enable      (event_seen_load),
    .test_enable (scan_enable),
    .gated_clock (event_seen_clock)
  );

  always_ff @(posedge event_seen_clock or negedge reset_n) begin
    if (!reset_n) begin
      event_seen <= '0;
    end else if (event_end) begin
      event_seen <= '0;
    end else begin
      event_seen <= path_event;
    end
  end

  // path pointers
  logic [23:0] path_pointer_load;

  for (genvar h = 0; h < 24; h++) begin : g_path_pointer
    logic path_pointer_clock;

    // a capture needs a running path that has not captured yet, so that stands in for it
    assign path_pointer_load[h] = path_running[h]
                               && (!path_captured[h]
                                   || (strobe && e_h3_end && (justify_increment[h] || justify_decrement[h])));

    clock_gate u_path_pointer_gate (
      .clock       (clock),
      .reset_n     (reset_n),
      .enable      (path_pointer_load[h]),
      .test_enable (scan_enable),
      .gated_clock (path_pointer_clock)
    );

    // conditions as in the path state chain above
    always_ff @(posedge path_pointer_clock or negedge reset_n) begin
      if (!reset_n) begin
        path_pointer[h] <= '0;
      end else if (path_running[h]) begin
        if (path_capture[h]) begin
          path_pointer[h] <= offset;
        end else if (strobe && !e_h2_end && e_h3_end && path_captured[h]) begin
          if (justify_increment[h]) begin
            path_pointer[h] <= (path_pointer[h] == 10'd782) ? 10'd0 : path_pointer[h] + 10'd1;
          end else if (justify_decrement[h]) begin
            path_pointer[h] <= (path_pointer[h] == 10'd0) ? 10'd782 : path_pointer[h] - 10'd1;
          end
        end
      end
    end
  end

  capture_on_open_path : assert property (
    @(posedge clock) disable iff (!reset_n) (path_capture & ~(path_running & ~path_captured)) == '0
  );

  // stage f: output word
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      egress_valid <= 1'b0;
      egress_data <= '0;
      egress_spe <= 1'b0;
      egress_j0j1 <= 1'b0;
    end else begin
      egress_valid <= e_valid;
      egress_data <= {lane_byte[0], lane_byte[1], lane_byte[2]};
      egress_spe <= !e_toh;
      egress_j0j1 <= e_j0j1;
    end
  end

endmodule
