module clock_gate (
  input  logic clock,
  input  logic reset_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  // The gate stays open while its bank is in reset, so that the flops also take their reset
  // values on clock edges. A simulation that starts with the reset already low gives no reset
  // edge, and a closed gate would leave the bank at its start value.
  logic open;

  assign open = enable || !reset_n;

  sg13g2_slgcp_1 u_gate (
    .CLK  (clock),
    .GATE (open),
    .SCE  (test_enable),
    .GCLK (gated_clock)
  );

endmodule
