module dsk_read (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              scan_enable,

  input  logic [23:0][8:0]  write_pointer_gray,
  input  logic [23:0][8:0]  j1_address,
  input  logic [23:0]       j1_toggle,
  input  logic [23:0]       slot_absent,
  input  logic [23:0]       slot_ais,
  input  logic [23:0]       slot_lop,
  input  logic [23:0]       slot_ci,
  input  logic              ingress_in_frame,
  input  logic              ingress_active,

  output logic [23:0]       slot_ais_sync,
  output logic [23:0]       slot_lop_sync,
  output logic [23:0]       slot_ci_sync,
  output logic              ingress_in_frame_sync,
  output logic              ingress_active_sync,

  output logic [3:0]        dsk_read_enable,
  output logic [3:0][9:0]   dsk_read_address,
  output logic              dsk_read_phase,
  input  logic [3:0][31:0]  dsk_read_data,

  input  logic [3:0]        reader_word,
  input  logic              reader_phase,
  input  logic              reader_run,

  input  logic [23:0][4:0]  source_head,
  input  logic [23:0][2:0]  source_context,
  input  logic [23:0]       source_grouped,
  input  logic [23:0]       source_valid,

  input  logic [23:0]       path_read,
  input  logic [4:0]        eval_path,
  input  logic              eval_active,

  output logic              ingress_ready,
  output logic [23:0]       j1_event,
  output logic              visit_last,
  output logic [4:0]        visit_slot,
  output logic              visit_member,
  output logic [4:0]        visit_head,
  output logic [23:0]       visit_head_onehot,
  output logic              visit_grouped,
  output logic [2:0]        visit_context,
  output logic              visit_absent,
  output logic [8:0]        visit_fill,
  output logic [8:0]        visit_age,

  output logic              page_write,
  output logic [2:0]        page_write_group,
  output logic              page_write_half,
  output logic [2:0][8:0]   page_write_data
);

  // ingress state into core_clk
  logic [23:0][8:0] pointer_sync;
  logic [23:0]      toggle_sync;
  logic [23:0]      absent_sync;

  sync_2ff #(.WIDTH(216)) u_sync_pointer (
    .clock   (clock),
    .reset_n (reset_n),
    .d       (write_pointer_gray),
    .q       (pointer_sync)
  );

  sync_2ff #(.WIDTH(24)) u_sync_j1 (
    .clock   (clock),
    .reset_n (reset_n),
    .d       (j1_toggle),
    .q       (toggle_sync)
  );

  sync_2ff #(.WIDTH(98)) u_sync_state (
    .clock   (clock),
    .reset_n (reset_n),
    .d       ({slot_absent, slot_ais, slot_lop, slot_ci, ingress_in_frame, ingress_active}),
    .q       ({absent_sync, slot_ais_sync, slot_lop_sync, slot_ci_sync, ingress_in_frame_sync,
               ingress_active_sync})
  );

  // readers hold until four cycles after the ingress leaves reset
  logic [3:0] active_delay;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active_delay <= '0;
    end else begin
      active_delay <= {active_delay[2:0], ingress_active_sync};
    end
  end

  assign ingress_ready = active_delay[3] && ingress_active_sync;

  // j1 addresses, sampled when the synchronised toggle changes
  logic [23:0]      toggle_previous;
  logic [23:0]      j1_capture;
  logic [23:0][8:0] j1_held;
  logic [2:0][23:0] j1_delay;

  assign j1_capture = (toggle_sync ^ toggle_previous) & {24{ingress_ready}};

  // The event is delayed until the first visit that ages the new address. An earlier event
  // would mark the slot fresh while the visits in flight still carry the previous J1, which
  // is 783 bytes old and aliases to a young age in the ring.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      toggle_previous <= '0;
      j1_delay <= '0;
      j1_event <= '0;
    end else begin
      toggle_previous <= toggle_sync;
      j1_delay <= {j1_delay[1:0], j1_capture};
      j1_event <= j1_delay[2];
    end
  end

  for (genvar s = 0; s < 24; s++) begin : g_j1
    logic       j1_clock;
    logic [8:0] held;

    clock_gate u_j1_gate (
      .clock       (clock),
      .reset_n     (reset_n),
      .enable      (j1_capture[s]),
      .test_enable (scan_enable),
      .gated_clock (j1_clock)
    );

    always_ff @(posedge j1_clock or negedge reset_n) begin
      if (!reset_n) begin
        held <= '0;
      end else begin
        held <= j1_address[s];
      end
    end

    assign j1_held[s] = held;
  end

  // read pointers: word address in the macro and lane
  function automatic logic [9:0] ring_base(input int slot);
    return 10'(170 * (slot / 4));
  endfunction

  logic [23:0][9:0] read_address;
  logic [23:0][1:0] read_lane;

  // read issue: select in phase 0, decide in phase 1, macro read in the next phase 0
  logic [3:0] next_word;

  assign next_word = reader_word + 4'd1;

  logic [2:0]      r_valid;
  logic [2:0][4:0] r_head;
  logic [2:0]      r_absent;
  logic [2:0][9:0] r_address;
  logic [2:0][1:0] r_lane;
  logic [2:0]      r_at_end;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      r_valid <= '0;
      r_head <= '0;
      r_absent <= '0;
      r_address <= '0;
      r_lane <= '0;
      r_at_end <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        r_valid[i] <= 1'b0;
        r_head[i] <= '0;
        r_absent[i] <= 1'b0;
        r_address[i] <= '0;
        r_lane[i] <= '0;
        r_at_end[i] <= 1'b0;
        for (int k = 0; k < 8; k++) begin
          if (next_word[2:0] == 3'(k)) begin
            r_valid[i] <= source_valid[3 * k + i];
            r_head[i] <= source_head[3 * k + i];
            r_absent[i] <= absent_sync[3 * k + i];
            r_address[i] <= read_address[3 * k + i];
            r_lane[i] <= read_lane[3 * k + i];
            r_at_end[i] <= read_address[3 * k + i] == ring_base(3 * k + i) + 10'd169;
          end
        end
      end
    end
  end

  logic [2:0] lane_read;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      lane_read[i] = reader_phase && reader_run && ingress_ready && r_valid[i] && !r_absent[i]
                  && path_read[r_head[i]];
    end
  end

  // lane i of group k reads macro (3k+i) mod 4
  logic [2:0][1:0] issue_macro;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      issue_macro[i] = 2'(3 * next_word[2:0] + 3'(i));
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      dsk_read_enable <= '0;
      dsk_read_phase <= 1'b0;
    end else begin
      dsk_read_phase <= reader_phase && reader_run;
      dsk_read_enable <= '0;
      for (int i = 0; i < 3; i++) begin
        if (lane_read[i]) begin
          dsk_read_enable[issue_macro[i]] <= 1'b1;
        end
      end
    end
  end

  // phase gates; the address and read data gates sit by their macros
  logic phase_one_load;
  logic phase_one_clock;
  logic captured_load;

  assign phase_one_load = reader_phase;
  assign captured_load = !reader_phase;

  clock_gate u_phase_one_gate (
    .clock       (clock),
    .reset_n     (reset_n),
    .enable      (phase_one_load),
    .test_enable (scan_enable),
    .gated_clock (phase_one_clock)
  );

  logic [3:0][26:0] captured;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic read_address_clock;
    logic captured_clock;

    clock_gate u_read_address_gate (
      .clock       (clock),
      .reset_n     (reset_n),
      .enable      (phase_one_load),
      .test_enable (scan_enable),
      .gated_clock (read_address_clock)
    );

    always_ff @(posedge read_address_clock or negedge reset_n) begin
      if (!reset_n) begin
        dsk_read_address[m] <= '0;
      end else begin
        for (int i = 0; i < 3; i++) begin
          if (lane_read[i] && issue_macro[i] == 2'(m)) begin
            dsk_read_address[m] <= r_address[i];
          end
        end
      end
    end

    // read data registered beside the macro, two cycles after the read
    clock_gate u_captured_gate (
      .clock       (clock),
      .reset_n     (reset_n),
      .enable      (captured_load),
      .test_enable (scan_enable),
      .gated_clock (captured_clock)
    );

    always_ff @(posedge captured_clock or negedge reset_n) begin
      if (!reset_n) begin
        captured[m] <= '0;
      end else begin
        captured[m] <= {dsk_read_data[m][28:20], dsk_read_data[m][18:10], dsk_read_data[m][8:0]};
      end
    end
  end

  // read data tags, two stages loaded in phase 1
  logic [2:0]      t0_read;
  logic [2:0][1:0] t0_lane;
  logic [2:0]      t1_read;
  logic [2:0][1:0] t1_lane;
  logic [2:0]      t0_group;
  logic [2:0]      t1_group;
  logic            t0_half;
  logic            t1_half;
  logic            t0_valid;
  logic            t1_valid;

  always_ff @(posedge phase_one_clock or negedge reset_n) begin
    if (!reset_n) begin
      t0_read <= '0;
      t0_lane <= '0;
      t0_group <= '0;
      t0_half <= 1'b0;
      t0_valid <= 1'b0;
      t1_read <= '0;
      t1_lane <= '0;
      t1_group <= '0;
      t1_half <= 1'b0;
      t1_valid <= 1'b0;
    end else begin
      t0_read <= lane_read;
      t0_lane <= r_lane;
      t0_group <= next_word[2:0];
      t0_half <= next_word[3];
      t0_valid <= reader_run;
      t1_read <= t0_read;
      t1_lane <= t0_lane;
      t1_group <= t0_group;
      t1_half <= t0_half;
      t1_valid <= t0_valid;
    end
  end

  // lane select into the page; a slot not read this round gets FF without J1
  logic [2:0][8:0] lane_data;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [1:0]  macro;
      logic [26:0] word;

      macro = 2'(3 * t1_group + 3'(i));
      word = captured[macro];
      if (!t1_read[i]) begin
        lane_data[i] = 9'h0ff;
      end else begin
        case (t1_lane[i])
          2'd0: lane_data[i] = word[8:0];
          2'd1: lane_data[i] = word[17:9];
          default: lane_data[i] = word[26:18];
        endcase
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      page_write <= 1'b0;
    end else begin
      page_write <= reader_phase && t1_valid;
    end
  end

  always_ff @(posedge phase_one_clock or negedge reset_n) begin
    if (!reset_n) begin
      page_write_group <= '0;
      page_write_half <= 1'b0;
      page_write_data <= '0;
    end else begin
      page_write_group <= t1_group;
      page_write_half <= t1_half;
      page_write_data <= lane_data;
    end
  end

  // fill sweep, one slot per cycle
  logic [23:0] sweep_onehot;
  logic [4:0]  sweep_slot;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sweep_onehot <= 24'd1;
      sweep_slot <= '0;
    end else begin
      sweep_onehot <= {sweep_onehot[22:0], sweep_onehot[23]};
      sweep_slot <= (sweep_slot == 5'd23) ? 5'd0 : sweep_slot + 5'd1;
    end
  end

  // v1: selected slot
  logic [4:0] v1_slot;
  logic [8:0] v1_gray;
  logic [8:0] v1_j1;
  logic [9:0] v1_address;
  logic [1:0] v1_lane;
  logic       v1_absent;
  logic [4:0] v1_head;
  logic [2:0] v1_context;
  logic       v1_grouped;
  logic       v1_member;

  logic [8:0] sweep_gray;
  logic [8:0] sweep_j1;
  logic [9:0] sweep_address;
  logic [1:0] sweep_lane;
  logic       sweep_absent;
  logic [4:0] sweep_head;
  logic [2:0] sweep_context;
  logic       sweep_grouped;
  logic       sweep_member;

  always_comb begin
    sweep_gray = '0;
    sweep_j1 = '0;
    sweep_address = '0;
    sweep_lane = '0;
    sweep_absent = 1'b0;
    sweep_head = '0;
    sweep_context = '0;
    sweep_grouped = 1'b0;
    sweep_member = 1'b0;
    for (int s = 0; s < 24; s++) begin
      if (sweep_onehot[s]) begin
        sweep_gray = sweep_gray | pointer_sync[s];
        sweep_j1 = sweep_j1 | j1_held[s];
        sweep_address = sweep_address | read_address[s];
        sweep_lane = sweep_lane | read_lane[s];
        sweep_absent = sweep_absent | absent_sync[s];
        sweep_head = sweep_head | source_head[s];
        sweep_context = sweep_context | source_context[s];
        sweep_grouped = sweep_grouped | source_grouped[s];
        sweep_member = sweep_member | source_valid[s];
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      v1_slot <= '0;
      v1_gray <= '0;
      v1_j1 <= '0;
      v1_address <= '0;
      v1_lane <= '0;
      v1_absent <= 1'b0;
      v1_head <= '0;
      v1_context <= '0;
      v1_grouped <= 1'b0;
      v1_member <= 1'b0;
    end else begin
      v1_slot <= sweep_slot;
      v1_gray <= sweep_gray;
      v1_j1 <= sweep_j1;
      v1_address <= sweep_address;
      v1_lane <= sweep_lane;
      v1_absent <= sweep_absent;
      v1_head <= sweep_head;
      v1_context <= sweep_context;
      v1_grouped <= sweep_grouped;
      v1_member <= sweep_member;
    end
  end

  // v2: pointer decode, ring offsets, division of the j1 address by three
  logic [4:0]  v2_slot;
  logic [8:0]  v2_write_plus_one;
  logic [7:0]  v2_read_word;
  logic [1:0]  v2_lane;
  logic [8:0]  v2_j1;
  logic [9:0]  v2_base;
  logic [12:0] v2_partial_low;
  logic [16:0] v2_partial_high;
  logic        v2_absent;
  logic [4:0]  v2_head;
  logic [2:0]  v2_context;
  logic        v2_grouped;
  logic        v2_member;

  logic [8:0] binary;
  logic [9:0] base;

  always_comb begin
    for (int b = 0; b < 9; b++) begin
      binary[b] = ^(v1_gray >> b);
    end
    case (v1_slot[4:2])
      3'd0: base = 10'd0;
      3'd1: base = 10'd170;
      3'd2: base = 10'd340;
      3'd3: base = 10'd510;
      3'd4: base = 10'd680;
      default: base = 10'd850;
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      v2_slot <= '0;
      v2_write_plus_one <= '0;
      v2_read_word <= '0;
      v2_lane <= '0;
      v2_j1 <= '0;
      v2_base <= '0;
      v2_partial_low <= '0;
      v2_partial_high <= '0;
      v2_absent <= 1'b0;
      v2_head <= '0;
      v2_context <= '0;
      v2_grouped <= 1'b0;
      v2_member <= 1'b0;
    end else begin
      v2_slot <= v1_slot;
      v2_write_plus_one <= binary;
      v2_read_word <= 8'(v1_address - base);
      v2_lane <= v1_lane;
      v2_j1 <= v1_j1;
      v2_base <= base;
      v2_partial_low <= 13'(v1_j1) + 13'({v1_j1, 1'b0}) + 13'({v1_j1, 3'b000});
      v2_partial_high <= 17'({v1_j1, 5'b00000}) + 17'({v1_j1, 7'b0000000});
      v2_absent <= v1_absent;
      v2_head <= v1_head;
      v2_context <= v1_context;
      v2_grouped <= v1_grouped;
      v2_member <= v1_member;
    end
  end

  // v3: linear read position, quotient
  logic [4:0] v3_slot;
  logic [8:0] v3_write;
  logic [8:0] v3_read;
  logic [8:0] v3_j1;
  logic [9:0] v3_base;
  logic [7:0] v3_quotient;
  logic       v3_absent;
  logic [4:0] v3_head;
  logic [2:0] v3_context;
  logic       v3_grouped;
  logic       v3_member;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      v3_slot <= '0;
      v3_write <= '0;
      v3_read <= '0;
      v3_j1 <= '0;
      v3_base <= '0;
      v3_quotient <= '0;
      v3_absent <= 1'b0;
      v3_head <= '0;
      v3_context <= '0;
      v3_grouped <= 1'b0;
      v3_member <= 1'b0;
    end else begin
      v3_slot <= v2_slot;
      v3_write <= v2_write_plus_one - 9'd1;
      v3_read <= 9'(v2_read_word) + {v2_read_word, 1'b0} + 9'(v2_lane);
      v3_j1 <= v2_j1;
      v3_base <= v2_base;
      v3_quotient <= 8'((18'(v2_partial_low) + 18'(v2_partial_high)) >> 9);
      v3_absent <= v2_absent;
      v3_head <= v2_head;
      v3_context <= v2_context;
      v3_grouped <= v2_grouped;
      v3_member <= v2_member;
    end
  end

  // v4: fill, j1 age and the j1 ring position as word and lane
  function automatic logic [8:0] ring_distance(input logic [8:0] ahead, input logic [8:0] behind);
    logic [9:0] difference;

    difference = {1'b0, ahead} - {1'b0, behind};
    if (difference[9]) begin
      difference = difference + 10'd510;
    end
    return difference[8:0];
  endfunction

  logic [9:0] visit_j1_address;
  logic [1:0] visit_j1_lane;
  logic [1:0] remainder;

  assign remainder = v3_j1[1:0] - (v3_quotient[1:0] + {v3_quotient[0], 1'b0});

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      visit_last <= 1'b0;
      visit_slot <= '0;
      visit_member <= 1'b0;
      visit_head <= '0;
      visit_head_onehot <= '0;
      visit_grouped <= 1'b0;
      visit_context <= '0;
      visit_absent <= 1'b0;
      visit_fill <= '0;
      visit_age <= '0;
      visit_j1_address <= '0;
      visit_j1_lane <= '0;
    end else begin
      visit_last <= v3_slot == 5'd23;
      visit_slot <= v3_slot;
      visit_member <= v3_member;
      visit_head <= v3_head;
      for (int h = 0; h < 24; h++) begin
        visit_head_onehot[h] <= v3_member && v3_head == 5'(h);
      end
      visit_grouped <= v3_grouped;
      visit_context <= v3_context;
      visit_absent <= v3_absent;
      visit_fill <= ring_distance(v3_write, v3_read);
      visit_age <= ring_distance(v3_write, v3_j1);
      visit_j1_address <= v3_base + 10'(v3_quotient);
      visit_j1_lane <= remainder;
    end
  end

  // read pointer update: a read advances it, an alignment loads the j1 position
  logic load;

  assign load = eval_active && visit_member && visit_head == eval_path;

  // A column's gate opens in its read turn and, while an alignment check runs, on the visits of
  // its three slots. The exact per-slot conditions stay inside.
  for (genvar k = 0; k < 8; k++) begin : g_read_pointer
    logic read_pointer_load;
    logic read_pointer_clock;

    assign read_pointer_load = (reader_phase && next_word[2:0] == 3'(k))
                            || (eval_active && visit_slot >= 5'(3 * k) && visit_slot <= 5'(3 * k + 2));

    clock_gate u_read_pointer_gate (
      .clock       (clock),
      .reset_n     (reset_n),
      .enable      (read_pointer_load),
      .test_enable (scan_enable),
      .gated_clock (read_pointer_clock)
    );

    always_ff @(posedge read_pointer_clock or negedge reset_n) begin
      if (!reset_n) begin
        for (int i = 0; i < 3; i++) begin
          read_address[3 * k + i] <= ring_base(3 * k + i);
          read_lane[3 * k + i] <= '0;
        end
      end else begin
        for (int i = 0; i < 3; i++) begin
          if (lane_read[i] && next_word[2:0] == 3'(k)) begin
            if (r_lane[i] != 2'd2) begin
              read_lane[3 * k + i] <= r_lane[i] + 2'd1;
            end else begin
              read_lane[3 * k + i] <= 2'd0;
              read_address[3 * k + i] <= r_at_end[i] ? ring_base(3 * k + i) : r_address[i] + 10'd1;
            end
          end
          if (load && visit_slot == 5'(3 * k + i)) begin
            read_address[3 * k + i] <= visit_j1_address;
            read_lane[3 * k + i] <= visit_j1_lane;
          end
        end
      end
    end
  end

endmodule
