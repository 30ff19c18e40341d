module sram_2p_1024x32 (
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,

  input  logic        read_clock,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,
  input  logic        read_phase,

  input  logic        bist_enable,
  input  logic        bist_clock,
  input  logic        bist_a_enable,
  input  logic        bist_a_write,
  input  logic [9:0]  bist_a_address,
  input  logic [31:0] bist_a_data,
  input  logic [31:0] bist_a_mask,
  input  logic        bist_b_enable,
  input  logic        bist_b_read,
  input  logic [9:0]  bist_b_address
);

  logic [31:0] unused_write_port_data;

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_sram (
    .A_CLK       (write_clock),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_write_port_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (bist_clock),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_a_enable),
    .A_BIST_WEN  (bist_a_write),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_a_address),
    .A_BIST_DIN  (bist_a_data),
    .A_BIST_BM   (bist_a_mask),
    .B_CLK       (read_clock),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (bist_clock),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_b_enable),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_b_read),
    .B_BIST_ADDR (bist_b_address),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // read data is captured two cycles after the read (multicycle on B_DOUT), so
  // reads may only issue in read_phase, and read_phase never holds for two cycles
  read_in_phase : assert property (
    @(posedge read_clock) disable iff (bist_enable) !(read_enable && !read_phase)
  );

  read_phase_alternates : assert property (
    @(posedge read_clock) disable iff (bist_enable) !(read_phase && $past(read_phase))
  );

  bist_read_spacing : assert property (
    @(posedge bist_clock) disable iff (!bist_enable) !(bist_b_read && $past(bist_b_read))
  );

endmodule
