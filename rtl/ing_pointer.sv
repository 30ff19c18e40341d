module ing_pointer (
  input  logic             ing_clk,
  input  logic             ingress_reset_n,
  input  logic             scan_enable,
  input  logic [23:0]      frame_data,
  input  logic [3:0]       frame_row,
  input  logic [9:0]       frame_word,
  input  logic             ingress_in_frame,
  output logic [23:0][9:0] slot_pointer,
  output logic [23:0]      slot_increment,
  output logic [23:0]      slot_decrement,
  output logic [23:0]      slot_absent,
  output logic [23:0]      slot_ais,
  output logic [23:0]      slot_lop,
  output logic [23:0]      slot_ci,
  output logic [23:0]      increment_toggle,
  output logic [23:0]      decrement_toggle
);

  localparam logic [9:0] LAST_OFFSET = 10'd782;

  // a nibble within one bit of the flag pattern is taken as that flag
  function automatic logic near_flag(input logic [3:0] nibble, input logic [3:0] flag);
    logic [3:0] errors;
    errors = nibble ^ flag;
    near_flag = ((errors & (errors - 4'd1)) == 4'd0);
  endfunction

  // byte codes keep only what the interpreter reads: {all ones, NDF normal, NDF enabled, value[9:8]}
  function automatic logic [4:0] first_byte_code(input logic [7:0] first_byte);
    first_byte_code[4] = (first_byte == 8'hFF);
    first_byte_code[3] = near_flag(first_byte[7:4], 4'b0110);
    first_byte_code[2] = near_flag(first_byte[7:4], 4'b1001);
    first_byte_code[1:0] = first_byte[1:0];
  endfunction

  logic [2:0] k;
  logic [6:0] group;
  logic       interpret;

  assign k = frame_word[2:0];
  assign group = frame_word[9:3];
  assign interpret = (frame_row == 4'd3) && (group == 7'd1);

  // member ring and history steps
  logic member_ring_load;
  logic member_ring_clock;
  logic history_load;
  logic history_clock;

  assign member_ring_load = interpret || ((frame_row == 4'd2) && (group == 7'd1));
  assign history_load = interpret;

  clock_gate u_member_ring_gate (
    .clock       (ing_clk),
    .reset_n     (ingress_reset_n),
    .enable      (member_ring_load),
    .test_enable (scan_enable),
    .gated_clock (member_ring_clock)
  );

  clock_gate u_history_gate (
    .clock       (ing_clk),
    .reset_n     (ingress_reset_n),
    .enable      (history_load),
    .test_enable (scan_enable),
    .gated_clock (history_clock)
  );

  // slot table turns, one column of three slots per word
  logic [7:0] slot_table_load;
  logic [7:0] slot_table_clock;

  for (genvar slot_group = 0; slot_group < 8; slot_group++) begin : g_slot_table
    assign slot_table_load[slot_group] = interpret && (k == 3'(slot_group));

    clock_gate u_slot_table_gate (
      .clock       (ing_clk),
      .reset_n     (ingress_reset_n),
      .enable      (slot_table_load[slot_group]),
      .test_enable (scan_enable),
      .gated_clock (slot_table_clock[slot_group])
    );
  end

  slot_turn_onehot : assert property (
    @(posedge ing_clk) disable iff (!ingress_reset_n) $onehot0(slot_table_load)
  );

  slot_turn_in_history : assert property (
    @(posedge ing_clk) disable iff (!ingress_reset_n) !(|slot_table_load) || history_load
  );

  history_in_member_ring : assert property (
    @(posedge ing_clk) disable iff (!ingress_reset_n) !history_load || member_ring_load
  );

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    logic [7:0]       lane_byte;
    logic [7:0][4:0]  first_delay;
    logic [7:0][12:0] member_ring;
    logic [7:0]       lane_lop;
    logic [7:0]       lane_ais;
    logic [7:0]       lane_ci;
    logic [7:0][9:0]  lane_pointer;

    logic [7:0][18:0] history;
    logic [9:0]       candidate;
    logic [1:0]       candidate_count;
    logic [2:0]       invalid_count;
    logic [1:0]       ais_count;
    logic [1:0]       ci_count;
    logic [7:0][2:0]  ndf_history;

    logic             current_lop;
    logic             current_ais;
    logic             current_ci;
    logic [9:0]       current_pointer;

    logic             ci_word;
    logic [4:0]       code;
    logic [7:0]       second_byte;
    logic [9:0]       value;
    logic             all_ones;
    logic             ndf_normal;
    logic             ndf_enabled;
    logic             value_valid;
    logic             ndf_word;
    logic [9:0]       flips;
    logic [2:0]       i_flips;
    logic [2:0]       d_flips;
    logic             increment_word;
    logic             decrement_word;
    logic             candidate_match;
    logic             candidate_third;
    logic             new_value;

    logic             next_lop;
    logic             next_ais;
    logic             next_ci;
    logic [9:0]       next_pointer;
    logic             next_increment;
    logic             next_decrement;
    logic [9:0]       next_candidate;
    logic [1:0]       next_candidate_count;
    logic [2:0]       next_invalid_count;
    logic [1:0]       next_ais_count;
    logic [1:0]       next_ci_count;
    logic [2:0]       next_ndf_count;

    assign lane_byte = frame_data[23 - 8 * lane -: 8];

    // first byte of H1 or D1, eight words back
    always_ff @(posedge ing_clk or negedge ingress_reset_n) begin
      if (!ingress_reset_n) begin
        first_delay <= '0;
      end else begin
        first_delay <= {first_delay[6:0], first_byte_code(lane_byte)};
      end
    end

    // member pointer, stored at D2 and read out in slot order at H2
    always_ff @(posedge member_ring_clock or negedge ingress_reset_n) begin
      if (!ingress_reset_n) begin
        member_ring <= '0;
      end else begin
        member_ring <= {member_ring[6:0], first_delay[7], lane_byte};
      end
    end

    // The counters of the eight slots rotate once per frame and return to place. A hunt that moves
    // the word count inside the H2 window can leave them out of place, which is harmless because
    // every slot passes an out-of-frame H2 position, and is cleared there, before the frame is found.
    assign {candidate, candidate_count, invalid_count, ais_count, ci_count} = history[7];

    always_ff @(posedge history_clock or negedge ingress_reset_n) begin
      if (!ingress_reset_n) begin
        history <= '0;
      end else begin
        history <= {history[6:0], next_candidate, next_candidate_count, next_invalid_count, next_ais_count, next_ci_count};
      end
    end

    // ndf counts, rotating with history
    always_ff @(posedge history_clock or negedge ingress_reset_n) begin
      if (!ingress_reset_n) begin
        ndf_history <= '0;
      end else begin
        ndf_history <= {ndf_history[6:0], next_ndf_count};
      end
    end

    // this lane's eight slots, selected by k
    for (genvar slot_group = 0; slot_group < 8; slot_group++) begin : g_view
      assign lane_lop[slot_group] = slot_lop[3 * slot_group + lane];
      assign lane_ais[slot_group] = slot_ais[3 * slot_group + lane];
      assign lane_ci[slot_group] = slot_ci[3 * slot_group + lane];
      assign lane_pointer[slot_group] = slot_pointer[3 * slot_group + lane];
    end

    assign current_lop = lane_lop[k];
    assign current_ais = lane_ais[k];
    assign current_ci = lane_ci[k];
    assign current_pointer = lane_pointer[k];

    // effective pointer word
    assign ci_word = first_delay[7][2] && (first_delay[7][1:0] == 2'b11) && (lane_byte == 8'hFF);
    assign code = ci_word ? member_ring[7][12:8] : first_delay[7];
    assign second_byte = ci_word ? member_ring[7][7:0] : lane_byte;
    assign value = {code[1:0], second_byte};
    assign all_ones = code[4] && (second_byte == 8'hFF);
    assign ndf_normal = code[3];
    assign ndf_enabled = code[2];
    assign value_valid = (value <= LAST_OFFSET);
    assign ndf_word = ndf_enabled && value_valid;

    // justification votes
    assign flips = value ^ current_pointer;
    assign i_flips = 3'(flips[9]) + 3'(flips[7]) + 3'(flips[5]) + 3'(flips[3]) + 3'(flips[1]);
    assign d_flips = 3'(flips[8]) + 3'(flips[6]) + 3'(flips[4]) + 3'(flips[2]) + 3'(flips[0]);
    assign increment_word = ndf_normal && (i_flips >= 3'd3) && (d_flips <= 3'd2);
    assign decrement_word = ndf_normal && (d_flips >= 3'd3) && (i_flips <= 3'd2);

    assign new_value = ndf_normal && value_valid;
    assign candidate_match = (candidate_count != 2'd0) && (candidate == value);
    assign candidate_third = candidate_match && (candidate_count == 2'd2);

    // pointer state
    always_comb begin
      next_lop = current_lop;
      next_ais = current_ais;
      next_pointer = current_pointer;
      next_increment = 1'b0;
      next_decrement = 1'b0;
      next_candidate = candidate;
      next_candidate_count = 2'd0;
      next_invalid_count = 3'd0;
      next_ais_count = 2'd0;

      if (!ingress_in_frame) begin
        next_lop = 1'b1;
        next_ais = 1'b0;
      end else if (!current_lop && !current_ais) begin
        if (all_ones) begin
          if (ais_count == 2'd2) begin
            next_ais = 1'b1;
          end else begin
            next_ais_count = ais_count + 2'd1;
          end
        end else if (ndf_word) begin
          // the eighth ndf in a row is a loss of pointer
          next_pointer = value;
          if (ndf_history[7] == 3'd7) begin
            next_lop = 1'b1;
          end
        end else if (ndf_normal && (value == current_pointer)) begin
          next_pointer = current_pointer;
        end else if (increment_word) begin
          next_increment = 1'b1;
          if (current_pointer == LAST_OFFSET) begin
            next_pointer = 10'd0;
          end else begin
            next_pointer = current_pointer + 10'd1;
          end
        end else if (decrement_word) begin
          next_decrement = 1'b1;
          if (current_pointer == 10'd0) begin
            next_pointer = LAST_OFFSET;
          end else begin
            next_pointer = current_pointer - 10'd1;
          end
        end else if (new_value && candidate_third) begin
          next_pointer = value;
        end else begin
          // an unconfirmed new value counts as invalid until its third frame
          if (new_value) begin
            next_candidate = value;
            next_candidate_count = candidate_match ? candidate_count + 2'd1 : 2'd1;
          end
          // a NEW frame that ends in LOP keeps its new-value count, so two more can end LOP
          if (invalid_count == 3'd7) begin
            next_lop = 1'b1;
          end else begin
            next_invalid_count = invalid_count + 3'd1;
          end
        end
      end else begin
        if (ndf_word && current_lop) begin
          // an ndf never ends lop
          next_lop = 1'b1;
          next_ais = 1'b0;
          next_pointer = value;
        end else if (ndf_word || (new_value && candidate_third)) begin
          next_lop = 1'b0;
          next_ais = 1'b0;
          next_pointer = value;
        end else if (new_value) begin
          next_candidate = value;
          next_candidate_count = candidate_match ? candidate_count + 2'd1 : 2'd1;
        end else if (all_ones) begin
          if (ais_count == 2'd2) begin
            next_lop = 1'b0;
            next_ais = 1'b1;
          end else begin
            next_ais_count = ais_count + 2'd1;
          end
        end else begin
          if (invalid_count == 3'd7) begin
            next_lop = 1'b1;
            next_ais = 1'b0;
          end else begin
            next_invalid_count = invalid_count + 3'd1;
          end
        end
      end
    end

    // ndf count, held at seven
    always_comb begin
      next_ndf_count = 3'd0;
      if (ingress_in_frame && ndf_word) begin
        if (ndf_history[7] == 3'd7) begin
          next_ndf_count = 3'd7;
        end else begin
          next_ndf_count = ndf_history[7] + 3'd1;
        end
      end
    end

    // concatenation indication
    always_comb begin
      next_ci = current_ci;
      next_ci_count = 2'd0;
      if (!ingress_in_frame) begin
        next_ci = 1'b0;
      end else if (ci_word != current_ci) begin
        if (ci_count == 2'd2) begin
          next_ci = ci_word;
        end else begin
          next_ci_count = ci_count + 2'd1;
        end
      end
    end

    // slot table write
    for (genvar slot_group = 0; slot_group < 8; slot_group++) begin : g_slot
      localparam int S = 3 * slot_group + lane;

      always_ff @(posedge slot_table_clock[slot_group] or negedge ingress_reset_n) begin
        if (!ingress_reset_n) begin
          slot_lop[S] <= 1'b1;
          slot_ais[S] <= 1'b0;
          slot_ci[S] <= 1'b0;
          slot_pointer[S] <= 10'd0;
          slot_increment[S] <= 1'b0;
          slot_decrement[S] <= 1'b0;
          increment_toggle[S] <= 1'b0;
          decrement_toggle[S] <= 1'b0;
        end else begin
          slot_lop[S] <= next_lop;
          slot_ais[S] <= next_ais;
          slot_ci[S] <= next_ci;
          slot_pointer[S] <= next_pointer;
          slot_increment[S] <= next_increment;
          slot_decrement[S] <= next_decrement;
          increment_toggle[S] <= increment_toggle[S] ^ next_increment;
          decrement_toggle[S] <= decrement_toggle[S] ^ next_decrement;
        end
      end
    end
  end

  // absent slots
  always_ff @(posedge ing_clk or negedge ingress_reset_n) begin
    if (!ingress_reset_n) begin
      slot_absent <= '1;
    end else begin
      slot_absent <= slot_lop | slot_ais | {24{~ingress_in_frame}};
    end
  end

endmodule
