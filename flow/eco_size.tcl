source flow/common.tcl
source flow/backend.tcl

open_corners eco
load_rc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
read_spef -corner slow $build_dir/eco/slow.spef
read_spef -corner fast $build_dir/eco/fast.spef
file mkdir $build_dir/eco_size
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
set_false_path -to [get_pins */SCD]
set_false_path -hold -to [get_ports {egr_data[*] egr_spe egr_j0j1 egr_par}]
tee -quiet -file $build_dir/eco_size/size_before.rpt slack_summary

# The timing reports print instance names plainly, and the database keeps the
# brackets of bus bits escaped.
proc report_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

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
set violators $build_dir/eco_size/size_violators.rpt
tee -quiet -file $violators {report_check_types -max_slew -max_capacitance -violators}
set drivers {}
set report [open $violators]
foreach line [split [read $report] "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line match inst_name pin_name]} {
    continue
  }
  set inst [report_inst $inst_name]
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

# Drivers that have no larger size (o21ai_1, nand3_1, xor2_1 and the like), the
# macros' outputs and the delay cells stay over the limit: the net that is still
# over it after the sizing gets a buffer beside its driver, which takes over all
# of the net's loads.
set violators_after $build_dir/eco_size/size_violators_after.rpt
tee -quiet -file $violators_after {report_check_types -max_slew -max_capacitance -violators}
set buffer_nets {}
set report [open $violators_after]
foreach line [split [read $report] "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line match inst_name pin_name]} {
    continue
  }
  set inst [report_inst $inst_name]
  if {$inst == "NULL" || [string match u_pad_* $inst_name]} {
    continue
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net != "NULL" && ![$net isSpecial] && [lsearch $buffer_nets $net] < 0} {
    lappend buffer_nets $net
  }
}
close $report
set buffered 0
foreach net $buffer_nets {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set sta_net [sta::find_net [$net getName]]
  if {$driver == "NULL" || $sta_net == "NULL"} {
    puts "no driver or timing net for [$net getName]: left unbuffered"
    continue
  }
  set box [$driver getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  incr buffered
  insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net -location [list $x $y] \
    -buffer_name size_buffer_$buffered -net_name size_buffer_net_$buffered
}
puts "buffered $buffered of [llength $buffer_nets] nets still over the slew or capacitance limit"
tee -quiet -file $build_dir/eco_size/size_buffered.rpt {report_check_types -max_slew -max_capacitance -violators}

repair_timing -setup -setup_margin 0.2 -repair_tns 100 -match_cell_footprint \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
tee -quiet -file $build_dir/eco_size/size_repaired.rpt slack_summary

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
detailed_route -output_drc $build_dir/eco_size/drc.rpt -verbose 1
if {[check_antennas -report_file $build_dir/eco_size/antenna.rpt] > 0} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
  detailed_route -output_drc $build_dir/eco_size/drc.rpt -verbose 1
  check_antennas -report_file $build_dir/eco_size/antenna.rpt
}
global_connect
save_stage eco_size

# parasitics for the stage timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build_dir/eco_size/slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build_dir/eco_size/fast.spef
