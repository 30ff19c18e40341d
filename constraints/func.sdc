# clocks
create_clock -name core_clk -period 9.645 [get_ports core_clk]
create_clock -name ing_clk -period 19.29 [get_ports ing_clk]
create_clock -name tck -period 50.0 [get_ports tck]

# The egress clock is the core_clk toggle register seen at its own pad, so
# its latency holds the register and the output pad as the data's does.
create_generated_clock -name egr_clk -source [get_ports core_clk] -divide_by 2 [get_ports egr_clk]

set_clock_uncertainty -setup 0.29 [get_clocks core_clk]
set_clock_uncertainty -setup 0.579 [get_clocks {ing_clk egr_clk}]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ing_clk egr_clk tck}]

# mode
# test_mode is the register behind the scan output muxes
set test_mode_register [get_fanin -to [get_pins *u_scan_out_mux?u_mux/S] -flat -only_cells -startpoints_only]
set test_mode [get_pins -of_objects $test_mode_register -filter "direction == output"]

# Hold test_mode low because the TAP sets it only under SCAN_MODE, which the
# functional mode never loads.
set_case_analysis 0 $test_mode

# board
set_load 5.0 [all_outputs]
set_input_transition 0.5 [get_ports {core_clk ing_clk tck}]
set_input_transition 1.0 [all_inputs -no_clocks]

# limits
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_fanout 8 [current_design]
set_max_transition 2.5 [current_design]

# Every port sits behind a pad, and its budget counts from the clock's edge at
# the clock pin, so the delays name the clock alone with no reference pin.

# ingress
set ingress [get_ports {ing_data[*] ing_spe ing_j0j1 ing_par}]
set_input_delay -clock ing_clk -max 12.5 $ingress
set_input_delay -clock ing_clk -min 0.0 $ingress

# The ingress pads reach core_clk registers only at the scan data pins of the
# chain heads. The scan enable is test_mode and ing_spe, and test_mode is held
# low here, so those pins are never selected. They keep a crossing bound of
# one ingress period from the pad's clock edge, which the 12.5 ns input delay
# and the shift-mode hold delay fit, in place of the core_clk period below.
set_max_delay -ignore_clock_latency 19.29 -from $ingress -to [get_clocks core_clk]
set_false_path -hold -from $ingress -to [get_clocks core_clk]

# egress
set egress [get_ports {egr_data[*] egr_spe egr_j0j1 egr_par}]
set_output_delay -clock egr_clk -max 8.7 $egress
set_output_delay -clock egr_clk -min 0.0 $egress

# The egress registers load only on the core_clk edge that raises egr_clk
# (asserted in egr_out), so setup is judged from that edge and hold against
# the same egr_clk edge.
set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to $egress
set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to $egress

# spi and reset
set_input_delay -clock core_clk -max 4.8 [get_ports {spi_sck spi_cs_n spi_mosi rst_n}]
set_input_delay -clock core_clk -min 0.0 [get_ports {spi_sck spi_cs_n spi_mosi rst_n}]
set_output_delay -clock core_clk -max 4.8 [get_ports spi_miso]
set_output_delay -clock core_clk -min 0.0 [get_ports spi_miso]

# spi_miso changes at most every other core cycle (asserted in spi_regs), so
# its output path has two cycles.
set_multicycle_path -setup 2 -to [get_ports spi_miso]
set_multicycle_path -hold 1 -to [get_ports spi_miso]

# tap
set_input_delay -clock tck -max 20.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 20.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# trst_n is asynchronous to tck and resets the TAP registers directly. It must
# rise at least 20 ns before a rising tck, so its path is bounded to 20 ns and
# removal is left to the tester.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# deskew store
# Port B of each deskew macro reads only in alternate core cycles and its data
# is taken two cycles after the read (asserted in sram_2p_1024x32).
set deskew_macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_1024x32_c2_bm_bist" *]
set deskew_read_data [get_pins -of_objects $deskew_macros -filter "name =~ B_DOUT*"]
set_multicycle_path -setup 2 -through $deskew_read_data
set_multicycle_path -hold 1 -through $deskew_read_data

# mbist
# The map macros are read by MBIST only in alternate cycles and compared two
# cycles after the read (asserted in mbist). The deskew macros' compare is
# already covered by their read data multicycle.
set map_macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_64x64_c2_bm_bist" *]
set map_read_data [get_pins -of_objects $map_macros -filter "name =~ A_DOUT*"]
set_multicycle_path -setup 2 -through $map_read_data -to [get_cells *mbist_fail?*]
set_multicycle_path -hold 1 -through $map_read_data -to [get_cells *mbist_fail?*]

# crossings
# ing_clk, core_clk and tck are asynchronous. Every path between them ends in
# a synchroniser or a register that one qualifies, so it is bounded to one
# core_clk period, which keeps the Gray pointers to one changing bit at the
# first stage, and hold is not checked.
set_max_delay -ignore_clock_latency 9.645 -from [get_clocks ing_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ing_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 9.645 -from [get_clocks core_clk] -to [get_clocks ing_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ing_clk]
set_max_delay -ignore_clock_latency 9.645 -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
set_max_delay -ignore_clock_latency 9.645 -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
