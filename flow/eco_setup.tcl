source flow/common.tcl
source flow/backend.tcl
source flow/eco_drivers.tcl

# Two passes, each a stage of its own: eco_setup from eco_shift, and
# eco_setup_2 (ECO_SETUP_PASS=2) from eco_setup's routed and extracted result.
# Within a pass the timing does not see what a buffer gains: after the buffer
# took over a long net, the stage's own timing still gave the driver its old
# edge (in the first build of f1791d0, _82234_/Y kept 1.792 ns in
# class_after.rpt after it was buffered), so the later rounds of a pass see
# the same paths and not the next path into the same endpoint. Sizing is seen
# at once. The second pass times the first one's real wires.
set from_stage eco_shift
set stage eco_setup
set tag setup
if {[info exists ::env(ECO_SETUP_PASS)] && $::env(ECO_SETUP_PASS) == 2} {
  set from_stage eco_setup
  set stage eco_setup_2
  set tag setup2
}
open_corners $from_stage
load_rc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
read_spef -corner slow $build_dir/$from_stage/slow.spef
read_spef -corner fast $build_dir/$from_stage/fast.spef
file mkdir $build_dir/$stage
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
set_false_path -hold -to [get_ports {egr_data[*] egr_spe egr_j0j1 egr_par}]

# Setup on the extracted loads
# The earlier rounds sized on estimated wires and kept each cell's footprint,
# so the near-critical paths still hold weak drivers on long routed nets: chains
# of buf_1 and buf_2 fanout buffers, and single-size gates (o21ai_1, nand4_1,
# a221oi_1) that drive a far flop, whose slow edge also costs setup time there.
# Every driver on a path under the margin whose output edge is slower than
# slow_edge is sized up one step, or, where the family has no larger cell, gets
# a buffer beside it that takes over the whole net. Sizing keeps the routed
# wires and their extracted parasitics, so each round is timed on them.
# A path with more slack is still at risk where one of its drivers has a very
# slow edge: such a stage's delay follows its load, and the load of a long net
# follows its neighbours' routing. In release-5, an a221oi_1 driving a 370 um
# net sat on a path with 0.627 ns at this stage's start; the rerouting of the
# nets around it here raised the net's coupling from 22 to 61 fF, and the path
# ended at +0.041 ns. So a driver slower than long_edge on a path under
# long_margin is treated in the same way.
set setup_margin 0.5
set slow_edge 0.40
set long_margin 1.0
set long_edge 1.0
set hold_margin 0.05

proc slow_stages {paths} {
  set stages {}
  foreach path_end $paths {
    set edge $::long_edge
    if {[$path_end slack] * 1e9 < $::setup_margin} {
      set edge $::slow_edge
    }
    foreach pin [[$path_end path] pins] {
      if {[string match */CLK [get_full_name $pin]]} {
        break
      }
      set name [get_full_name $pin]
      if {[get_property $pin direction] != "output" || [string first / $name] < 0} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $edge} {
        dict set stages $name $slew
      }
    }
  }
  return $stages
}

proc near_critical {} {
  return [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $::long_margin]
}

proc class_report {file} {
  set paths [near_critical]
  set stages [slow_stages $paths]
  set out [open $file w]
  # the paths come by path group, so the least slack is looked for
  set under 0
  set worst {}
  foreach path_end $paths {
    set slack [expr {[$path_end slack] * 1e9}]
    if {$slack < $::setup_margin} {
      incr under
    }
    if {$worst == {} || $slack < $worst} {
      set worst $slack
    }
  }
  puts $out [format "endpoints under %.2f ns: %d, under %.2f ns: %d, worst %s ns" $::setup_margin $under \
               $::long_margin [llength $paths] [expr {$worst == {} ? "none" : [format %.3f $worst]}]]
  puts $out [format "driver outputs on them slower than %.2f ns (under %.2f) or %.2f ns: %d" \
               $::slow_edge $::setup_margin $::long_edge [dict size $stages]]
  set by_master {}
  dict for {name slew} $stages {
    dict incr by_master [get_property [get_cells [file dirname $name]] ref_name]
  }
  foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $by_master] {
    puts $out [format "  %-28s %d" $master $count]
  }
  dict for {name slew} $stages {
    puts $out [format "  %-50s %.3f" $name $slew]
  }
  close $out
}

