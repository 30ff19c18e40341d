module dsk_write (
  input  logic              ing_clk,
  input  logic              ingress_reset_n,
  input  logic              scan_enable,
  input  logic [23:0]       frame_data,
  input  logic [3:0]        frame_row,
  input  logic [9:0]        frame_word,
  input  logic [23:0][9:0]  slot_pointer,
  input  logic [23:0]       slot_increment,
  input  logic [23:0]       slot_decrement,
  input  logic [23:0]       slot_absent,
  input  logic              writer_stop_request,
  output logic [3:0]        dsk_write_enable,
  output logic [3:0][9:0]   dsk_write_address,
  output logic [3:0][31:0]  dsk_write_data,
  output logic [3:0][31:0]  dsk_write_mask,
  output logic [23:0][8:0]  write_pointer_gray,
  output logic [23:0][8:0]  j1_address,
  output logic [23:0]       j1_toggle,
  output logic              writer_stopped,
  output logic              ingress_active
);

  localparam logic [8:0] RING_LAST = 9'd509;

  function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
    gray_to_binary[8] = gray[8];
    for (int i = 7; i >= 0; i--) begin
      gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
    end
  endfunction

  function automatic logic [9:0] row_base(input logic [3:0] row);
    case (row)
      4'd3:    row_base = 10'd0;
      4'd4:    row_base = 10'd87;
      4'd5:    row_base = 10'd174;
      4'd6:    row_base = 10'd261;
      4'd7:    row_base = 10'd348;
      4'd8:    row_base = 10'd435;
      4'd0:    row_base = 10'd522;
      4'd1:    row_base = 10'd609;
      default: row_base = 10'd696;
    endcase
  endfunction

  logic [2:0] k;
  logic [6:0] group;
  logic       payload;
  logic       h3_word;
  logic       stuff_word;
  logic [9:0] offset;

  logic [2:0]      first_k;
  logic [2:0]      first_write;
  logic [2:0]      first_j1;
  logic [2:0][7:0] first_byte;

  logic [2:0]      second_k;
  logic [2:0]      second_write;
  logic [2:0][8:0] second_position;
  logic [2:0][9:0] second_lane;

  logic [2:0][9:0] lane_address;
  logic [2:0][1:0] lane_select;
  logic [3:0]      route_enable;
  logic [3:0][9:0] route_address;
  logic [3:0][9:0] route_lane;
  logic [3:0][1:0] route_select;
  logic            stop_request;

  // byte position in the frame
  assign k = frame_word[2:0];
  assign group = frame_word[9:3];
  assign payload = (group >= 7'd3);
  assign h3_word = (frame_row == 4'd3) && (group == 7'd2);
  assign stuff_word = (frame_row == 4'd3) && (group == 7'd3);
  assign offset = row_base(frame_row) + 10'(group - 7'd3);

  // byte selection and J1 flag
  for (genvar lane = 0; lane < 3; lane++) begin : g_select
    logic [7:0]      lane_absent;
    logic [7:0]      lane_increment;
    logic [7:0]      lane_decrement;
    logic [7:0][9:0] lane_pointer;
    logic            increment;
    logic            decrement;
    logic [9:0]      pointer;
    logic            write;
    logic            j1;

    for (genvar slot_group = 0; slot_group < 8; slot_group++) begin : g_view
      assign lane_absent[slot_group] = slot_absent[3 * slot_group + lane];
      assign lane_increment[slot_group] = slot_increment[3 * slot_group + lane];
      assign lane_decrement[slot_group] = slot_decrement[3 * slot_group + lane];
      assign lane_pointer[slot_group] = slot_pointer[3 * slot_group + lane];
    end

    assign increment = lane_increment[k];
    assign decrement = lane_decrement[k];
    assign pointer = lane_pointer[k];
    assign write = !lane_absent[k] && ((payload && !(stuff_word && increment)) || (h3_word && decrement));

    // a decrement from 0 to 782 moves J1 into H3
    assign j1 = (payload && (offset == pointer)) || (h3_word && decrement && (pointer == 10'd782));

    always_ff @(posedge ing_clk or negedge ingress_reset_n) begin
      if (!ingress_reset_n) begin
        first_write[lane] <= 1'b0;
        first_j1[lane] <= 1'b0;
        first_byte[lane] <= 8'd0;
      end else begin
        first_write[lane] <= write;
        first_j1[lane] <= j1;
        first_byte[lane] <= frame_data[23 - 8 * lane -: 8];
      end
    end
  end

  always_ff @(posedge ing_clk or negedge ingress_reset_n) begin
    if (!ingress_reset_n) begin
      first_k <= 3'd0;
    end else begin
      first_k <= k;
    end
  end

  // one gate pair per column of slots 3k, 3k+1 and 3k+2, whose bytes are written together
  logic [7:0] write_pointer_clock;
  logic [7:0] j1_clock;

  for (genvar slot_group = 0; slot_group < 8; slot_group++) begin : g_column
    logic write_pointer_load;
    logic j1_load;

    assign write_pointer_load = first_k == 3'(slot_group);
    assign j1_load = first_k == 3'(slot_group) && |(first_write & first_j1);

    clock_gate u_write_pointer_gate (
      .clock       (ing_clk),
      .reset_n     (ingress_reset_n),
      .enable      (write_pointer_load),
      .test_enable (scan_enable),
      .gated_clock (write_pointer_clock[slot_group])
    );

    clock_gate u_j1_gate (
      .clock       (ing_clk),
      .reset_n     (ingress_reset_n),
      .enable      (j1_load),
      .test_enable (scan_enable),
      .gated_clock (j1_clock[slot_group])
    );
  end

  // write pointers, kept as the Gray code of wp+1
  for (genvar lane = 0; lane < 3; lane++) begin : g_pointer
    logic [7:0][8:0] lane_gray;
    logic [8:0]      count;
    logic [8:0]      position;
    logic [8:0]      next_count;

    for (genvar slot_group = 0; slot_group < 8; slot_group++) begin : g_view
      assign lane_gray[slot_group] = write_pointer_gray[3 * slot_group + lane];
    end

    assign count = gray_to_binary(lane_gray[first_k]);
    assign position = count - 9'd1;
    assign next_count = (position == RING_LAST) ? 9'd1 : count + 9'd1;

    for (genvar slot_group = 0; slot_group < 8; slot_group++) begin : g_slot
      localparam int S = 3 * slot_group + lane;

      always_ff @(posedge write_pointer_clock[slot_group] or negedge ingress_reset_n) begin
        if (!ingress_reset_n) begin
          write_pointer_gray[S] <= 9'd1;
        end else if (first_write[lane] && (first_k == 3'(slot_group))) begin
          write_pointer_gray[S] <= next_count ^ (next_count >> 1);
        end
      end

      always_ff @(posedge j1_clock[slot_group] or negedge ingress_reset_n) begin
        if (!ingress_reset_n) begin
          j1_address[S] <= 9'd0;
          j1_toggle[S] <= 1'b0;
        end else if (first_write[lane] && (first_k == 3'(slot_group)) && first_j1[lane]) begin
          j1_address[S] <= position;
          j1_toggle[S] <= ~j1_toggle[S];
        end
      end
    end

    always_ff @(posedge ing_clk or negedge ingress_reset_n) begin
      if (!ingress_reset_n) begin
        second_write[lane] <= 1'b0;
        second_position[lane] <= 9'd0;
        second_lane[lane] <= 10'd0;
      end else begin
        second_write[lane] <= first_write[lane];
        second_position[lane] <= position;
        second_lane[lane] <= {~^{first_j1[lane], first_byte[lane]}, first_j1[lane], first_byte[lane]};
      end
    end
  end

  always_ff @(posedge ing_clk or negedge ingress_reset_n) begin
    if (!ingress_reset_n) begin
      second_k <= 3'd0;
    end else begin
      second_k <= first_k;
    end
  end

  // ring position to word address and lane
  for (genvar lane = 0; lane < 3; lane++) begin : g_address
    logic [2:0] local_slot;
    logic [9:0] base;
    logic [7:0] quotient;

    assign local_slot = 3'((5'(second_k) * 5'd3 + 5'(lane)) >> 2);
    assign base = 10'(local_slot) * 10'd170;

    // multiply by 171/512 divides by three exactly for positions below 512
    assign quotient = 8'((18'(second_position[lane]) * 18'd171) >> 9);
    assign lane_address[lane] = base + 10'(quotient);
    assign lane_select[lane] = 2'(second_position[lane] - 9'(quotient) * 9'd3);
  end

  // slots 3k, 3k+1 and 3k+2 fall in macros -k, 1-k and 2-k (mod 4)
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      logic [1:0] lane;
      lane = 2'(macro) + 2'(second_k);
      route_enable[macro] = 1'b0;
      route_address[macro] = lane_address[0];
      route_lane[macro] = second_lane[0];
      route_select[macro] = lane_select[0];
      case (lane)
        2'd0: begin
          route_enable[macro] = second_write[0];
        end
        2'd1: begin
          route_enable[macro] = second_write[1];
          route_address[macro] = lane_address[1];
          route_lane[macro] = second_lane[1];
          route_select[macro] = lane_select[1];
        end
        2'd2: begin
          route_enable[macro] = second_write[2];
          route_address[macro] = lane_address[2];
          route_lane[macro] = second_lane[2];
          route_select[macro] = lane_select[2];
        end
        default: begin
          route_enable[macro] = 1'b0;
        end
      endcase
    end
  end

  sync_2ff u_stop_sync (
    .clock   (ing_clk),
    .reset_n (ingress_reset_n),
    .d       (writer_stop_request),
    .q       (stop_request)
  );

  // macro write port registers
  for (genvar macro = 0; macro < 4; macro++) begin : g_port
    always_ff @(posedge ing_clk or negedge ingress_reset_n) begin
      if (!ingress_reset_n) begin
        dsk_write_enable[macro] <= 1'b0;
        dsk_write_address[macro] <= 10'd0;
        dsk_write_data[macro] <= 32'd0;
        dsk_write_mask[macro] <= 32'd0;
      end else begin
        dsk_write_enable[macro] <= route_enable[macro] && !stop_request;
        dsk_write_address[macro] <= route_address[macro];
        dsk_write_data[macro] <= {2'b00, route_lane[macro], route_lane[macro], route_lane[macro]};
        dsk_write_mask[macro][31:30] <= 2'b11;
        dsk_write_mask[macro][29:20] <= {10{route_select[macro] == 2'd2}};
        dsk_write_mask[macro][19:10] <= {10{route_select[macro] == 2'd1}};
        dsk_write_mask[macro][9:0] <= {10{route_select[macro] == 2'd0}};
      end
    end
  end

  // stop handshake and domain state
  always_ff @(posedge ing_clk or negedge ingress_reset_n) begin
    if (!ingress_reset_n) begin
      writer_stopped <= 1'b0;
      ingress_active <= 1'b0;
    end else begin
      writer_stopped <= stop_request;
      ingress_active <= 1'b1;
    end
  end

endmodule
