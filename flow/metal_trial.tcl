source flow/common.tcl
source flow/backend.tcl

# Metal-only trial on the final database: one IDCODE version bit is set by moving its
# load from the bit's tie to the tie of the other value beside it. No cell is added,
# moved, resized or removed.
set start $::env(TRIAL_START)
set bit $::env(TRIAL_BIT)
set out_dir $build_dir/finish
define_corners slow
read_corner slow
read_db $start
load_rc
set block [ord::get_db_block]
file mkdir $out_dir

set tie NULL
set twin NULL
foreach inst [$block getInsts] {
  if {[string match "*u_version_bit_${bit}.tie" [$inst getName]]} {
    set tie $inst
  } elseif {[string match "*u_version_bit_${bit}.twin" [$inst getName]]} {
    set twin $inst
  }
}
if {$tie == "NULL" || $twin == "NULL"} {
  utl::error FLW 110 "no version tie pair for IDCODE bit $bit"
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

set tie_term [output_term $tie]
set twin_term [output_term $twin]
set old_net [$tie_term getNet]
if {$old_net == "NULL" || [$twin_term getNet] != "NULL"} {
  utl::error FLW 111 "IDCODE bit $bit: the tie drives no net or its twin already drives one"
}
set loads [lmap term [$old_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# the loads move to a new net from the twin, and the tie's net goes. The database refuses
# to rewire a dont_touch cell or net, so the pair is released and held again after.
$old_net setDoNotTouch 0
$tie setDoNotTouch 0
$twin setDoNotTouch 0
set new_net [odb::dbNet_create $block [$old_net getName]_trial]
$twin_term connect $new_net
foreach term $loads {
  $term disconnect
  $term connect $new_net
}
if {[$old_net getWire] != "NULL"} {
  odb::dbWire_destroy [$old_net getWire]
}
$tie_term disconnect
odb::dbNet_destroy $old_net
$new_net setDoNotTouch 1
$tie setDoNotTouch 1
$twin setDoNotTouch 1

global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
global_connect

set report [open $out_dir/trial.rpt w]
puts $report "IDCODE bit $bit: [llength $loads] loads moved from [$tie getName] ([[$tie getMaster] getName]) to [$twin getName] ([[$twin getMaster] getName]) on net [$new_net getName]"
puts $report "instances [llength [$block getInsts]]"
close $report

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
