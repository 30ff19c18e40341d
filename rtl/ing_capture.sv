module ing_capture (
  input  logic        ing_clk,
  input  logic        ingress_reset_n,
  input  logic [23:0] ing_data_pad,
  input  logic        ing_spe_pad,
  input  logic        ing_j0j1_pad,
  input  logic        ing_par_pad,
  output logic [23:0] capture_data,
  output logic        capture_spe,
  output logic        capture_j0j1,
  output logic        parity_error_toggle
);

  logic [23:0] pad_data;
  logic        pad_spe;
  logic        pad_j0j1;
  logic        pad_par;
  logic        parity_odd;

  // pad registers
  always_ff @(posedge ing_clk or negedge ingress_reset_n) begin
    if (!ingress_reset_n) begin
      pad_data <= '0;
      pad_spe <= 1'b0;
      pad_j0j1 <= 1'b0;
      // an all-zero word with odd parity, so the first check after reset passes
      pad_par <= 1'b1;
    end else begin
      pad_data <= ing_data_pad;
      pad_spe <= ing_spe_pad;
      pad_j0j1 <= ing_j0j1_pad;
      pad_par <= ing_par_pad;
    end
  end

  assign parity_odd = ^{pad_data, pad_spe, pad_j0j1, pad_par};

  // parity check
  always_ff @(posedge ing_clk or negedge ingress_reset_n) begin
    if (!ingress_reset_n) begin
      capture_data <= '0;
      capture_spe <= 1'b0;
      capture_j0j1 <= 1'b0;
      parity_error_toggle <= 1'b0;
    end else begin
      capture_data <= pad_data;
      capture_spe <= pad_spe;
      capture_j0j1 <= pad_j0j1;
      parity_error_toggle <= parity_error_toggle ^ ~parity_odd;
    end
  end

endmodule
