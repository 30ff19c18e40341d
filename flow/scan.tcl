source flow/common.tcl
open_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]

set enable_nets {}
foreach net [$block getNets] {
  if {[string match $scan_enable_net [$net getName]] && [llength [$net getITerms]] > 0} {
    lappend enable_nets $net
  }
}
if {[llength $enable_nets] != 1} {
  utl::error FLW 20 "scan enable $scan_enable_net matches [llength $enable_nets] driven nets"
}
set enable [lindex $enable_nets 0]

# Each flop is swapped for its scan twin, with the twin's enable on the scan enable net.
# Until the chains are stitched, each scan input is held on the flop's own output.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_flop_map $name]]
  set connections {}
  foreach term [$inst getITerms] {
    if {[$term getNet] != "NULL" && ![$term isSpecial]} {
      lappend connections [[$term getMTerm] getName] [$term getNet]
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
    if {$pin == "Q"} {
      [$scan_inst findITerm SCD] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $enable
  incr swapped
}
global_connect
utl::info FLW 21 "$swapped flops swapped for scan flops, enable on [$enable getName]"

set report [open $build_dir/scan/scan.rpt w]
puts $report "scan flops $swapped"
puts $report "scan enable [$enable getName]"
close $report
save_stage scan
