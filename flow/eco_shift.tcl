source flow/common.tcl
source flow/backend.tcl
source flow/eco_drivers.tcl

open_corners eco_size
load_rc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
read_spef -corner slow $build_dir/eco_size/slow.spef
read_spef -corner fast $build_dir/eco_size/fast.spef
file mkdir $build_dir/eco_shift

# Shift-mode hold on the extracted database
# In scan_shift, ing_clk and core_clk are timed against each other, and the
# registers behind the J1 clock gates and the deskew read side's synchronisers
# take core_clk up to 1.5 ns after the ing_clk registers that feed them. The
# resizer's hold repair stops there with RSZ-0064: a buffer that it puts on a
# shared net unloads the other branches and makes their hold worse. So each
# register data or scan input under the margin gets its own delay cell, with
# no change to the other loads of the net, and the check is repeated until every
# endpoint meets the margin at both corners. Most of the extra delay lies on
# paths that the functional modes constrain with set_max_delay of 9.645 ns
# between the clocks; shift setup had over 7 ns to spare, and the stage timing
# after this script shows setup in every mode.
set ::clock_tree_built 1
read_sdc $sdc_dir/scan_shift.sdc
set_propagated_clock [all_clocks]
tee -quiet -file $build_dir/eco_shift/shift_before.rpt slack_summary

set hold_margin 0.06
set delay_cell sg13g2_dlygate4sd3_1
foreach inst [$block getInsts] {
  set known([$inst getName]) 1
}
global_route -start_incremental

# Nets that the sizing stage left over the slew or capacitance limit (their
# reroute made them longer, or the buffer took all of a long wire) are repaired
# in the same route.
foreach name [repair_drivers $build_dir/eco_shift/drivers drivers] {
  unset known($name)
}
tee -quiet -file $build_dir/eco_shift/drivers_after.rpt {report_check_types -max_slew -max_capacitance -violators}

set inserted 0
set touched_nets {}
for {set round 1} {$round <= 4} {incr round} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 \
                      -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [$path_end pin]
    # register data and scan inputs; output ports are judged by the egress stage
    if {![catch {get_property $pin lib_pin_name} lib_pin] && [lsearch {D SCD} $lib_pin] >= 0} {
      lappend endpoints [list $pin [$path_end slack]]
    }
  }
  puts "shift hold round $round: [llength $endpoints] data pins under $hold_margin ns"
  if {[llength $endpoints] == 0} {
    break
  }
  foreach endpoint $endpoints {
    lassign $endpoint pin slack
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    lappend touched_nets [[$iterm getNet] getName]
    lassign [$inst getLocation] x y
    incr inserted
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
      -location [list [um $x] [um $y]] \
      -buffer_name shift_hold_$inserted -net_name shift_hold_net_$inserted
    puts [format "  %s %.3f ns" [get_full_name $pin] [expr {$slack * 1e9}]]
  }
}
puts "inserted $inserted $delay_cell cells"
tee -quiet -file $build_dir/eco_shift/shift_repaired.rpt slack_summary
if {$round > 4} {
  puts "shift hold: endpoints left under the margin after four rounds"
}

# only the new delay cells move
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[info exists known([$inst getName])] && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the nets that now end at a delay cell, and the delay cells' own nets
foreach inst [$block getInsts] {
  if {![info exists known([$inst getName])]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        lappend touched_nets [$net getName]
      }
    }
  }
}
set routed_again 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr routed_again
  }
}
puts "routed again: $routed_again nets"
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_shift/drc.rpt -verbose 1
if {[check_antennas -report_file $build_dir/eco_shift/antenna.rpt] > 0} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
  detailed_route -output_drc $build_dir/eco_shift/drc.rpt -verbose 1
  check_antennas -report_file $build_dir/eco_shift/antenna.rpt
}
global_connect
save_stage eco_shift

# parasitics for the stage timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build_dir/eco_shift/slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build_dir/eco_shift/fast.spef