tee -quiet -file $build_dir/$stage/setup_before.rpt slack_summary
class_report $build_dir/$stage/class_before.rpt

foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
global_route -start_incremental

set resized 0
set buffered 0
set buffered_drivers {}
for {set round 1} {$round <= 4} {incr round} {
  set stages [slow_stages [near_critical]]
  puts "setup round $round: [dict size $stages] slow driver outputs"
  if {[dict size $stages] == 0} {
    break
  }
  dict for {name slew} $stages {
    set inst [eco_report_inst [file dirname $name]]
    if {$inst == "NULL" || [string match u_pad_* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set bigger NULL
    if {[regexp {^(.*)_(\d+)$} $master match family size]} {
      foreach step {2 4 8 16} {
        set candidate [[ord::get_db] findMaster ${family}_$step]
        if {$step > $size && $candidate != "NULL" && [lsearch $::dont_use_cells ${family}_$step] < 0} {
          set bigger $candidate
          break
        }
      }
    }
    if {$bigger != "NULL"} {
      $inst swapMaster $bigger
      incr resized
      continue
    }
    set net [[$inst findITerm [file tail $name]] getNet]
    if {$net == "NULL" || [lsearch $buffered_drivers [$inst getName]] >= 0} {
      continue
    }
    lappend buffered_drivers [$inst getName]
    lassign [$inst getLocation] x y
    incr buffered
    insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [$net getName]] \
      -location [list [um $x] [um $y]] \
      -buffer_name ${tag}_buffer_$buffered -net_name ${tag}_buffer_net_$buffered
  }
}
puts "sized up $resized drivers, buffered $buffered nets"
tee -quiet -file $build_dir/$stage/setup_sized.rpt slack_summary
class_report $build_dir/$stage/class_after.rpt

# hold kept
# Faster drivers shorten some short paths too. A register data input that
# falls under the hold margin at either corner gets its own delay cell, as in
# the shift-mode stage, unless its setup slack cannot carry it.
# The pins are chosen from one timing of the sized design, before any cell goes
# in: a path end does not outlive an edit of the netlist (OpenSTA stopped on an
# assertion when the loop read the next path end after an insertion).
set delay_cell sg13g2_dlygate4sd3_1
set hold_cells 0
set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 \
                    -endpoint_path_count 1 -slack_max $hold_margin] {
  set pin [$path_end pin]
  if {[catch {get_property $pin lib_pin_name} lib_pin] || [lsearch {D SCD} $lib_pin] < 0} {
    continue
  }
  if {[get_property $pin slack_max] < 0.8} {
    puts [format "  hold under the margin, setup too short for a delay cell: %s" [get_full_name $pin]]
    continue
  }
  lappend hold_pins [get_full_name $pin]
}
foreach pin_name $hold_pins {
  set pin [get_pins $pin_name]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [[$iterm getInst] getLocation] x y
  incr hold_cells
  insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
    -location [list [um $x] [um $y]] \
    -buffer_name ${tag}_hold_$hold_cells -net_name ${tag}_hold_net_$hold_cells
}
puts "inserted $hold_cells $delay_cell cells for hold"
tee -quiet -file $build_dir/$stage/setup_repaired.rpt slack_summary

# only resized and new cells move
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)] || $master_before($name) != [[$inst getMaster] getName]} {
    lappend changed $inst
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
check_placement -verbose

set touched {}
foreach inst $changed {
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
puts "changed [llength $changed] cells, routed [llength $touched] nets again"
global_route -end_incremental
detailed_route -output_drc $build_dir/$stage/drc.rpt -verbose 1
if {[check_antennas -report_file $build_dir/$stage/antenna.rpt] > 0} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
  detailed_route -output_drc $build_dir/$stage/drc.rpt -verbose 1
  check_antennas -report_file $build_dir/$stage/antenna.rpt
}
global_connect
save_stage $stage

# parasitics for the stage timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build_dir/$stage/slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build_dir/$stage/fast.spef
