source flow/common.tcl
source flow/backend.tcl

open_corners cts
load_rc
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# scan inputs and egress hold are judged apart, as in the tree stage
set_false_path -to [get_pins */SCD]
set_false_path -hold -to [get_ports {egr_data[*] egr_spe egr_j0j1 egr_par}]
set block [ord::get_db_block]
file mkdir $build_dir/route_global

# layers and capacity
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set congestion $build_dir/route_global/congestion.rpt
pin_access
global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
tee -quiet -file $build_dir/route_global/before_repair.rpt slack_summary

# Setup reads worse on global-route parasitics than after extraction, so only
# what the tree stage left open is repaired here, in one incremental round.
global_route -start_incremental
repair_design -match_cell_footprint
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin 0.05 -match_cell_footprint
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $build_dir/route_global/antenna.rpt
global_connect

estimate_parasitics -global_routing
tee -quiet -file $build_dir/route_global/after_repair.rpt slack_summary
save_stage route_global
