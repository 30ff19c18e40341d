module ing_frame (
  input  logic        ing_clk,
  input  logic        ingress_reset_n,
  input  logic        scan_enable,
  input  logic [23:0] capture_data,
  input  logic        capture_spe,
  input  logic        capture_j0j1,
  output logic [23:0] frame_data,
  output logic [3:0]  frame_row,
  output logic [9:0]  frame_word,
  output logic        ingress_in_frame,
  output logic        lof_toggle
);

  typedef enum logic [1:0] {
    HUNT    = 2'd0,
    CONFIRM = 2'd1,
    LOCKED  = 2'd2
  } frame_state_t;

  frame_state_t state;
  logic [3:0]   row;
  logic [9:0]   word;
  logic [1:0]   miss_count;
  logic         stray_marker;
  logic         marker;
  logic         expected_place;
  logic         marker_good;
  logic         take_marker;
  logic [3:0]   word_row;
  logic [9:0]   word_column;
  logic         row_end;

  assign marker = capture_j0j1 & ~capture_spe;
  assign expected_place = (row == 4'd0) && (word == 10'd16);
  assign marker_good = marker & ~stray_marker;

  // hunting takes the next marker, confirming takes a misplaced one
  assign take_marker = marker & ~expected_place & (state != LOCKED);

  assign word_row = take_marker ? 4'd0 : row;
  assign word_column = take_marker ? 10'd16 : word;
  assign row_end = (word_column == 10'd719);

  // row and word counters
  always_ff @(posedge ing_clk or negedge ingress_reset_n) begin
    if (!ingress_reset_n) begin
      row <= 4'd0;
      word <= 10'd0;
    end else begin
      if (row_end) begin
        word <= 10'd0;
        if (word_row == 4'd8) begin
          row <= 4'd0;
        end else begin
          row <= word_row + 4'd1;
        end
      end else begin
        word <= word_column + 10'd1;
        row <= word_row;
      end
    end
  end

  // frame state
  logic frame_state_load;
  logic frame_state_clock;

  assign frame_state_load = (state != LOCKED) || expected_place || marker;

  clock_gate u_frame_state_gate (
    .clock       (ing_clk),
    .reset_n     (ingress_reset_n),
    .enable      (frame_state_load),
    .test_enable (scan_enable),
    .gated_clock (frame_state_clock)
  );

  always_ff @(posedge frame_state_clock or negedge ingress_reset_n) begin
    if (!ingress_reset_n) begin
      state <= HUNT;
      miss_count <= 2'd0;
      stray_marker <= 1'b0;
      lof_toggle <= 1'b0;
    end else begin
      case (state)
        HUNT: begin
          if (marker) begin
            state <= CONFIRM;
          end
          stray_marker <= 1'b0;
        end
        CONFIRM: begin
          if (expected_place) begin
            if (marker) begin
              state <= LOCKED;
            end else begin
              state <= HUNT;
            end
          end
          miss_count <= 2'd0;
          stray_marker <= 1'b0;
        end
        default: begin
          if (expected_place) begin
            stray_marker <= 1'b0;
            if (marker_good) begin
              miss_count <= 2'd0;
            end else if (miss_count == 2'd2) begin
              state <= HUNT;
              miss_count <= 2'd0;
              lof_toggle <= ~lof_toggle;
            end else begin
              miss_count <= miss_count + 2'd1;
            end
          end else if (marker) begin
            stray_marker <= 1'b1;
          end
        end
      endcase
    end
  end

  // position of the outgoing word
  always_ff @(posedge ing_clk or negedge ingress_reset_n) begin
    if (!ingress_reset_n) begin
      frame_data <= '0;
      frame_row <= 4'd0;
      frame_word <= 10'd0;
      ingress_in_frame <= 1'b0;
    end else begin
      frame_data <= capture_data;
      frame_row <= word_row;
      frame_word <= word_column;
      ingress_in_frame <= (state == LOCKED);
    end
  end

endmodule
