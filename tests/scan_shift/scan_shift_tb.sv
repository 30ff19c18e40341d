`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 24;
  localparam int MAX_CYCLES = 1024;

  logic core_clk = 1'b0;
  logic ing_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;

  logic [23:0] ing_data = '0;
  logic ing_spe = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;

  wire egr_clk;
  wire [23:0] egr_data;
  wire egr_spe;
  wire egr_j0j1;
  wire egr_par;
  wire spi_miso;
  wire tdo;

  tsi24 dut (
    .ing_clk  (ing_clk),
    .ing_data (ing_data),
    .ing_spe  (ing_spe),
    .ing_j0j1 (1'b0),
    .ing_par  (1'b1),
    .egr_clk  (egr_clk),
    .egr_data (egr_data),
    .egr_spe  (egr_spe),
    .egr_j0j1 (egr_j0j1),
    .egr_par  (egr_par),
    .spi_sck  (1'b0),
    .spi_cs_n (1'b1),
    .spi_mosi (1'b0),
    .spi_miso (spi_miso),
    .tck      (tck),
    .tms      (tms),
    .tdi      (tdi),
    .tdo      (tdo),
    .trst_n   (trst_n),
    .core_clk (core_clk),
    .rst_n    (rst_n)
  );

  // tap at 20 MHz, inputs changed on the falling edge
  task automatic tap_step(input logic mode, input logic data);
    tms = mode;
    tdi = data;
    #25 tck = 1'b1;
    #25 tck = 1'b0;
  endtask

  task automatic load_instruction(input logic [3:0] code);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i]);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // Both functional clocks pulse together at 20 MHz, as the tester drives them.
  task automatic shift_clock;
    #25;
    core_clk = 1'b1;
    ing_clk = 1'b1;
    #25;
    core_clk = 1'b0;
    ing_clk = 1'b0;
  endtask

  int expected_length [CHAINS];
  logic [23:0] shifted_in [MAX_CYCLES];
  logic [23:0] shifted_out [MAX_CYCLES];
  int cycles;
  int failures;
  string lengths_file;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan: FAIL no +lengths file");
      $finish;
    end
    $readmemh(lengths_file, expected_length);
    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      cycles = expected_length[k] > cycles ? expected_length[k] : cycles;
    end
    cycles = cycles + 100;
    if (cycles > MAX_CYCLES) begin
      $display("scan: FAIL chains longer than the bench holds");
      $finish;
    end

    // resets, then SCAN_MODE from Run-Test/Idle
    #100;
    rst_n = 1'b1;
    trst_n = 1'b1;
    #100;
    load_instruction(4'b1001);

    // shift a random pattern through every chain at once
    ing_spe = 1'b1;
    for (int t = 0; t < cycles; t++) begin
      shifted_in[t] = 24'($urandom);
      ing_data = shifted_in[t];
      #10;
      shifted_out[t] = egr_data;
      shift_clock();
      #0;
    end

    // The output before edge t carries the input of edge t - L for a chain of L flops.
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int measured;
      measured = -1;
      for (int length = 1; length < cycles - 64 && measured < 0; length++) begin
        logic match;
        match = 1'b1;
        for (int t = length; t < cycles; t++) begin
          if (shifted_out[t][k] !== shifted_in[t - length][k]) begin
            match = 1'b0;
          end
        end
        if (match) begin
          measured = length;
        end
      end
      if (measured == expected_length[k]) begin
        $display("scan: chain %0d length %0d, data match", k, measured);
      end else begin
        $display("scan: FAIL chain %0d length %0d, expected %0d", k, measured, expected_length[k]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("scan: pass, %0d chains shifted %0d cycles", CHAINS, cycles);
    end else begin
      $display("scan: FAIL %0d chains", failures);
    end
    $finish;
  end

endmodule
