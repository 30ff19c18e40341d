source flow/common.tcl
set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)

foreach lib $liberty($corner) {
  read_liberty $lib
}
read_db $build_dir/$stage/$design.odb
source $platform_dir/setRC.tcl
set spef $build_dir/$stage/$corner.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]

proc timing_summary {} {
  puts "stage $::stage, mode $::mode, corner $::corner, $::parasitics parasitics, propagated clocks"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -max -digits 3
  report_tns -min -digits 3
  puts "worst setup endpoint per path group"
  report_checks -path_delay max -group_path_count 1 -format end -digits 3
  puts "worst hold endpoint per path group"
  report_checks -path_delay min -group_path_count 1 -format end -digits 3
  report_clock_skew -digits 3
}

set prefix $build_dir/$stage/timing_${mode}_$corner
tee -quiet -file $prefix.rpt timing_summary
proc worst_paths {} {
  report_checks -path_delay min_max -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3
}
tee -quiet -file ${prefix}_paths.rpt worst_paths
