`timescale 1ns / 1ps

module xprop_tb;

  logic core_clk = 1'b0;
  logic ing_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;

  logic [23:0] ing_data = '0;
  logic ing_spe = 1'b0;
  logic ing_j0j1 = 1'b0;
  logic ing_par = 1'b1;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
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
    .ing_j0j1 (ing_j0j1),
    .ing_par  (ing_par),
    .egr_clk  (egr_clk),
    .egr_data (egr_data),
    .egr_spe  (egr_spe),
    .egr_j0j1 (egr_j0j1),
    .egr_par  (egr_par),
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .tck      (tck),
    .tms      (tms),
    .tdi      (tdi),
    .tdo      (tdo),
    .trst_n   (trst_n),
    .core_clk (core_clk),
    .rst_n    (rst_n)
  );

  // clocks
  always #4.8225 core_clk = !core_clk;
  always #9.645 ing_clk = !ing_clk;
  always #25 tck = !tck;

  // Either reset can be left out to see the check fail.
  initial begin
    #10;
    if (!$test$plusargs("no_rst")) rst_n = 1'b0;
    if (!$test$plusargs("no_trst")) trst_n = 1'b0;
    #290;
    rst_n = 1'b1;
    trst_n = 1'b1;
  end

  // ingress bus with random words and good parity
  always @(negedge ing_clk) begin
    ing_data <= $urandom;
    ing_spe <= $urandom;
    ing_par <= ~^{ing_data, ing_spe, ing_j0j1};
  end

  // unknown outputs, checked from 100 ns into reset
  integer unknown_count = 0;

  task automatic check_output(input string name, input logic [23:0] value);
    if ($isunknown(value)) begin
      if (unknown_count < 20) $display("xprop: %0t %s is %b", $time, name, value);
      unknown_count = unknown_count + 1;
    end
  endtask

  always @(negedge core_clk) begin
    if ($time > 110) begin
      check_output("egr_clk", {23'd0, egr_clk});
      check_output("egr_data", egr_data);
      check_output("egr_spe", {23'd0, egr_spe});
      check_output("egr_j0j1", {23'd0, egr_j0j1});
      check_output("egr_par", {23'd0, egr_par});
      check_output("spi_miso", {23'd0, spi_miso});
      check_output("tdo", {23'd0, tdo});
    end
  end

  // tap: IDCODE from Test-Logic-Reset
  task automatic tap_step(input logic mode, input logic data);
    @(negedge tck);
    tms = mode;
    tdi = data;
  endtask

  logic [31:0] idcode;

  task automatic read_idcode;
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 32; i++) begin
      @(posedge tck);
      #1 idcode[i] = tdo;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // spi: one read frame at 2.5 MHz
  logic [15:0] chip_id;

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    logic [7:0] command;
    command = {1'b1, address};
    spi_cs_n = 1'b0;
    #200;
    for (int i = 0; i < 24; i++) begin
      spi_mosi = i < 8 ? command[7 - i] : 1'b0;
      #200 spi_sck = 1'b1;
      if (i >= 8) value[23 - i] = spi_miso;
      #200 spi_sck = 1'b0;
    end
    #200 spi_cs_n = 1'b1;
  endtask

  initial begin
    $timeformat(-9, 0, " ns", 0);
    #400;
    read_idcode();
    spi_read(7'h00, chip_id);
    #2000;
    $display("xprop: IDCODE %h, CHIP_ID %h", idcode, chip_id);
    if (idcode !== 32'h2542_4001 || chip_id !== 16'h5424) begin
      $display("xprop: FAIL register values");
    end
    if (unknown_count > 0) begin
      $display("xprop: FAIL %0d unknown output samples", unknown_count);
    end
    if (idcode === 32'h2542_4001 && chip_id === 16'h5424 && unknown_count == 0) begin
      $display("xprop: pass, no unknown output from 110 ns to %0t", $time);
    end
    $finish;
  end

endmodule
