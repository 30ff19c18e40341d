module sram_1p_64x64 (
  input  logic        clock,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data,

  input  logic        bist_enable,
  input  logic        bist_clock,
  input  logic        bist_enable_access,
  input  logic        bist_write,
  input  logic [5:0]  bist_address,
  input  logic [63:0] bist_data,
  input  logic [63:0] bist_mask
);

  // read enable is the inverse of write to avoid write-through, which would
  // disturb the output word that the last read left
  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
    .A_CLK       (clock),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (!write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (bist_clock),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_enable_access),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (!bist_write),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   (bist_mask)
  );

endmodule
