module slot_map (
  input  logic             clock,
  input  logic             chip_reset_n,
  input  logic             reset_n,
  input  logic             scan_enable,

  input  logic [5:0]       map_address,
  input  logic [63:0]      map_write_data,
  input  logic             map_write,
  input  logic             map_read,
  input  logic             swap_request,
  output logic [63:0]      map_read_data,
  output logic             map_read_valid,
  output logic             map_busy,
  output logic             map_write_refused,
  output logic             active_map,
  output logic             swap_pending,
  output logic             map_valid,

  input  logic [2:0]       reader_group,
  input  logic             reader_phase,
  input  logic             reader_run,
  input  logic             swap_point,

  output logic [2:0][4:0]  egress_source,
  output logic [2:0]       egress_first,
  output logic [2:0]       egress_enable,
  output logic [23:0][4:0] source_head,
  output logic [23:0][2:0] source_context,
  output logic [23:0]      source_grouped,
  output logic [23:0]      source_valid,
  output logic             threshold_valid,
  output logic [4:0]       threshold_path,
  output logic [8:0]       threshold_low,
  output logic [8:0]       threshold_high,
  output logic [7:0]       context_in_use,
  output logic             swap_taken,
  output logic             swap_done,
  output logic [23:0]      path_changed,

  input  logic             bist_enable,
  input  logic             bist_clock,
  input  logic             bist_enable_access,
  input  logic             bist_write,
  input  logic [5:0]       bist_address,
  input  logic [63:0]      bist_data,
  input  logic [63:0]      bist_mask,
  output logic [1:0][63:0] bist_read_data
);

  // datapath out of reset, seen from the chip reset domain
  logic live;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      live <= 1'b0;
    end else begin
      live <= 1'b1;
    end
  end

  // host access to the standby map
  logic pending_read;
  logic read_wait;
  logic read_capture;
  logic accept;
  logic refuse;
  logic flip;
  logic select_next;

  assign accept = (map_write || map_read) && !swap_pending && live && !map_busy;
  assign refuse = ((map_write || map_read) && !accept) || (swap_request && !live);
  assign flip = swap_point && swap_pending && !map_busy && live;
  assign select_next = active_map ^ flip;

  always_ff @(posedge clock or negedge chip_reset_n) begin
    if (!chip_reset_n) begin
      active_map <= 1'b0;
      map_valid <= 1'b0;
      swap_pending <= 1'b0;
      map_write_refused <= 1'b0;
    end else begin
      map_write_refused <= refuse;
      if (flip) begin
        active_map <= !active_map;
        map_valid <= 1'b1;
        swap_pending <= 1'b0;
      end else if (swap_request && live) begin
        swap_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_read <= 1'b0;
      read_wait <= 1'b0;
      read_capture <= 1'b0;
      map_read_valid <= 1'b0;
      map_busy <= 1'b0;
    end else begin
      pending_read <= accept && map_write && map_read;
      read_wait <= (accept && map_read && !map_write) || pending_read;
      read_capture <= read_wait;
      map_read_valid <= read_capture;
      map_busy <= accept || pending_read || read_wait || read_capture;
    end
  end

  // active schedule: entry word k+2 in phase 1, table words 8 to 39 in phase 0
  logic [4:0] table_index;
  logic [5:0] active_address;

  always_comb begin
    if (reader_phase) begin
      active_address = {3'b000, reader_group + 3'd2};
    end else begin
      active_address = {1'b0, table_index} + 6'd8;
    end
  end

  // macro inputs
  logic [1:0]      macro_enable;
  logic [1:0]      macro_write;
  logic [1:0][5:0] macro_address;
  logic [63:0]     macro_write_data;
  logic [1:0][63:0] macro_read_data;
  logic            host_write;
  logic            host_read;

  assign host_write = accept && map_write;
  assign host_read = (accept && map_read && !map_write) || pending_read;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      macro_enable <= '0;
      macro_write <= '0;
      macro_address <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (select_next == 1'(m)) begin
          macro_enable[m] <= reader_run;
          macro_write[m] <= 1'b0;
          macro_address[m] <= active_address;
        end else begin
          macro_enable[m] <= host_write || host_read;
          macro_write[m] <= host_write;
          macro_address[m] <= map_address;
        end
      end
    end
  end

  logic macro_write_data_load;
  logic macro_write_data_clock;

  assign macro_write_data_load = host_write;

  clock_gate u_macro_write_data_gate (
    .clock       (clock),
    .reset_n     (reset_n),
    .enable      (macro_write_data_load),
    .test_enable (scan_enable),
    .gated_clock (macro_write_data_clock)
  );

  always_ff @(posedge macro_write_data_clock or negedge reset_n) begin
    if (!reset_n) begin
      macro_write_data <= '0;
    end else begin
      macro_write_data <= map_write_data;
    end
  end

  sram_1p_64x64 u_map0 (
    .clock              (clock),
    .enable             (macro_enable[0]),
    .write              (macro_write[0]),
    .address            (macro_address[0]),
    .write_data         (macro_write_data),
    .write_mask         ({64{1'b1}}),
    .read_data          (macro_read_data[0]),
    .bist_enable        (bist_enable),
    .bist_clock         (bist_clock),
    .bist_enable_access (bist_enable_access),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_mask          (bist_mask)
  );

  sram_1p_64x64 u_map1 (
    .clock              (clock),
    .enable             (macro_enable[1]),
    .write              (macro_write[1]),
    .address            (macro_address[1]),
    .write_data         (macro_write_data),
    .write_mask         ({64{1'b1}}),
    .read_data          (macro_read_data[1]),
    .bist_enable        (bist_enable),
    .bist_clock         (bist_clock),
    .bist_enable_access (bist_enable_access),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_mask          (bist_mask)
  );

  assign bist_read_data = macro_read_data;

  // which macro answers each cycle
  logic issue_select;
  logic data_select;
  logic [59:0] active_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issue_select <= 1'b0;
      data_select <= 1'b0;
    end else begin
      issue_select <= select_next;
      data_select <= issue_select;
    end
  end

  assign active_data = macro_read_data[data_select][59:0];

  // host read data, loaded rarely
  logic read_data_clock;

  clock_gate u_read_data_gate (
    .clock       (clock),
    .reset_n     (reset_n),
    .enable      (read_capture),
    .test_enable (scan_enable),
    .gated_clock (read_data_clock)
  );

  always_ff @(posedge read_data_clock or negedge reset_n) begin
    if (!reset_n) begin
      map_read_data <= '0;
    end else begin
      map_read_data <= macro_read_data[!data_select];
    end
  end

  // entry word of the current egress word time, and the table word in flight
  logic        phase_one_load;
  logic        phase_one_clock;
  logic [59:0] entry_word;
  logic [4:0]  table_issue;
  logic [4:0]  table_data;

  assign phase_one_load = reader_phase;

  clock_gate u_phase_one_gate (
    .clock       (clock),
    .reset_n     (reset_n),
    .enable      (phase_one_load),
    .test_enable (scan_enable),
    .gated_clock (phase_one_clock)
  );

  always_ff @(posedge phase_one_clock or negedge reset_n) begin
    if (!reset_n) begin
      entry_word <= '0;
      table_data <= '0;
    end else begin
      entry_word <= active_data;
      table_data <= table_issue;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_egress
    assign egress_source[i] = entry_word[10 * i +: 5];
    assign egress_first[i] = entry_word[10 * i + 5];
    assign egress_enable[i] = entry_word[10 * i + 6];
  end

  // source entry copy, compared with the new map after a swap
  logic            compare_armed;
  logic            comparing;
  logic            compare_now;
  logic [2:0][4:0] entry_head;
  logic [2:0]      entry_valid;

  // the first load after the flip still carries the old map's word 7
  assign compare_now = comparing || (compare_armed && reader_group == 3'd0);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      entry_head[i] = entry_word[30 + 10 * i +: 5];
      entry_valid[i] = entry_word[30 + 10 * i + 9] && entry_head[i] < 5'd24;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      compare_armed <= 1'b0;
      comparing <= 1'b0;
      swap_taken <= 1'b0;
      swap_done <= 1'b0;
    end else begin
      swap_taken <= flip;
      swap_done <= 1'b0;
      if (flip) begin
        compare_armed <= 1'b1;
      end else if (!reader_phase) begin
        if (compare_armed && reader_group == 3'd0) begin
          compare_armed <= 1'b0;
          comparing <= 1'b1;
        end
        if (compare_now && reader_group == 3'd7) begin
          comparing <= 1'b0;
          swap_done <= 1'b1;
        end
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_source
    logic source_load;
    logic source_clock;

    assign source_load = !reader_phase && reader_group == 3'(k);

    clock_gate u_source_gate (
      .clock       (clock),
      .reset_n     (reset_n),
      .enable      (source_load),
      .test_enable (scan_enable),
      .gated_clock (source_clock)
    );

    always_ff @(posedge source_clock or negedge reset_n) begin
      if (!reset_n) begin
        for (int i = 0; i < 3; i++) begin
          source_head[3 * k + i] <= '0;
          source_context[3 * k + i] <= '0;
          source_grouped[3 * k + i] <= 1'b0;
          source_valid[3 * k + i] <= 1'b0;
        end
      end else if (!flip && !reader_phase && reader_group == 3'(k)) begin
        for (int i = 0; i < 3; i++) begin
          source_head[3 * k + i] <= entry_head[i];
          source_context[3 * k + i] <= entry_word[30 + 10 * i + 5 +: 3];
          source_grouped[3 * k + i] <= entry_word[30 + 10 * i + 8];
          source_valid[3 * k + i] <= entry_valid[i];
        end
      end
    end
  end

  // a member set that differs marks the paths on both sides
  logic path_changed_load;
  logic path_changed_clock;

  assign path_changed_load = flip || compare_armed || comparing;

  clock_gate u_path_changed_gate (
    .clock       (clock),
    .reset_n     (reset_n),
    .enable      (path_changed_load),
    .test_enable (scan_enable),
    .gated_clock (path_changed_clock)
  );

  always_ff @(posedge path_changed_clock or negedge reset_n) begin
    if (!reset_n) begin
      path_changed <= '0;
    end else if (flip) begin
      path_changed <= '0;
    end else if (!reader_phase) begin
      for (int k = 0; k < 8; k++) begin
        for (int i = 0; i < 3; i++) begin
          if (reader_group == 3'(k) && compare_now && (entry_valid[i] != source_valid[3 * k + i]
              || (entry_valid[i] && entry_head[i] != source_head[3 * k + i]))) begin
            if (source_valid[3 * k + i]) begin
              path_changed[source_head[3 * k + i]] <= 1'b1;
            end
            if (entry_valid[i]) begin
              path_changed[entry_head[i]] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // the source copies load in phase 0 and the swap is always in phase 1
  swap_in_phase_one : assert property (@(posedge clock) !(swap_point && !reader_phase));

  // Thresholds and context words, one per egress word time. A flip restarts the pass at the
  // context words, so that the new map's contexts are in use by the end of its first round and
  // act before its first SPE byte.
  logic table_load;
  logic table_clock;

  assign table_load = (!reader_phase && reader_run) || flip;

  clock_gate u_table_gate (
    .clock       (clock),
    .reset_n     (reset_n),
    .enable      (table_load),
    .test_enable (scan_enable),
    .gated_clock (table_clock)
  );

  always_ff @(posedge table_clock or negedge reset_n) begin
    if (!reset_n) begin
      table_index <= '0;
      table_issue <= '0;
      threshold_path <= '0;
      threshold_low <= '0;
      threshold_high <= '0;
      context_in_use <= '0;
    end else if (flip) begin
      table_index <= 5'd24;
    end else begin
      table_index <= table_index + 5'd1;
      table_issue <= table_index;
      if (!reader_phase && reader_run) begin
        if (table_data < 5'd24) begin
          threshold_path <= table_data;
          threshold_low <= active_data[8:0];
          threshold_high <= active_data[17:9];
        end else begin
          context_in_use[table_data[2:0]] <= active_data[29];
        end
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      threshold_valid <= 1'b0;
    end else begin
      threshold_valid <= !reader_phase && reader_run && table_data < 5'd24;
    end
  end

endmodule
