(* techmap_celltype = "$bwmux" *)
module split_bwmux (A, B, S, Y);
  parameter WIDTH = 1;

  input [WIDTH-1:0] A;
  input [WIDTH-1:0] B;
  input [WIDTH-1:0] S;
  output [WIDTH-1:0] Y;

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : bits
      assign Y[i] = S[i] ? B[i] : A[i];
    end
  endgenerate
endmodule
