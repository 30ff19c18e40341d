module version_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  assign value = VALUE;

endmodule
