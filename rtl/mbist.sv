module mbist (
  input  logic             core_clk,
  input  logic             reset_n,
  input  logic             scan_enable,

  input  logic             mbist_request,
  input  logic [2:0]       mbist_algorithm,
  output logic             mbist_acknowledge,
  output logic             mbist_done,
  output logic             mbist_pass,
  output logic [5:0]       mbist_fail,

  output logic             writer_stop_request,
  input  logic             writer_stopped,
  output logic             datapath_hold,

  output logic             dsk_bist_enable,
  output logic             dsk_bist_a_enable,
  output logic             dsk_bist_a_write,
  output logic [9:0]       dsk_bist_a_address,
  output logic [31:0]      dsk_bist_a_data,
  output logic [31:0]      dsk_bist_a_mask,
  output logic             dsk_bist_b_enable,
  output logic             dsk_bist_b_read,
  output logic [9:0]       dsk_bist_b_address,
  input  logic [3:0][31:0] dsk_read_data,

  output logic             map_bist_enable,
  output logic             map_bist_enable_access,
  output logic             map_bist_write,
  output logic [5:0]       map_bist_address,
  output logic [63:0]      map_bist_data,
  output logic [63:0]      map_bist_mask,
  input  logic [1:0][63:0] map_read_data
);

  localparam logic [2:0] MARCH_C_MINUS = 3'b111;
  localparam int SETTLE_CYCLES = 8;

  typedef enum logic [2:0] {
    IDLE,
    STOP_WRITER,
    SETTLE_IN,
    SETTLE_ENABLED,
    RUN,
    DRAIN,
    SETTLE_OUT
  } state_t;

  // tap handshake
  logic request_sync;
  logic writer_stopped_sync;
  logic start;

  sync_2ff #(.WIDTH(2)) u_sync_inputs (
    .clock   (core_clk),
    .reset_n (reset_n),
    .d       ({mbist_request, writer_stopped}),
    .q       ({request_sync, writer_stopped_sync})
  );

  // the algorithm field is held by the TAP while its request is up
  assign start = request_sync && !mbist_acknowledge;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      mbist_acknowledge <= 1'b0;
    end else begin
      mbist_acknowledge <= request_sync;
    end
  end

  // sequencing
  state_t     state;
  logic [3:0] settle_count;
  logic [2:0] element;
  logic       operation;
  logic [9:0] address;
  logic       phase;
  logic       last_address;
  logic       last_operation;
  logic       descending;
  logic       settled;
  logic       compare_idle;

  assign descending = element == 3'd3 || element == 3'd4;
  assign last_address = descending ? address == 10'd0 : address == 10'd1023;
  assign last_operation = element == 3'd0 || element == 3'd5 || operation;
  assign settled = settle_count == 4'(SETTLE_CYCLES - 1);

  // mbist_fail shares the sequence gate. Its compares come in RUN and DRAIN
  // only, but the check terms stay in the enable rather than rely on that.
  logic dsk_check_2;
  logic map_check_2;
  logic sequence_load;
  logic sequence_clock;

  assign sequence_load = (state != IDLE) || start || dsk_check_2 || map_check_2;

  clock_gate u_sequence_gate (
    .clock       (core_clk),
    .reset_n     (reset_n),
    .enable      (sequence_load),
    .test_enable (scan_enable),
    .gated_clock (sequence_clock)
  );

  always_ff @(posedge sequence_clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      settle_count <= '0;
      element <= '0;
      operation <= 1'b0;
      address <= '0;
      phase <= 1'b0;
      writer_stop_request <= 1'b0;
      dsk_bist_enable <= 1'b0;
      map_bist_enable <= 1'b0;
      mbist_done <= 1'b0;
      mbist_pass <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && mbist_algorithm == MARCH_C_MINUS) begin
            writer_stop_request <= 1'b1;
            mbist_done <= 1'b0;
            mbist_pass <= 1'b0;
            state <= STOP_WRITER;
          end else if (start) begin
            mbist_done <= 1'b1;
            mbist_pass <= 1'b0;
          end
        end

        STOP_WRITER: begin
          settle_count <= '0;
          if (writer_stopped_sync) begin
            state <= SETTLE_IN;
          end
        end

        // Eight core cycles cover two ingress clock cycles with margin, and
        // no port is accessed across the switch of the BIST enables.
        SETTLE_IN: begin
          settle_count <= settle_count + 4'd1;
          if (settled) begin
            settle_count <= '0;
            dsk_bist_enable <= 1'b1;
            map_bist_enable <= 1'b1;
            state <= SETTLE_ENABLED;
          end
        end

        SETTLE_ENABLED: begin
          settle_count <= settle_count + 4'd1;
          element <= '0;
          operation <= 1'b0;
          address <= '0;
          phase <= 1'b0;
          if (settled) begin
            settle_count <= '0;
            state <= RUN;
          end
        end

        RUN: begin
          phase <= !phase;
          if (phase) begin
            if (!last_operation) begin
              operation <= 1'b1;
            end else begin
              operation <= 1'b0;
              if (!last_address) begin
                address <= descending ? address - 10'd1 : address + 10'd1;
              end else if (element == 3'd5) begin
                state <= DRAIN;
              end else begin
                element <= element + 3'd1;
                address <= element == 3'd2 || element == 3'd3 ? 10'd1023 : 10'd0;
              end
            end
          end
        end

        // done follows the last compare by one cycle, ahead of the release
        DRAIN: begin
          settle_count <= settle_count + 4'd1;
          if (compare_idle && !mbist_done) begin
            mbist_done <= 1'b1;
            mbist_pass <= mbist_fail == 6'd0;
          end
          if (settled) begin
            settle_count <= '0;
            dsk_bist_enable <= 1'b0;
            map_bist_enable <= 1'b0;
            state <= SETTLE_OUT;
          end
        end

        SETTLE_OUT: begin
          settle_count <= settle_count + 4'd1;
          if (settled) begin
            settle_count <= '0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign datapath_hold = writer_stop_request;

  // march c- operations
  logic issue;
  logic read_operation;
  logic data_value;
  logic map_in_range;

  assign issue = state == RUN && !phase;
  assign read_operation = element != 3'd0 && !operation;
  assign data_value = element[0] ^ read_operation;
  assign map_in_range = address[9:6] == 4'd0;

  logic expected;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      dsk_bist_a_enable <= 1'b0;
      dsk_bist_a_write <= 1'b0;
      dsk_bist_b_enable <= 1'b0;
      dsk_bist_b_read <= 1'b0;
      map_bist_enable_access <= 1'b0;
      map_bist_write <= 1'b0;
    end else begin
      dsk_bist_a_enable <= issue && !read_operation;
      dsk_bist_a_write <= issue && !read_operation;
      dsk_bist_b_enable <= issue && read_operation;
      dsk_bist_b_read <= issue && read_operation;
      map_bist_enable_access <= issue && map_in_range;
      map_bist_write <= issue && map_in_range && !read_operation;
    end
  end

  logic access_load;
  logic access_clock;

  assign access_load = issue;

  clock_gate u_access_gate (
    .clock       (core_clk),
    .reset_n     (reset_n),
    .enable      (access_load),
    .test_enable (scan_enable),
    .gated_clock (access_clock)
  );

  always_ff @(posedge access_clock or negedge reset_n) begin
    if (!reset_n) begin
      dsk_bist_a_address <= '0;
      dsk_bist_b_address <= '0;
      dsk_bist_a_data <= '0;
      map_bist_address <= '0;
      map_bist_data <= '0;
      expected <= 1'b0;
    end else begin
      dsk_bist_a_address <= address;
      dsk_bist_b_address <= address;
      map_bist_address <= address[5:0];
      dsk_bist_a_data <= {32{data_value}};
      map_bist_data <= {64{data_value}};
      expected <= data_value;
    end
  end

  assign dsk_bist_a_mask = '1;
  assign map_bist_mask = '1;

  // compare two cycles after the read
  logic map_read;
  logic dsk_check_1;
  logic map_check_1;
  logic expected_1;
  logic expected_2;

  assign map_read = map_bist_enable_access && !map_bist_write;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      dsk_check_1 <= 1'b0;
      dsk_check_2 <= 1'b0;
      map_check_1 <= 1'b0;
      map_check_2 <= 1'b0;
      expected_1 <= 1'b0;
      expected_2 <= 1'b0;
    end else begin
      dsk_check_1 <= dsk_bist_b_read;
      dsk_check_2 <= dsk_check_1;
      map_check_1 <= map_read;
      map_check_2 <= map_check_1;
      expected_1 <= expected;
      expected_2 <= expected_1;
    end
  end

  always_ff @(posedge sequence_clock or negedge reset_n) begin
    if (!reset_n) begin
      mbist_fail <= '0;
    end else if (state == IDLE && start) begin
      mbist_fail <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (dsk_check_2 && dsk_read_data[m] != {32{expected_2}}) begin
          mbist_fail[m] <= 1'b1;
        end
      end
      for (int m = 0; m < 2; m++) begin
        if (map_check_2 && map_read_data[m] != {64{expected_2}}) begin
          mbist_fail[4 + m] <= 1'b1;
        end
      end
    end
  end

  assign compare_idle = !dsk_bist_b_read && !dsk_check_1 && !dsk_check_2 && !map_read && !map_check_1 && !map_check_2;

  // read data is compared two cycles after the read, so no read may follow
  // in the next cycle
  dsk_read_spacing : assert property (
    @(posedge core_clk) disable iff (!reset_n) !(dsk_bist_b_read && $past(dsk_bist_b_read))
  );

  compare_in_run : assert property (
    @(posedge core_clk) disable iff (!reset_n) !(dsk_check_2 || map_check_2) || state != IDLE
  );

  map_read_spacing : assert property (
    @(posedge core_clk) disable iff (!reset_n) !(map_read && $past(map_read))
  );

endmodule
