module tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       rst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,

  output logic       test_mode,

  output logic       mbist_request,
  output logic [2:0] mbist_algorithm,
  input  logic       mbist_acknowledge,
  input  logic       mbist_done,
  input  logic       mbist_pass,
  input  logic [5:0] mbist_fail
);

  localparam logic [31:0] IDCODE_VALUE = 32'h2542_4001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_SCAN_MODE = 4'b1001;

  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'h1;
  localparam logic [3:0] SELECT_DR = 4'h2;
  localparam logic [3:0] CAPTURE_DR = 4'h3;
  localparam logic [3:0] SHIFT_DR = 4'h4;
  localparam logic [3:0] EXIT1_DR = 4'h5;
  localparam logic [3:0] PAUSE_DR = 4'h6;
  localparam logic [3:0] EXIT2_DR = 4'h7;
  localparam logic [3:0] UPDATE_DR = 4'h8;
  localparam logic [3:0] SELECT_IR = 4'h9;
  localparam logic [3:0] CAPTURE_IR = 4'ha;
  localparam logic [3:0] SHIFT_IR = 4'hb;
  localparam logic [3:0] EXIT1_IR = 4'hc;
  localparam logic [3:0] PAUSE_IR = 4'hd;
  localparam logic [3:0] EXIT2_IR = 4'he;
  localparam logic [3:0] UPDATE_IR = 4'hf;

  logic [3:0] state;
  logic [3:0] state_next;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // The chip reset also clears test_mode and the MBIST request, which power up at random when
  // trst_n is never asserted. Its release is synchronised to tck and waits for tck edges, so
  // with tck idle both stay clear.
  logic chip_reset_n;
  logic control_reset_n;

  reset_sync u_reset_chip (
    .clock       (tck),
    .reset_n_in  (rst_n),
    .reset_n_out (chip_reset_n)
  );

  assign control_reset_n = trst_n && chip_reset_n;

  // mbist status from the core domain
  logic acknowledge_sync;
  logic done_sync;
  logic busy;
  logic status_ready;

  sync_2ff #(.WIDTH(2)) u_sync_mbist (
    .clock   (tck),
    .reset_n (trst_n),
    .d       ({mbist_acknowledge, mbist_done}),
    .q       ({acknowledge_sync, done_sync})
  );

  // Pass and fail bits change with the acknowledge, which reaches this domain
  // by the edge on which the request falls, so they are read only once the
  // request is down and the synchronised done is set.
  assign busy = mbist_request || acknowledge_sync;
  assign status_ready = done_sync && !mbist_request;

  // instruction register
  logic [3:0] instruction;
  logic [3:0] instruction_shift;
  logic [3:0] instruction_shift_next;
  logic       select_idcode;
  logic       select_mbist;

  assign select_idcode = instruction == IR_IDCODE;
  assign select_mbist = instruction == IR_MBIST;

  always_comb begin
    instruction_shift_next = instruction_shift;
    if (state == CAPTURE_IR) begin
      instruction_shift_next = 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift_next = {tdi, instruction_shift[3:1]};
    end
  end

  // Update-IR and Update-DR act on the rising edge that enters them, half a
  // cycle ahead of the standard's falling edge, so a status capture right
  // after an MBIST start already sees the core's answer.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= 4'b0001;
      instruction <= IR_IDCODE;
    end else begin
      instruction_shift <= instruction_shift_next;
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IR_IDCODE;
      end else if (state_next == UPDATE_IR) begin
        instruction <= instruction_shift;
      end
    end
  end

  always_ff @(posedge tck or negedge control_reset_n) begin
    if (!control_reset_n) begin
      test_mode <= 1'b0;
    end else begin
      if (state == TEST_LOGIC_RESET) begin
        test_mode <= 1'b0;
      end else if (state_next == UPDATE_IR) begin
        test_mode <= instruction_shift == IR_SCAN_MODE;
      end
    end
  end

  // Each IDCODE version bit has a tie cell of its own, so that a metal-only change can set a
  // new version by moving the bit's load to the tie of the other value placed beside it.
  logic [3:0] version;

  version_tie #(.VALUE(IDCODE_VALUE[28])) u_version_bit_28 (.value(version[0]));
  version_tie #(.VALUE(IDCODE_VALUE[29])) u_version_bit_29 (.value(version[1]));
  version_tie #(.VALUE(IDCODE_VALUE[30])) u_version_bit_30 (.value(version[2]));
  version_tie #(.VALUE(IDCODE_VALUE[31])) u_version_bit_31 (.value(version[3]));

  // data registers
  logic [31:0] data_shift;
  logic [31:0] data_shift_next;
  logic        bypass;
  logic        bypass_next;

  always_comb begin
    data_shift_next = data_shift;
    bypass_next = bypass;
    if (state == CAPTURE_DR) begin
      bypass_next = 1'b0;
      if (select_idcode) begin
        data_shift_next = {version, IDCODE_VALUE[27:0]};
      end else if (select_mbist) begin
        data_shift_next = {
          20'd0,
          status_ready ? mbist_fail : 6'd0,
          mbist_algorithm,
          1'b0,
          status_ready && mbist_pass,
          status_ready
        };
      end
    end else if (state == SHIFT_DR) begin
      bypass_next = tdi;
      if (select_idcode) begin
        data_shift_next = {tdi, data_shift[31:1]};
      end else if (select_mbist) begin
        data_shift_next = {20'd0, tdi, data_shift[11:1]};
      end
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
      bypass <= 1'b0;
    end else begin
      data_shift <= data_shift_next;
      bypass <= bypass_next;
    end
  end

  // mbist start handshake
  always_ff @(posedge tck or negedge control_reset_n) begin
    if (!control_reset_n) begin
      mbist_request <= 1'b0;
      mbist_algorithm <= '0;
    end else begin
      if (state_next == UPDATE_DR && select_mbist && data_shift[2] && !busy) begin
        mbist_request <= 1'b1;
        mbist_algorithm <= data_shift[5:3];
      end else if (acknowledge_sync) begin
        mbist_request <= 1'b0;
      end
    end
  end

  // tdo leaves on the rising edge, carrying the bit that the falling edge
  // would present in a standard TAP
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state_next == SHIFT_IR) begin
      tdo <= instruction_shift_next[0];
    end else if (state_next == SHIFT_DR) begin
      tdo <= select_idcode || select_mbist ? data_shift_next[0] : bypass_next;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
