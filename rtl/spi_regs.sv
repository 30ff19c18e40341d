module spi_regs (
  input  logic             core_clk,
  input  logic             reset_n,
  input  logic             scan_enable,

  input  logic             spi_sck,
  input  logic             spi_cs_n,
  input  logic             spi_mosi,
  output logic             spi_miso,

  output logic             ingress_soft_reset,
  output logic             datapath_soft_reset,
  input  logic             datapath_reset_n,

  output logic [5:0]       map_address,
  output logic [63:0]      map_write_data,
  output logic             map_write,
  output logic             map_read,
  output logic             swap_request,
  input  logic [63:0]      map_read_data,
  input  logic             map_read_valid,
  input  logic             map_busy,
  input  logic             map_write_refused,
  input  logic             active_map,
  input  logic             swap_pending,
  input  logic             map_valid,

  input  logic [23:0]      slot_ais_sync,
  input  logic [23:0]      slot_lop_sync,
  input  logic [23:0]      slot_ci_sync,
  input  logic             ingress_in_frame_sync,

  input  logic [7:0]       group_skew_alarm,
  input  logic [7:0]       group_fill_alarm,
  input  logic [7:0]       group_j1_alarm,
  input  logic [7:0]       group_running,
  input  logic [23:0]      positive_justification,
  input  logic [23:0]      negative_justification,

  input  logic             ingress_active,
  input  logic [23:0]      increment_toggle,
  input  logic [23:0]      decrement_toggle,
  input  logic             parity_error_toggle,
  input  logic             lof_toggle
);

  localparam logic [15:0] CHIP_ID = 16'h5424;

  // pin synchronisers
  logic sck_sync;
  logic cs_n_sync;
  logic mosi_sync;

  sync_2ff #(.WIDTH(3)) u_sync_pins (
    .clock   (core_clk),
    .reset_n (reset_n),
    .d       ({spi_sck, spi_cs_n, spi_mosi}),
    .q       ({sck_sync, cs_n_sync, mosi_sync})
  );

  // frame tracking
  logic        sck_previous;
  logic        idle_seen;
  logic [4:0]  bit_count;
  logic [14:0] shift_in;
  logic        sck_rise;
  logic        selected;

  assign sck_rise = sck_sync && !sck_previous;

  // a frame counts only after chip select was seen high, so a transfer that
  // began during reset is never decoded from its middle
  assign selected = !cs_n_sync && idle_seen;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      sck_previous <= 1'b0;
      idle_seen <= 1'b0;
      bit_count <= '0;
    end else begin
      sck_previous <= sck_sync;
      if (cs_n_sync) begin
        idle_seen <= 1'b1;
      end
      if (!selected) begin
        bit_count <= '0;
      end else if (sck_rise && bit_count != 5'd24) begin
        bit_count <= bit_count + 5'd1;
      end
    end
  end

  logic shift_in_load;
  logic shift_in_clock;

  assign shift_in_load = selected && sck_rise && bit_count != 5'd24;

  clock_gate u_shift_in_gate (
    .clock       (core_clk),
    .reset_n     (reset_n),
    .enable      (shift_in_load),
    .test_enable (scan_enable),
    .gated_clock (shift_in_clock)
  );

  always_ff @(posedge shift_in_clock or negedge reset_n) begin
    if (!reset_n) begin
      shift_in <= '0;
    end else begin
      shift_in <= {shift_in[13:0], mosi_sync};
    end
  end

  // command and write strobes
  logic        command_done;
  logic        frame_done;
  logic        copy_strobe;
  logic        write_strobe;
  logic        read_command;
  logic [6:0]  address;
  logic [15:0] write_value;

  assign command_done = selected && sck_rise && bit_count == 5'd7;
  assign frame_done = selected && sck_rise && bit_count == 5'd23;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      copy_strobe <= 1'b0;
      write_strobe <= 1'b0;
    end else begin
      copy_strobe <= command_done && shift_in[6];
      write_strobe <= frame_done && !read_command;
    end
  end

  logic command_load;
  logic command_clock;
  logic write_value_load;
  logic write_value_clock;

  assign command_load = command_done;
  assign write_value_load = frame_done;

  clock_gate u_command_gate (
    .clock       (core_clk),
    .reset_n     (reset_n),
    .enable      (command_load),
    .test_enable (scan_enable),
    .gated_clock (command_clock)
  );

  clock_gate u_write_value_gate (
    .clock       (core_clk),
    .reset_n     (reset_n),
    .enable      (write_value_load),
    .test_enable (scan_enable),
    .gated_clock (write_value_clock)
  );

  always_ff @(posedge command_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_command <= 1'b0;
      address <= '0;
    end else begin
      read_command <= shift_in[6];
      address <= {shift_in[5:0], mosi_sync};
    end
  end

  always_ff @(posedge write_value_clock or negedge reset_n) begin
    if (!reset_n) begin
      write_value <= '0;
    end else begin
      write_value <= {shift_in[14:0], mosi_sync};
    end
  end

  // ingress event crossings
  logic        active_sync;
  logic [23:0] increment_sync;
  logic [23:0] decrement_sync;
  logic        parity_sync;
  logic        lof_sync;

  sync_2ff u_sync_active (
    .clock   (core_clk),
    .reset_n (reset_n),
    .d       (ingress_active),
    .q       (active_sync)
  );

  sync_2ff #(.WIDTH(50)) u_sync_events (
    .clock   (core_clk),
    .reset_n (reset_n),
    .d       ({increment_toggle, decrement_toggle, parity_error_toggle, lof_toggle}),
    .q       ({increment_sync, decrement_sync, parity_sync, lof_sync})
  );

  // The toggles fall to zero when the ingress enters reset, which is no event.
  // They are compared one cycle late so that the synchronised active flag,
  // which may arrive a cycle after them, masks that edge.
  logic [49:0] toggle_delayed;
  logic [49:0] toggle_previous;
  logic [49:0] toggle_event;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      toggle_delayed <= '0;
      toggle_previous <= '0;
    end else begin
      toggle_delayed <= {increment_sync, decrement_sync, parity_sync, lof_sync};
      toggle_previous <= toggle_delayed;
    end
  end

  assign toggle_event = (toggle_delayed ^ toggle_previous) & {50{active_sync}};

  logic [23:0] increment_event;
  logic [23:0] decrement_event;
  logic        parity_event;
  logic        lof_event;

  assign increment_event = toggle_event[49:26];
  assign decrement_event = toggle_event[25:2];
  assign parity_event = toggle_event[1];
  assign lof_event = toggle_event[0];

  // read clears
  logic        clear_status;
  logic        clear_group_alarm;
  logic        clear_group_status;
  logic        clear_parity;
  logic        clear_lof;
  logic [23:0] clear_pointer;
  logic [23:0] clear_justification;

  assign clear_status = copy_strobe && address == 7'h03;
  assign clear_group_alarm = copy_strobe && address == 7'h16;
  assign clear_group_status = copy_strobe && address == 7'h17;
  assign clear_parity = copy_strobe && address == 7'h18;
  assign clear_lof = copy_strobe && address == 7'h19;

  always_comb begin
    for (int s = 0; s < 24; s++) begin
      clear_pointer[s] = copy_strobe && address == 7'h20 + 7'(s);
      clear_justification[s] = copy_strobe && address == 7'h40 + 7'(s);
    end
  end

  // writable registers
  logic [15:0] map_data [4];

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      ingress_soft_reset <= 1'b0;
      datapath_soft_reset <= 1'b0;
      swap_request <= 1'b0;
      map_write <= 1'b0;
      map_read <= 1'b0;
    end else begin
      swap_request <= write_strobe && address == 7'h02 && write_value[0];
      map_write <= write_strobe && address == 7'h02 && write_value[1];
      map_read <= write_strobe && address == 7'h02 && write_value[2];

      if (write_strobe && address == 7'h01) begin
        ingress_soft_reset <= write_value[0];
        datapath_soft_reset <= write_value[1];
      end
    end
  end

  logic map_address_load;
  logic map_address_clock;

  assign map_address_load = write_strobe && address == 7'h04;

  clock_gate u_map_address_gate (
    .clock       (core_clk),
    .reset_n     (reset_n),
    .enable      (map_address_load),
    .test_enable (scan_enable),
    .gated_clock (map_address_clock)
  );

  always_ff @(posedge map_address_clock or negedge reset_n) begin
    if (!reset_n) begin
      map_address <= '0;
    end else begin
      map_address <= write_value[5:0];
    end
  end

  // map data, written by the host or loaded by a map read
  for (genvar w = 0; w < 4; w++) begin : g_map_data
    logic map_data_write;
    logic map_data_load;
    logic map_data_clock;

    assign map_data_write = write_strobe && address == 7'h05 + 7'(w);
    assign map_data_load = map_data_write || map_read_valid;

    clock_gate u_map_data_gate (
      .clock       (core_clk),
      .reset_n     (reset_n),
      .enable      (map_data_load),
      .test_enable (scan_enable),
      .gated_clock (map_data_clock)
    );

    always_ff @(posedge map_data_clock or negedge reset_n) begin
      if (!reset_n) begin
        map_data[w] <= '0;
      end else if (map_data_write) begin
        map_data[w] <= write_value;
      end else begin
        map_data[w] <= map_read_data[16*w +: 16];
      end
    end
  end

  assign map_write_data = {map_data[3], map_data[2], map_data[1], map_data[0]};

  // sticky alarms
  logic       write_refused_sticky;
  logic [7:0] skew_alarm_sticky;
  logic [7:0] fill_alarm_sticky;
  logic [7:0] j1_alarm_sticky;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_refused_sticky <= 1'b0;
    end else begin
      if (clear_status) begin
        write_refused_sticky <= map_write_refused;
      end else if (map_write_refused) begin
        write_refused_sticky <= 1'b1;
      end
    end
  end

  // a sticky register changes only on a clear or on an alarm bit
  logic group_alarm_load;
  logic group_alarm_clock;
  logic group_status_load;
  logic group_status_clock;

  assign group_alarm_load = clear_group_alarm || |group_skew_alarm || |group_fill_alarm;
  assign group_status_load = clear_group_status || |group_j1_alarm;

  clock_gate u_group_alarm_gate (
    .clock       (core_clk),
    .reset_n     (reset_n),
    .enable      (group_alarm_load),
    .test_enable (scan_enable),
    .gated_clock (group_alarm_clock)
  );

  clock_gate u_group_status_gate (
    .clock       (core_clk),
    .reset_n     (reset_n),
    .enable      (group_status_load),
    .test_enable (scan_enable),
    .gated_clock (group_status_clock)
  );

  always_ff @(posedge group_alarm_clock or negedge reset_n) begin
    if (!reset_n) begin
      skew_alarm_sticky <= '0;
      fill_alarm_sticky <= '0;
    end else begin
      if (clear_group_alarm) begin
        skew_alarm_sticky <= group_skew_alarm;
        fill_alarm_sticky <= group_fill_alarm;
      end else begin
        skew_alarm_sticky <= skew_alarm_sticky | group_skew_alarm;
        fill_alarm_sticky <= fill_alarm_sticky | group_fill_alarm;
      end
    end
  end

  always_ff @(posedge group_status_clock or negedge reset_n) begin
    if (!reset_n) begin
      j1_alarm_sticky <= '0;
    end else begin
      if (clear_group_status) begin
        j1_alarm_sticky <= group_j1_alarm;
      end else begin
        j1_alarm_sticky <= j1_alarm_sticky | group_j1_alarm;
      end
    end
  end

  // event counters
  logic [15:0]      parity_count;
  logic [15:0]      lof_count;
  logic [23:0][7:0] increment_count;
  logic [23:0][7:0] decrement_count;
  logic [23:0][7:0] positive_count;
  logic [23:0][7:0] negative_count;

  // The saturation compares stay inside the gated counters, so that the
  // enables are only the clear and the event.
  logic parity_count_load;
  logic parity_count_clock;
  logic lof_count_load;
  logic lof_count_clock;

  assign parity_count_load = clear_parity || parity_event;
  assign lof_count_load = clear_lof || lof_event;

  clock_gate u_parity_count_gate (
    .clock       (core_clk),
    .reset_n     (reset_n),
    .enable      (parity_count_load),
    .test_enable (scan_enable),
    .gated_clock (parity_count_clock)
  );

  clock_gate u_lof_count_gate (
    .clock       (core_clk),
    .reset_n     (reset_n),
    .enable      (lof_count_load),
    .test_enable (scan_enable),
    .gated_clock (lof_count_clock)
  );

  always_ff @(posedge parity_count_clock or negedge reset_n) begin
    if (!reset_n) begin
      parity_count <= '0;
    end else if (clear_parity) begin
      parity_count <= {15'd0, parity_event};
    end else if (parity_event && parity_count != 16'hffff) begin
      parity_count <= parity_count + 16'd1;
    end
  end

  always_ff @(posedge lof_count_clock or negedge reset_n) begin
    if (!reset_n) begin
      lof_count <= '0;
    end else if (clear_lof) begin
      lof_count <= {15'd0, lof_event};
    end else if (lof_event && lof_count != 16'hffff) begin
      lof_count <= lof_count + 16'd1;
    end
  end

  // Both counters of a slot share a gate, because they are read and cleared
  // together, so each keeps its own event inside.
  for (genvar s = 0; s < 24; s++) begin : g_pointer_count
    logic pointer_count_load;
    logic pointer_count_clock;

    assign pointer_count_load = clear_pointer[s] || increment_event[s] || decrement_event[s];

    clock_gate u_pointer_count_gate (
      .clock       (core_clk),
      .reset_n     (reset_n),
      .enable      (pointer_count_load),
      .test_enable (scan_enable),
      .gated_clock (pointer_count_clock)
    );

    always_ff @(posedge pointer_count_clock or negedge reset_n) begin
      if (!reset_n) begin
        increment_count[s] <= '0;
        decrement_count[s] <= '0;
      end else if (clear_pointer[s]) begin
        increment_count[s] <= {7'd0, increment_event[s]};
        decrement_count[s] <= {7'd0, decrement_event[s]};
      end else begin
        if (increment_event[s] && increment_count[s] != 8'hff) begin
          increment_count[s] <= increment_count[s] + 8'd1;
        end
        if (decrement_event[s] && decrement_count[s] != 8'hff) begin
          decrement_count[s] <= decrement_count[s] + 8'd1;
        end
      end
    end
  end

  for (genvar s = 0; s < 24; s++) begin : g_justification_count
    logic justification_count_load;
    logic justification_count_clock;

    assign justification_count_load = clear_justification[s] || positive_justification[s]
                                   || negative_justification[s];

    clock_gate u_justification_count_gate (
      .clock       (core_clk),
      .reset_n     (reset_n),
      .enable      (justification_count_load),
      .test_enable (scan_enable),
      .gated_clock (justification_count_clock)
    );

    always_ff @(posedge justification_count_clock or negedge reset_n) begin
      if (!reset_n) begin
        positive_count[s] <= '0;
        negative_count[s] <= '0;
      end else if (clear_justification[s]) begin
        positive_count[s] <= {7'd0, positive_justification[s]};
        negative_count[s] <= {7'd0, negative_justification[s]};
      end else begin
        if (positive_justification[s] && positive_count[s] != 8'hff) begin
          positive_count[s] <= positive_count[s] + 8'd1;
        end
        if (negative_justification[s] && negative_count[s] != 8'hff) begin
          negative_count[s] <= negative_count[s] + 8'd1;
        end
      end
    end
  end

  // read multiplexer
  logic [15:0] read_value;
  logic [15:0] status;

  assign status = {
    8'd0,
    !datapath_reset_n,
    !active_sync,
    map_busy,
    write_refused_sticky,
    ingress_in_frame_sync,
    map_valid,
    swap_pending,
    active_map
  };

  always_comb begin
    read_value = '0;
    case (address)
      7'h00: read_value = CHIP_ID;
      7'h01: read_value = {14'd0, datapath_soft_reset, ingress_soft_reset};
      7'h03: read_value = status;
      7'h04: read_value = {10'd0, map_address};
      7'h05: read_value = map_data[0];
      7'h06: read_value = map_data[1];
      7'h07: read_value = map_data[2];
      7'h08: read_value = map_data[3];
      7'h10: read_value = slot_ais_sync[15:0];
      7'h11: read_value = {8'd0, slot_ais_sync[23:16]};
      7'h12: read_value = slot_lop_sync[15:0];
      7'h13: read_value = {8'd0, slot_lop_sync[23:16]};
      7'h14: read_value = slot_ci_sync[15:0];
      7'h15: read_value = {8'd0, slot_ci_sync[23:16]};
      7'h16: read_value = {fill_alarm_sticky, skew_alarm_sticky};
      7'h17: read_value = {group_running, j1_alarm_sticky};
      7'h18: read_value = parity_count;
      7'h19: read_value = lof_count;
      default: begin
        for (int s = 0; s < 24; s++) begin
          if (address == 7'h20 + 7'(s)) begin
            read_value = {decrement_count[s], increment_count[s]};
          end
          if (address == 7'h40 + 7'(s)) begin
            read_value = {negative_count[s], positive_count[s]};
          end
        end
      end
    endcase
  end

  // miso shifting
  logic [15:0] read_shift;
  logic        miso_next;
  logic        miso_phase;
  logic        next_bit;

  // the next bit is launched once the master has sampled the current one on
  // a rising edge, not on the falling edge, so that the synchroniser delay
  // fits a 10 MHz clock at equal high and low times
  assign next_bit = selected && sck_rise && read_command && bit_count >= 5'd8 && bit_count <= 5'd22;

  logic read_shift_load;
  logic read_shift_clock;

  assign read_shift_load = copy_strobe || next_bit;

  clock_gate u_read_shift_gate (
    .clock       (core_clk),
    .reset_n     (reset_n),
    .enable      (read_shift_load),
    .test_enable (scan_enable),
    .gated_clock (read_shift_clock)
  );

  always_ff @(posedge read_shift_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_shift <= '0;
    end else if (copy_strobe) begin
      read_shift <= {read_value[14:0], 1'b0};
    end else begin
      read_shift <= {read_shift[14:0], 1'b0};
    end
  end

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      miso_next <= 1'b0;
      miso_phase <= 1'b0;
      spi_miso <= 1'b0;
    end else begin
      if (!selected) begin
        miso_next <= 1'b0;
      end else if (copy_strobe) begin
        miso_next <= read_value[15];
      end else if (next_bit) begin
        miso_next <= read_shift[15];
      end

      miso_phase <= !miso_phase;
      if (miso_phase) begin
        spi_miso <= miso_next;
      end
    end
  end

  // spi_miso is launched only on alternate cycles, which backs the two-cycle
  // multicycle on its output path
  miso_two_cycle : assert property (
    @(posedge core_clk) disable iff (!reset_n)
      !(spi_miso != $past(spi_miso) && $past(spi_miso) != $past(spi_miso, 2))
  );

endmodule
