include = "signoff/tsi24.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/tsi24.v"
odb = "build/flow/final/tsi24.odb"
gds = "build/flow/final/tsi24.gds"

# pad views beside the kit's cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# macros, with the kit's views at every corner
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# scan shift budgets at the pins, 40% of the 50 ns tester period
[[timing.port]]
name = ["ing_data*", "ing_j0j1", "ing_par", "spi_sck", "spi_cs_n", "spi_mosi"]
modes = ["scan_shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["egr_clk", "egr_data*", "egr_spe", "egr_j0j1", "egr_par", "spi_miso"]
modes = ["scan_shift"]
output_ns = [0.0, 20.0]
