# clocks
# The tester drives core_clk and ing_clk from one 20 MHz shift clock, in
# phase, so the two are timed together here.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name ing_clk -period 50.0 [get_ports ing_clk]
create_clock -name tck -period 50.0 [get_ports tck]

set_clock_uncertainty -setup 1.5 [get_clocks {core_clk ing_clk tck}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ing_clk tck}]

# mode
# test_mode is the register behind the scan output muxes
set test_mode_register [get_fanin -to [get_pins *u_scan_out_mux?u_mux/S] -flat -only_cells -startpoints_only]
set test_mode [get_pins -of_objects $test_mode_register -filter "direction == output"]

# SCAN_MODE holds test_mode high for the whole shift, and ing_spe is the scan
# enable. The tester keeps both resets released so that no chain is cleared.
set_case_analysis 1 $test_mode
set_case_analysis 1 [get_ports ing_spe]
set_case_analysis 1 [get_ports {rst_n trst_n}]

# board
set_load 5.0 [all_outputs]
set_input_transition 0.5 [get_ports {core_clk ing_clk tck}]
set_input_transition 1.0 [all_inputs -no_clocks]

# limits
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_fanout 8 [current_design]
set_max_transition 2.5 [current_design]

# Ports are timed as the tester sees them at the pins. It drives inputs at
# most 20 ns after the shift edge and strobes outputs 20 ns before the next,
# 40% of the period as for the TAP. A chain may belong to either clock, so the
# chain ends are timed against both.

# scan chains
set_input_delay -clock core_clk -max 20.0 [get_ports {ing_data[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {ing_data[*]}]
set_input_delay -clock ing_clk -max 20.0 -add_delay [get_ports {ing_data[*]}]
set_input_delay -clock ing_clk -min 0.0 -add_delay [get_ports {ing_data[*]}]
set_output_delay -clock core_clk -max 20.0 [get_ports {egr_data[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {egr_data[*]}]
set_output_delay -clock ing_clk -max 20.0 -add_delay [get_ports {egr_data[*]}]
set_output_delay -clock ing_clk -min 0.0 -add_delay [get_ports {egr_data[*]}]

# ingress
set_input_delay -clock ing_clk -max 20.0 [get_ports {ing_j0j1 ing_par}]
set_input_delay -clock ing_clk -min 0.0 [get_ports {ing_j0j1 ing_par}]

# egress
set_output_delay -clock core_clk -max 20.0 [get_ports {egr_clk egr_spe egr_j0j1 egr_par}]
set_output_delay -clock core_clk -min 0.0 [get_ports {egr_clk egr_spe egr_j0j1 egr_par}]

# spi
set_input_delay -clock core_clk -max 20.0 [get_ports {spi_sck spi_cs_n spi_mosi}]
set_input_delay -clock core_clk -min 0.0 [get_ports {spi_sck spi_cs_n spi_mosi}]
set_output_delay -clock core_clk -max 20.0 [get_ports spi_miso]
set_output_delay -clock core_clk -min 0.0 [get_ports spi_miso]

# tap
set_input_delay -clock tck -max 20.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 20.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# crossings
# tck stays asynchronous to the shift clock. The only paths are the MBIST
# handshake and status, which end in synchronisers or qualified registers, so
# they are bounded to one core_clk period as in the functional mode.
set_max_delay -ignore_clock_latency 9.645 -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
set_max_delay -ignore_clock_latency 9.645 -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
