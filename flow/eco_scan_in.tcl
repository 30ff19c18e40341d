source flow/common.tcl
source flow/backend.tcl
source flow/eco_drivers.tcl

# Second half of the scan-in ECO, in the shift session with both corners: the
# delay chains on the listed scan inputs (eco_scan_in_list.tcl) are shortened
# one delay cell at a time, each swapped for the next shorter delay cell of the
# same row footprint or less (dlygate4sd3 to sd2 to sd1), until the input has
# gained its functional setup shortfall plus the margin at the slow corner. A
# swap stands only if every hold path through the cell keeps the shift hold
# margin at both corners. The nets that the setup stage left over the slew limit
# or a pin's capacitance limit are repaired in the same route.
open_corners eco_setup_2
load_rc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
read_spef -corner slow $build_dir/eco_setup_2/slow.spef
read_spef -corner fast $build_dir/eco_setup_2/fast.spef
set ::clock_tree_built 1
read_sdc $sdc_dir/scan_shift.sdc
set_propagated_clock [all_clocks]
tee -quiet -file $build_dir/eco_scan_in/shift_before.rpt slack_summary

set setup_margin 0.2
set hold_margin 0.1
set shorter {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}

foreach inst [$block getInsts] {
  set known([$inst getName]) [[$inst getMaster] getName]
}
global_route -start_incremental

# the worst hold slack over both corners of the paths through an instance's output
proc hold_through {inst_name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [sta::find_instance $inst_name] -filter "direction == output"] {
    foreach path_end [find_timing_paths -through $pin -path_delay min -group_path_count 100 \
                        -endpoint_path_count 1] {
      set worst [expr {min($worst, [$path_end slack] * 1e9)}]
    }
  }
  return $worst
}

# data arrival at the slow corner of the worst path from an input into a pin
proc slow_arrival {pin} {
  set path_end [lindex [find_timing_paths -from [all_inputs] -to $pin -path_delay max -corner slow \
                          -group_path_count 1 -endpoint_path_count 1] 0]
  return [list [expr {[$path_end data_arrival_time] * 1e9}] [$path_end path]]
}

set swapped {}
set report [open $build_dir/eco_scan_in/endpoints.txt]
foreach line [split [read $report] "\n"] {
  if {[llength $line] != 2} {
    continue
  }
  lassign $line pin_name slack
  set pin [get_pins $pin_name]
  set need [expr {$setup_margin - $slack}]
  lassign [slow_arrival $pin] start path
  set cells {}
  foreach path_pin [$path pins] {
    # a leaf pin's name is its instance's name and the port's after the last /
    set pin_path [get_full_name $path_pin]
    set slash [string last / $pin_path]
    if {$slash < 0} {
      continue
    }
    set inst_name [string range $pin_path 0 [expr {$slash - 1}]]
    set cell [sta::find_instance $inst_name]
    if {$cell == "NULL" || $cell == ""} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[lsearch $shorter $master] >= 0 && [lsearch -exact $cells $inst_name] < 0} {
      lappend cells $inst_name
    }
  }
  set gain 0
  foreach inst_name $cells {
    if {$gain >= $need} {
      break
    }
    set inst [eco_report_inst $inst_name]
    while {$gain < $need} {
      set master [[$inst getMaster] getName]
      set next [lindex $shorter [expr {[lsearch $shorter $master] + 1}]]
      if {$next == "" || $next == $master} {
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $next]
      set hold [hold_through $inst_name]
      if {$hold < $hold_margin} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        puts [format "  %s: %s to %s leaves %.3f ns of shift hold, kept" $inst_name $master $next $hold]
        break
      }
      set gain [expr {$start - [lindex [slow_arrival $pin] 0]}]
      lappend swapped $inst_name
    }
  }
  set verdict [expr {$gain >= $need ? "met" : "short"}]
  puts [format "scan input %s: slack %.3f ns, needs %.3f, gained %.3f (%s)" $pin_name $slack $need $gain $verdict]
}
close $report
set swapped [lsort -unique $swapped]
puts "delay cells shortened: [llength $swapped]"

# nets over the slew or capacitance limit
set resized [repair_drivers $build_dir/eco_scan_in/drivers scan_in]
tee -quiet -file $build_dir/eco_scan_in/drivers_after.rpt {report_check_types -max_slew -max_capacitance -violators}
tee -quiet -file $build_dir/eco_scan_in/shift_after.rpt slack_summary

# new buffers and resized drivers are placed again, the rest stays
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists known($name)] && [lsearch -exact $resized $name] < 0 && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists known($name)] || $known($name) != [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
}
set routed_again 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr routed_again
  }
}
puts "routed again: $routed_again nets"
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_scan_in/drc.rpt -verbose 1
if {[check_antennas -report_file $build_dir/eco_scan_in/antenna.rpt] > 0} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
  detailed_route -output_drc $build_dir/eco_scan_in/drc.rpt -verbose 1
  check_antennas -report_file $build_dir/eco_scan_in/antenna.rpt
}
global_connect
save_stage eco_scan_in

# parasitics for the stage timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build_dir/eco_scan_in/slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build_dir/eco_scan_in/fast.spef
