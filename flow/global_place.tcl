source flow/common.tcl
open_stage scan
source $platform_dir/setRC.tcl
read_sdc $sdc_dir/func.sdc

set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

set place_density 0.62
set routability_driven 0
# Timing-driven buffering is only estimated here and left to repair_design: keeping the
# placer's own buffers stopped it in rebuffering on the integrated netlist (an assertion
# in the required-time search), and repair_design follows anyway.
set placement_options [list -timing_driven -keep_resize_below_overflow 0 -density $place_density \
  -pad_left 1 -pad_right 1]
if {$routability_driven} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options
global_connect
estimate_parasitics -placement

save_stage gpl
report_design_area
