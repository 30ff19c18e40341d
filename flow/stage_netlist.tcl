read_db $::env(STAGE_ODB)
write_verilog $::env(POWER_DIR)/tsi24.v
