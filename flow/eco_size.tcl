source flow/common.tcl
source flow/backend.tcl

open_corners eco
load_rc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
read_spef -corner slow $build_dir/eco/slow.spef
read_spef -corner fast $build_dir/eco/fast.spef
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
set_false_path -to [get_pins */SCD]
set_false_path -hold -to [get_ports {egr_data[*] egr_spe egr_j0j1 egr_par}]
tee -quiet -file $build_dir/eco/size_before.rpt slack_summary

# sizing on the extracted loads
# The first round sized the buffers that it inserted on estimated wires, so
# some of them drive long routed nets from a weak cell. This round only resizes
# and swaps pins, so that every net keeps its route unless its cells move.
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
global_route -start_incremental

# drivers of the nets over the slew and capacitance limits, one size up at a
# time; the pads face the board and are left alone
set violators $build_dir/eco/size_violators.rpt
tee -quiet -file $violators {report_check_types -max_slew -max_capacitance -violators}
set drivers {}
set report [open $violators]
foreach line [split [read $report] "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line match inst_name pin_name]} {
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst == "NULL" || [string match u_pad_* $inst_name]} {
    continue
  }
  set net [[$inst findITerm $pin_name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [lsearch $drivers [$iterm getInst]] < 0} {
      lappend drivers [$iterm getInst]
    }
  }
}
close $report
set upsized 0
foreach inst $drivers {
  if {![regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] match family size]} {
    continue
  }
  foreach bigger {2 4 8 16} {
    set master [[ord::get_db] findMaster ${family}_$bigger]
    if {$bigger > $size && $master != "NULL"} {
      $inst swapMaster $master
      incr upsized
      break
    }
  }
}
puts "upsized $upsized of [llength $drivers] drivers over the slew or capacitance limit"

repair_timing -setup -setup_margin 0.1 -repair_tns 100 -match_cell_footprint \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
tee -quiet -file $build_dir/eco/size_repaired.rpt slack_summary

# only resized cells move
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)] || $master_before($name) != [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
remove_fillers
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set touched {}
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial] && [lsearch $touched [$net getName]] < 0} {
      lappend touched [$net getName]
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "resized [llength $resized] cells, routed [llength $touched] nets again"
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $build_dir/eco/drc.rpt -verbose 1
check_antennas -report_file $build_dir/eco/antenna.rpt
global_connect
save_stage eco

# parasitics for the stage timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build_dir/eco/slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build_dir/eco/fast.spef
