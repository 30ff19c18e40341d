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
# Placement is driven by wirelength alone. On the clock-gated netlist the timing-driven mode
# stops in the rebuffering of its first iteration (an assertion in OpenSTA's required-time
# search, RequiredCmp::requiredsSave), also with the gates' timing arcs disabled, so timing is
# left to repair_design and the repair stages after the clock tree.
set placement_options [list -density $place_density -pad_left 1 -pad_right 1]
if {$routability_driven} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options
global_connect
estimate_parasitics -placement

save_stage gpl
report_design_area
