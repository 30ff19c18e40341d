source flow/common.tcl
source flow/backend.tcl

open_corners route_detail
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
file mkdir $build_dir/eco

# extracted parasitics from the routed stage
read_spef -corner slow $build_dir/route_detail/slow.spef
read_spef -corner fast $build_dir/route_detail/fast.spef
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
set_false_path -to [get_pins */SCD]
set_false_path -hold -to [get_ports {egr_data[*] egr_spe egr_j0j1 egr_par}]
tee -quiet -file $build_dir/eco/before.rpt slack_summary

# Routed wires are longer than the estimate on the flop and gate outputs that
# cross the channel, so weak drivers are sized up on the extracted loads.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design -match_cell_footprint
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin 0.03 -match_cell_footprint
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
tee -quiet -file $build_dir/eco/repaired.rpt slack_summary

detailed_route -output_drc $build_dir/eco/drc.rpt -verbose 1
if {[check_antennas -report_file $build_dir/eco/antenna.rpt] > 0} {
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route -output_drc $build_dir/eco/drc.rpt -verbose 1
  check_antennas -report_file $build_dir/eco/antenna.rpt
}
global_connect
save_stage eco

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/eco/slow.spef
file copy -force $build_dir/eco/slow.spef $build_dir/eco/fast.spef
