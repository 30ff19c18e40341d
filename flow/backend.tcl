proc open_corners {stage} {
  define_corners slow fast
  read_corner slow
  read_corner fast
  read_db $::build_dir/$stage/$::design.odb
}

proc slack_summary {} {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -max -digits 3
}
