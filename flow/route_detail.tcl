source flow/common.tcl
source flow/backend.tcl

open_corners route_global
load_rc
set block [ord::get_db_block]
file mkdir $build_dir/route_detail

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
detailed_route \
  -output_drc $build_dir/route_detail/drc.rpt \
  -drc_report_iter_step 5 \
  -save_guide_updates \
  -verbose 1

# Long nets that the router moved can break the antenna rule again.
if {[check_antennas -report_file $build_dir/route_detail/antenna.rpt] > 0} {
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route \
    -output_drc $build_dir/route_detail/drc.rpt \
    -verbose 1
  check_antennas -report_file $build_dir/route_detail/antenna.rpt
}
global_connect
save_stage route_detail

# parasitics for the stage timing
# The extraction rules are nominal only, so the slow corner takes 1.12 times
# their capacitance and the fast corner 0.88 times, as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build_dir/route_detail/slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build_dir/route_detail/fast.spef
