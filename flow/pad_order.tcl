# south and north run west to east, west and east run south to north
set pad_order(south) {
  ing_data[0] ing_data[1] ing_data[2] ing_data[3]
  ing_data[4] ing_data[5] ing_data[6] ing_data[7]
  IOVDD VDD VSS IOVSS
  egr_data[7] egr_data[6] egr_data[5] egr_data[4]
  egr_data[3] egr_data[2] egr_data[1] egr_data[0]
}

# core supplies beside the forwarded clocks, at the height of the channel
set pad_order(west) {
  ing_data[8] ing_data[9] ing_data[10] ing_data[11]
  ing_data[12] ing_data[13] ing_data[14] ing_data[15]
  IOVDD VDD ing_clk VSS IOVSS
  ing_data[16] ing_data[17] ing_data[18] ing_data[19]
  ing_data[20] ing_data[21] ing_spe ing_j0j1 ing_par
}

set pad_order(east) {
  egr_data[8] egr_data[9] egr_data[10] egr_data[11]
  egr_data[12] egr_data[13] egr_data[14] egr_data[15]
  IOVDD VDD egr_clk VSS IOVSS
  egr_data[16] egr_data[17] egr_data[18] egr_data[19]
  egr_data[20] egr_data[21] egr_spe egr_j0j1 egr_par
}

set pad_order(north) {
  ing_data[22] ing_data[23]
  IOVSS VDD
  spi_sck spi_cs_n spi_mosi spi_miso
  rst_n core_clk
  tck tms tdi tdo trst_n
  VSS IOVDD
  egr_data[23] egr_data[22]
}

set supply_pad_masters {
  VDD sg13g2_IOPadVdd
  VSS sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}
