source flow/common.tcl
set mode $::env(FLOW_MODE)
set stage $::env(FLOW_STAGE)
open_stage $stage
source $platform_dir/setRC.tcl
read_sdc $sdc_dir/$mode.sdc
estimate_parasitics -placement

proc timing_summary {mode} {
  puts "mode $mode, slow corner, placement parasitics, ideal clocks"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  puts "worst setup endpoint per path group"
  report_checks -path_delay max -group_path_count 1 -format end -digits 3
  puts "worst hold endpoint per path group"
  report_checks -path_delay min -group_path_count 1 -format end -digits 3
}

tee -quiet -file $build_dir/$stage/timing_$mode.rpt [list timing_summary $mode]
tee -quiet -file $build_dir/$stage/paths_$mode.rpt [list report_checks -path_delay max \
  -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3]
