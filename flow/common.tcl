source flow/settings.tcl
set_thread_count $threads

proc read_corner {corner} {
  foreach lib $::liberty($corner) {
    read_liberty -corner $corner $lib
  }
}

proc open_stage {stage} {
  define_corners slow
  read_corner slow
  read_db $::build_dir/$stage/$::design.odb
}

proc save_stage {stage} {
  file mkdir $::build_dir/$stage
  write_db $::build_dir/$stage/$::design.odb
}

proc master_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
