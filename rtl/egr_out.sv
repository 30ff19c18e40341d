module egr_out (
  input  logic        clock,
  input  logic        chip_reset_n,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        egress_valid,
  input  logic [23:0] egress_data,
  input  logic        egress_spe,
  input  logic        egress_j0j1,

  output logic        egress_clock,
  output logic        egr_clk_out,
  output logic [23:0] egr_data_out,
  output logic        egr_spe_out,
  output logic        egr_j0j1_out,
  output logic        egr_par_out
);

  // egr_clk toggles through a datapath reset
  logic clock_toggle;

  always_ff @(posedge clock or negedge chip_reset_n) begin
    if (!chip_reset_n) begin
      clock_toggle <= 1'b0;
    end else begin
      clock_toggle <= !clock_toggle;
    end
  end

  assign egress_clock = clock_toggle;
  assign egr_clk_out = clock_toggle;

  // outputs load on the edge on which egr_clk rises
  logic output_load;
  logic output_clock;

  assign output_load = !clock_toggle && egress_valid;

  clock_gate u_output_gate (
    .clock       (clock),
    .reset_n     (reset_n),
    .enable      (output_load),
    .test_enable (scan_enable),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock or negedge reset_n) begin
    if (!reset_n) begin
      egr_data_out <= '0;
      egr_spe_out <= 1'b0;
      egr_j0j1_out <= 1'b0;
      egr_par_out <= 1'b1;
    end else begin
      egr_data_out <= egress_data;
      egr_spe_out <= egress_spe;
      egr_j0j1_out <= egress_j0j1;
      egr_par_out <= !(^{egress_data, egress_spe, egress_j0j1});
    end
  end

  // the egress ports are timed as a two-cycle path, so a load only ever starts an egr_clk high phase
  egress_load_phase : assert property (@(posedge clock) !(output_load && clock_toggle));

endmodule
