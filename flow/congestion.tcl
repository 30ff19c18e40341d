source flow/common.tcl
open_stage place
source $platform_dir/setRC.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $build_dir/place/congestion_markers.rpt
