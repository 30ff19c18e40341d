source flow/common.tcl
source flow/backend.tcl

open_corners route_detail
load_rc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
file mkdir $build_dir/eco

# extracted parasitics of the routed stage
read_spef -corner slow $build_dir/route_detail/slow.spef
read_spef -corner fast $build_dir/route_detail/fast.spef
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
set_false_path -to [get_pins */SCD]
set_false_path -hold -to [get_ports {egr_data[*] egr_spe egr_j0j1 egr_par}]
tee -quiet -file $build_dir/eco/before.rpt slack_summary

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# nets that the router left in a violation are routed again
set drc_nets {}
set drc_report [open $build_dir/route_detail/drc.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $drc_report]] {
  set net [$block findNet $name]
  if {$net != "NULL" && ![$net isSpecial] && [lsearch $drc_nets $name] < 0} {
    lappend drc_nets $name
    odb::dbWire_destroy [$net getWire]
  }
}
close $drc_report
puts "routed again: $drc_nets"

# egress delay cells, counted at the fast corner by eco_egress.tcl
set plan [open $build_dir/eco/egress.txt]
while {[gets $plan line] >= 0} {
  lassign $line port count
  set name [string map {[ _ ] {}} $port]
  set pad_input [get_pins u_pad_$name/c2p]
  for {set i 1} {$i <= $count} {incr i} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_nets -of_objects $pad_input] \
      -load_pins $pad_input -buffer_name ${name}_hold_$i -net_name ${name}_hold_net_$i
  }
}
close $plan

# Routed wires are longer than the estimate on the flop and gate outputs that
# cross the channel, so weak drivers are sized up on the extracted loads.
repair_design -match_cell_footprint
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin 0.1 -match_cell_footprint
tee -quiet -file $build_dir/eco/functional.rpt slack_summary

# Shift paths run through the scan inputs, so their hold is repaired with the
# scan enable and test_mode held as in scan_shift.
unset_path_exceptions -to [get_pins */SCD]
set test_mode_register [get_fanin -to [get_pins *u_scan_out_mux?u_mux/S] -flat -only_cells -startpoints_only]
set_case_analysis 1 [get_pins -of_objects $test_mode_register -filter "direction == output"]
set_case_analysis 1 [get_ports ing_spe]
repair_timing -hold -hold_margin 0.08 -match_cell_footprint
tee -quiet -file $build_dir/eco/shift.rpt slack_summary

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/eco/congestion.rpt

detailed_route -output_drc $build_dir/eco/drc.rpt -verbose 1
if {[check_antennas -report_file $build_dir/eco/antenna.rpt] > 0} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  detailed_route -output_drc $build_dir/eco/drc.rpt -verbose 1
  check_antennas -report_file $build_dir/eco/antenna.rpt
}
global_connect
save_stage eco

# parasitics for the stage timing
# The extraction rules are nominal only, so the slow corner takes 1.12 times
# their capacitance and the fast corner 0.88 times, as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build_dir/eco/slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build_dir/eco/fast.spef
