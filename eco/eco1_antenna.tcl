source flow/common.tcl
source flow/backend.tcl

# ECO 1, protection diodes at the gates that the strict antenna probe lists on the ECO's own
# layout (the list that scripts/antenna_gates.py writes). Release 1.1's diodes are in the start
# database already; these take the ECO's prefix. Only the listed nets are routed again.
set eco_dir $::env(ECO_BUILD)
define_corners slow
read_corner slow
read_db $eco_dir/eco1_fix/$design.odb
load_rc
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set stage_dir $eco_dir/eco1_antenna
file mkdir $stage_dir

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach inst [$block getInsts] {
  set known([$inst getName]) 1
}
global_route -start_incremental

set report [open $stage_dir/diodes.txt w]
set list [open $::env(ECO_GATES)]
set count 0
set nets {}
foreach line [split [read $list] "\n"] {
  # fields split by hand, since list parsing would drop the backslashes of the escaped names
  set fields [regexp -all -inline {\S+} $line]
  if {[string match "#*" $line] || [llength $fields] < 6} {
    continue
  }
  lassign $fields ratio x y inst_name master pin_name
  set inst [$block findInst $inst_name]
  if {$inst == "NULL"} {
    utl::error FLW 110 "antenna gate list: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    utl::error FLW 111 "antenna gate list: $inst_name/$pin_name has no net"
  }
  set net [$iterm getNet]
  set pin_box [$iterm getBBox]
  incr count
  set diode [odb::dbInst_create $block $diode_master eco1_antenna_diode_$count]
  $diode setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  lappend nets $net
  puts $report [format "%s %s/%s net %s ratio %s" [$diode getName] $inst_name $pin_name [$net getName] $ratio]
}
close $list
puts "diodes: $count"

if {$count > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[info exists known([$inst getName])] && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  foreach net $nets {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
  global_connect
}
close $report
write_db $stage_dir/$design.odb
