module tsi24 #(
  parameter int GROUP_CONTEXTS = 8
) (
  input  wire ing_clk,
  input  wire [23:0] ing_data,
  input  wire ing_spe,
  input  wire ing_j0j1,
  input  wire ing_par,

  output wire egr_clk,
  output wire [23:0] egr_data,
  output wire egr_spe,
  output wire egr_j0j1,
  output wire egr_par,

  input  wire spi_sck,
  input  wire spi_cs_n,
  input  wire spi_mosi,
  output wire spi_miso,

  input  wire tck,
  input  wire tms,
  input  wire tdi,
  output wire tdo,
  input  wire trst_n,

  input  wire core_clk,
  input  wire rst_n
);

  // The kit's pad model declares pad as inout, which may not be tied to an
  // input port directly, so each input port reaches its pad through a net.
  wire ing_clk_pad;
  wire [23:0] ing_data_pad;
  wire ing_spe_pad;
  wire ing_j0j1_pad;
  wire ing_par_pad;
  wire spi_sck_pad;
  wire spi_cs_n_pad;
  wire spi_mosi_pad;
  wire tck_pad;
  wire tms_pad;
  wire tdi_pad;
  wire trst_n_pad;
  wire core_clk_pad;
  wire rst_n_pad;

  assign ing_clk_pad = ing_clk;
  assign ing_data_pad = ing_data;
  assign ing_spe_pad = ing_spe;
  assign ing_j0j1_pad = ing_j0j1;
  assign ing_par_pad = ing_par;
  assign spi_sck_pad = spi_sck;
  assign spi_cs_n_pad = spi_cs_n;
  assign spi_mosi_pad = spi_mosi;
  assign tck_pad = tck;
  assign tms_pad = tms;
  assign tdi_pad = tdi;
  assign trst_n_pad = trst_n;
  assign core_clk_pad = core_clk;
  assign rst_n_pad = rst_n;

  // core side of the pads
  logic ing_clk_core;
  logic [23:0] ing_data_core;
  logic ing_spe_core;
  logic ing_j0j1_core;
  logic ing_par_core;
  logic spi_sck_core;
  logic spi_cs_n_core;
  logic spi_mosi_core;
  logic tck_core;
  logic tms_core;
  logic tdi_core;
  logic trst_n_core;
  logic core_clk_core;
  logic rst_n_core;
  logic egr_clk_core;
  logic [23:0] egr_data_core;
  logic egr_spe_core;
  logic egr_j0j1_core;
  logic egr_par_core;
  logic spi_miso_core;
  logic tdo_core;

  // input pads
  sg13g2_IOPadIn u_pad_ing_clk (
    .pad (ing_clk_pad),
    .p2c (ing_clk_core)
  );

  sg13g2_IOPadIn u_pad_ing_data_0 (
    .pad (ing_data_pad[0]),
    .p2c (ing_data_core[0])
  );

  sg13g2_IOPadIn u_pad_ing_data_1 (
    .pad (ing_data_pad[1]),
    .p2c (ing_data_core[1])
  );

  sg13g2_IOPadIn u_pad_ing_data_2 (
    .pad (ing_data_pad[2]),
    .p2c (ing_data_core[2])
  );

  sg13g2_IOPadIn u_pad_ing_data_3 (
    .pad (ing_data_pad[3]),
    .p2c (ing_data_core[3])
  );

  sg13g2_IOPadIn u_pad_ing_data_4 (
    .pad (ing_data_pad[4]),
    .p2c (ing_data_core[4])
  );

  sg13g2_IOPadIn u_pad_ing_data_5 (
    .pad (ing_data_pad[5]),
    .p2c (ing_data_core[5])
  );

  sg13g2_IOPadIn u_pad_ing_data_6 (
    .pad (ing_data_pad[6]),
    .p2c (ing_data_core[6])
  );

  sg13g2_IOPadIn u_pad_ing_data_7 (
    .pad (ing_data_pad[7]),
    .p2c (ing_data_core[7])
  );

  sg13g2_IOPadIn u_pad_ing_data_8 (
    .pad (ing_data_pad[8]),
    .p2c (ing_data_core[8])
  );

  sg13g2_IOPadIn u_pad_ing_data_9 (
    .pad (ing_data_pad[9]),
    .p2c (ing_data_core[9])
  );

  sg13g2_IOPadIn u_pad_ing_data_10 (
    .pad (ing_data_pad[10]),
    .p2c (ing_data_core[10])
  );

  sg13g2_IOPadIn u_pad_ing_data_11 (
    .pad (ing_data_pad[11]),
    .p2c (ing_data_core[11])
  );

  sg13g2_IOPadIn u_pad_ing_data_12 (
    .pad (ing_data_pad[12]),
    .p2c (ing_data_core[12])
  );

  sg13g2_IOPadIn u_pad_ing_data_13 (
    .pad (ing_data_pad[13]),
    .p2c (ing_data_core[13])
  );

  sg13g2_IOPadIn u_pad_ing_data_14 (
    .pad (ing_data_pad[14]),
    .p2c (ing_data_core[14])
  );

  sg13g2_IOPadIn u_pad_ing_data_15 (
    .pad (ing_data_pad[15]),
    .p2c (ing_data_core[15])
  );

  sg13g2_IOPadIn u_pad_ing_data_16 (
    .pad (ing_data_pad[16]),
    .p2c (ing_data_core[16])
  );

  sg13g2_IOPadIn u_pad_ing_data_17 (
    .pad (ing_data_pad[17]),
    .p2c (ing_data_core[17])
  );

  sg13g2_IOPadIn u_pad_ing_data_18 (
    .pad (ing_data_pad[18]),
    .p2c (ing_data_core[18])
  );

  sg13g2_IOPadIn u_pad_ing_data_19 (
    .pad (ing_data_pad[19]),
    .p2c (ing_data_core[19])
  );

  sg13g2_IOPadIn u_pad_ing_data_20 (
    .pad (ing_data_pad[20]),
    .p2c (ing_data_core[20])
  );

  sg13g2_IOPadIn u_pad_ing_data_21 (
    .pad (ing_data_pad[21]),
    .p2c (ing_data_core[21])
  );

  sg13g2_IOPadIn u_pad_ing_data_22 (
    .pad (ing_data_pad[22]),
    .p2c (ing_data_core[22])
  );

  sg13g2_IOPadIn u_pad_ing_data_23 (
    .pad (ing_data_pad[23]),
    .p2c (ing_data_core[23])
  );

  sg13g2_IOPadIn u_pad_ing_spe (
    .pad (ing_spe_pad),
    .p2c (ing_spe_core)
  );

  sg13g2_IOPadIn u_pad_ing_j0j1 (
    .pad (ing_j0j1_pad),
    .p2c (ing_j0j1_core)
  );

  sg13g2_IOPadIn u_pad_ing_par (
    .pad (ing_par_pad),
    .p2c (ing_par_core)
  );

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad (spi_sck_pad),
    .p2c (spi_sck_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n_pad),
    .p2c (spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi_pad),
    .p2c (spi_mosi_core)
  );

  sg13g2_IOPadIn u_pad_tck (
    .pad (tck_pad),
    .p2c (tck_core)
  );

  sg13g2_IOPadIn u_pad_tms (
    .pad (tms_pad),
    .p2c (tms_core)
  );

  sg13g2_IOPadIn u_pad_tdi (
    .pad (tdi_pad),
    .p2c (tdi_core)
  );

  sg13g2_IOPadIn u_pad_trst_n (
    .pad (trst_n_pad),
    .p2c (trst_n_core)
  );

  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk_pad),
    .p2c (core_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n_pad),
    .p2c (rst_n_core)
  );

  // output pads
  sg13g2_IOPadOut16mA u_pad_egr_clk (
    .pad (egr_clk),
    .c2p (egr_clk_core)
  );

  sg13g2_IOPadOut16mA u_pad_egr_data_0 (
    .pad (egr_data[0]),
    .c2p (egr_data_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_egr_data_1 (
    .pad (egr_data[1]),
    .c2p (egr_data_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_egr_data_2 (
    .pad (egr_data[2]),
    .c2p (egr_data_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_egr_data_3 (
    .pad (egr_data[3]),
    .c2p (egr_data_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_egr_data_4 (
    .pad (egr_data[4]),
    .c2p (egr_data_core[4])
  );

  sg13g2_IOPadOut16mA u_pad_egr_data_5 (
    .pad (egr_data[5]),
    .c2p (egr_data_core[5])
  );

  sg13g2_IOPadOut16mA u_pad_egr_data_6 (
    .pad (egr_data[6]),
    .c2p (egr_data_core[6])
  );

  sg13g2_IOPadOut16mA u_pad_egr_data_7 (
    .pad (egr_data[7]),
    .c2p (egr_data_core[7])
  );

  sg13g2_IOPadOut16mA u_pad_egr_data_8 (
    .pad (egr_data[8]),
    .c2p (egr_data_core[8])
  );

  sg13g2_IOPadOut16mA u_pad_egr_data_9 (
    .pad (egr_data[9]),
    .c2p (egr_data_core[9])
  );

  sg13g2_IOPadOut16mA u_pad_egr_data_10 (
    .pad (egr_data[10]),
    .c2p (egr_data_core[10])
  );

  sg13g2_IOPadOut16mA u_pad_egr_data_11 (
    .pad (egr_data[11]),
    .c2p (egr_data_core[11])
  );

  sg13g2_IOPadOut16mA u_pad_egr_data_12 (
    .pad (egr_data[12]),
    .c2p (egr_data_core[12])
  );

  sg13g2_IOPadOut16mA u_pad_egr_data_13 (
    .pad (egr_data[13]),
    .c2p (egr_data_core[13])
  );

  sg13g2_IOPadOut16mA u_pad_egr_data_14 (
    .pad (egr_data[14]),
    .c2p (egr_data_core[14])
  );

  sg13g2_IOPadOut16mA u_pad_egr_data_15 (
    .pad (egr_data[15]),
    .c2p (egr_data_core[15])
  );

  sg13g2_IOPadOut16mA u_pad_egr_data_16 (
    .pad (egr_data[16]),
    .c2p (egr_data_core[16])
  );

  sg13g2_IOPadOut16mA u_pad_egr_data_17 (
    .pad (egr_data[17]),
    .c2p (egr_data_core[17])
  );

  sg13g2_IOPadOut16mA u_pad_egr_data_18 (
    .pad (egr_data[18]),
    .c2p (egr_data_core[18])
  );

  sg13g2_IOPadOut16mA u_pad_egr_data_19 (
    .pad (egr_data[19]),
    .c2p (egr_data_core[19])
  );

  sg13g2_IOPadOut16mA u_pad_egr_data_20 (
    .pad (egr_data[20]),
    .c2p (egr_data_core[20])
  );

  sg13g2_IOPadOut16mA u_pad_egr_data_21 (
    .pad (egr_data[21]),
    .c2p (egr_data_core[21])
  );

  sg13g2_IOPadOut16mA u_pad_egr_data_22 (
    .pad (egr_data[22]),
    .c2p (egr_data_core[22])
  );

  sg13g2_IOPadOut16mA u_pad_egr_data_23 (
    .pad (egr_data[23]),
    .c2p (egr_data_core[23])
  );

  sg13g2_IOPadOut16mA u_pad_egr_spe (
    .pad (egr_spe),
    .c2p (egr_spe_core)
  );

  sg13g2_IOPadOut16mA u_pad_egr_j0j1 (
    .pad (egr_j0j1),
    .c2p (egr_j0j1_core)
  );

  sg13g2_IOPadOut16mA u_pad_egr_par (
    .pad (egr_par),
    .c2p (egr_par_core)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_core)
  );

  sg13g2_IOPadOut16mA u_pad_tdo (
    .pad (tdo),
    .c2p (tdo_core)
  );

  // Supply pads have no signal pins. Their iovdd, iovss, vdd and vss pins are
  // joined by the floorplan's global connections, so they stay open here and
  // keep stops synthesis from removing the pads.
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();

  tsi24_core #(
    .GROUP_CONTEXTS (GROUP_CONTEXTS)
  ) u_core (
    .ing_clk (ing_clk_core),
    .ing_data (ing_data_core),
    .ing_spe (ing_spe_core),
    .ing_j0j1 (ing_j0j1_core),
    .ing_par (ing_par_core),
    .egr_clk (egr_clk_core),
    .egr_data (egr_data_core),
    .egr_spe (egr_spe_core),
    .egr_j0j1 (egr_j0j1_core),
    .egr_par (egr_par_core),
    .spi_sck (spi_sck_core),
    .spi_cs_n (spi_cs_n_core),
    .spi_mosi (spi_mosi_core),
    .spi_miso (spi_miso_core),
    .tck (tck_core),
    .tms (tms_core),
    .tdi (tdi_core),
    .tdo (tdo_core),
    .trst_n (trst_n_core),
    .core_clk (core_clk_core),
    .rst_n (rst_n_core)
  );

endmodule
