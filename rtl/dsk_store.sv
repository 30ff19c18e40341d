module dsk_store (
  input  logic             ing_clk,
  input  logic             core_clk,

  input  logic [3:0]       write_enable,
  input  logic [3:0][9:0]  write_address,
  input  logic [3:0][31:0] write_data,
  input  logic [3:0][31:0] write_mask,

  input  logic [3:0]       read_enable,
  input  logic [3:0][9:0]  read_address,
  output logic [3:0][31:0] read_data,
  input  logic             read_phase,

  input  logic             bist_enable,
  input  logic             bist_a_enable,
  input  logic             bist_a_write,
  input  logic [9:0]       bist_a_address,
  input  logic [31:0]      bist_a_data,
  input  logic [31:0]      bist_a_mask,
  input  logic             bist_b_enable,
  input  logic             bist_b_read,
  input  logic [9:0]       bist_b_address
);

  sram_2p_1024x32 u_dsk0 (
    .write_clock    (ing_clk),
    .write_enable   (write_enable[0]),
    .write_address  (write_address[0]),
    .write_data     (write_data[0]),
    .write_mask     (write_mask[0]),
    .read_clock     (core_clk),
    .read_enable    (read_enable[0]),
    .read_address   (read_address[0]),
    .read_data      (read_data[0]),
    .read_phase     (read_phase),
    .bist_enable    (bist_enable),
    .bist_clock     (core_clk),
    .bist_a_enable  (bist_a_enable),
    .bist_a_write   (bist_a_write),
    .bist_a_address (bist_a_address),
    .bist_a_data    (bist_a_data),
    .bist_a_mask    (bist_a_mask),
    .bist_b_enable  (bist_b_enable),
    .bist_b_read    (bist_b_read),
    .bist_b_address (bist_b_address)
  );

  sram_2p_1024x32 u_dsk1 (
    .write_clock    (ing_clk),
    .write_enable   (write_enable[1]),
    .write_address  (write_address[1]),
    .write_data     (write_data[1]),
    .write_mask     (write_mask[1]),
    .read_clock     (core_clk),
    .read_enable    (read_enable[1]),
    .read_address   (read_address[1]),
    .read_data      (read_data[1]),
    .read_phase     (read_phase),
    .bist_enable    (bist_enable),
    .bist_clock     (core_clk),
    .bist_a_enable  (bist_a_enable),
    .bist_a_write   (bist_a_write),
    .bist_a_address (bist_a_address),
    .bist_a_data    (bist_a_data),
    .bist_a_mask    (bist_a_mask),
    .bist_b_enable  (bist_b_enable),
    .bist_b_read    (bist_b_read),
    .bist_b_address (bist_b_address)
  );

  sram_2p_1024x32 u_dsk2 (
    .write_clock    (ing_clk),
    .write_enable   (write_enable[2]),
    .write_address  (write_address[2]),
    .write_data     (write_data[2]),
    .write_mask     (write_mask[2]),
    .read_clock     (core_clk),
    .read_enable    (read_enable[2]),
    .read_address   (read_address[2]),
    .read_data      (read_data[2]),
    .read_phase     (read_phase),
    .bist_enable    (bist_enable),
    .bist_clock     (core_clk),
    .bist_a_enable  (bist_a_enable),
    .bist_a_write   (bist_a_write),
    .bist_a_address (bist_a_address),
    .bist_a_data    (bist_a_data),
    .bist_a_mask    (bist_a_mask),
    .bist_b_enable  (bist_b_enable),
    .bist_b_read    (bist_b_read),
    .bist_b_address (bist_b_address)
  );

  sram_2p_1024x32 u_dsk3 (
    .write_clock    (ing_clk),
    .write_enable   (write_enable[3]),
    .write_address  (write_address[3]),
    .write_data     (write_data[3]),
    .write_mask     (write_mask[3]),
    .read_clock     (core_clk),
    .read_enable    (read_enable[3]),
    .read_address   (read_address[3]),
    .read_data      (read_data[3]),
    .read_phase     (read_phase),
    .bist_enable    (bist_enable),
    .bist_clock     (core_clk),
    .bist_a_enable  (bist_a_enable),
    .bist_a_write   (bist_a_write),
    .bist_a_address (bist_a_address),
    .bist_a_data    (bist_a_data),
    .bist_a_mask    (bist_a_mask),
    .bist_b_enable  (bist_b_enable),
    .bist_b_read    (bist_b_read),
    .bist_b_address (bist_b_address)
  );

endmodule
