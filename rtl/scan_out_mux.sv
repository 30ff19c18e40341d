module scan_out_mux (
  input  logic functional,
  input  logic scan,
  input  logic select,
  output logic out
);

  // kept so that the flow can find it and rewire the scan input to the chain end
  (* keep *)
  sg13g2_mux2_1 u_mux (
    .A0 (functional),
    .A1 (scan),
    .S  (select),
    .X  (out)
  );

endmodule
