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

# The platform's RC file gives each via a tenth of the cut resistance in the
# technology LEF, which sign-off extraction uses, so from the tree on the LEF
# values stand, in the estimates and in the database that extraction reads.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc load_rc {} {
  source $::platform_dir/setRC.tcl
  foreach {layer ohms} $::cut_resistance {
    if {$layer != "Cont"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
