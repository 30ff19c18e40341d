source flow/common.tcl
source flow/backend.tcl

open_corners eco
load_rc
set block [ord::get_db_block]

# macro grid stripes over the pin edges
# The macro grid puts a Metal5 stripe over the band of signal pins along each
# macro's pin edge, where it closes the way in to some pins. The supply pins are
# fed by the other stripes, so the stripes within 10 um of any signal pin are
# removed with their vias.
set pin_bands {}
set margin [ord::microns_to_dbu 10.0]
foreach inst [master_insts RM_IHPSG13_*] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] == "SIGNAL" && [$iterm getNet] != "NULL"} {
      set box [$iterm getBBox]
      lappend pin_bands [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
}
proc touches_pins {x0 y0 x1 y1} {
  foreach box $::pin_bands {
    lassign $box mx0 my0 mx1 my1
    if {$x0 < $mx1 && $mx0 < $x1 && $y0 < $my1 && $my0 < $y1} {
      return 1
    }
  }
  return 0
}
set removed_stripes 0
set removed_vias 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    set stripes {}
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == "Metal5" && [$box getWireShapeType] == "STRIPE"
          && [touches_pins [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend stripes $box
      }
    }
    foreach stripe $stripes {
      set area [list [$stripe xMin] [$stripe yMin] [$stripe xMax] [$stripe yMax]]
      foreach box [$wire getWires] {
        if {[$box isVia] && [$box xMin] < [lindex $area 2] && [lindex $area 0] < [$box xMax]
            && [$box yMin] < [lindex $area 3] && [lindex $area 1] < [$box yMax]} {
          odb::dbSBox_destroy $box
          incr removed_vias
        }
      }
      odb::dbSBox_destroy $stripe
      incr removed_stripes
    }
  }
}
puts "removed $removed_stripes Metal5 stripes and $removed_vias vias over macro pins"

# nets that the router left in a violation are routed again
set drc_nets {}
set drc_report [open $build_dir/eco/drc.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $drc_report]] {
  set net [$block findNet $name]
  if {$net != "NULL" && ![$net isSpecial] && [lsearch $drc_nets $name] < 0} {
    lappend drc_nets $name
    odb::dbWire_destroy [$net getWire]
  }
}
close $drc_report
puts "routed again: $drc_nets"

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
detailed_route -output_drc $build_dir/eco/drc.rpt -verbose 1
if {[check_antennas -report_file $build_dir/eco/antenna.rpt] > 0} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
  detailed_route -output_drc $build_dir/eco/drc.rpt -verbose 1
  check_antennas -report_file $build_dir/eco/antenna.rpt
}
check_power_grid -net VDD
check_power_grid -net VSS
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
