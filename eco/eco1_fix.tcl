source flow/common.tcl
source flow/backend.tcl

# ECO 1, timing on the routed ECO database: extracted parasitics, then setup and hold repair
# on the ECO's own cells and the nets they touch. Start cells keep their masters and places.
set eco_dir $::env(ECO_BUILD)
set prefix eco1_
define_corners slow fast
read_corner slow
read_corner fast
read_db $eco_dir/eco1/$design.odb
load_rc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set stage_dir $eco_dir/eco1_fix
file mkdir $stage_dir
read_spef -corner slow $eco_dir/eco1/slow.spef
read_spef -corner fast $eco_dir/eco1/fast.spef

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
set_false_path -to [get_pins */SCD]
set_false_path -hold -to [get_ports {egr_data[*] egr_spe egr_j0j1 egr_par}]
tee -quiet -file $stage_dir/before.rpt slack_summary

# the ECO's nets: those of its cells and those that its netlist step touched
set touched {}
set touched_file [open $eco_dir/eco1/touched.txt]
foreach name [split [string trim [read $touched_file]] "\n"] {
  dict set touched $name 1
}
close $touched_file
set eco_cells {}
foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]]} {
    dict set eco_cells [$inst getName] [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
# Repair works only on nets that ECO cells drive. Start cells stay free, since a dont_touch
# load refuses a buffer ahead of it, and the check below stops the step if any start cell was
# resized or removed.
set frozen {}
set start_masters {}
foreach inst [$block getInsts] {
  set present([$inst getName]) 1
  if {![dict exists $eco_cells [$inst getName]]} {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver == "NULL" || ![dict exists $eco_cells [$driver getName]]} {
    $net setDoNotTouch 1
    lappend frozen $net
  }
}

# Setup is only reported: its repair would size start cells on paths that the ECO shares.
repair_design -slew_margin 20 -cap_margin 20

# The routing of the ECO's nets can lengthen a start net beside them past the capacitance or
# slew limit, so the violations left anywhere are repaired before any hold buffer goes in.
# The check below stops the step if that resized a start cell.
# OpenROAD counts a protection diode as a load and would split a start net with eight loads and
# a diode, which sign-off does not count as over the fanout limit (in eco1-2 such splits on
# core nets cost 2.18 ns of setup), so nets with a diode stay dont_touch in this pass.
set freed {}
foreach net $frozen {
  set diode 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] == "sg13g2_antennanp"} {
      set diode 1
    }
  }
  if {!$diode} {
    $net setDoNotTouch 0
    lappend freed $net
  }
}
repair_design
foreach net $freed {
  $net setDoNotTouch 1
}
repair_timing -hold -hold_margin 0.08
tee -quiet -file $stage_dir/functional.rpt slack_summary

# shift paths into and out of the new flops, with the scan enable and test_mode held
unset_path_exceptions -to [get_pins */SCD]
set test_mode_register [get_fanin -to [get_pins *u_scan_out_mux?u_mux/S] -flat -only_cells -startpoints_only]
set_case_analysis 1 [get_pins -of_objects $test_mode_register -filter "direction == output"]
set_case_analysis 1 [get_ports ing_spe]
repair_timing -hold -hold_margin 0.05

# The ECO's clock buffers load the bank's tree, which moves the clock of some start flops. A
# last round repairs the hold misses that this leaves on start paths, on any net and with a
# small margin, so that release 1.1's paths with more margin stay as they are.
foreach net $frozen {
  $net setDoNotTouch 0
}
repair_timing -hold -hold_margin 0.02
unset_case_analysis [get_pins -of_objects $test_mode_register -filter "direction == output"]
unset_case_analysis [get_ports ing_spe]
set_false_path -to [get_pins */SCD]
repair_timing -hold -hold_margin 0.02
tee -quiet -file $stage_dir/shift.rpt slack_summary
dict for {name master} $start_masters {
  set inst [$block findInst $name]
  if {$inst == "NULL" || [[$inst getMaster] getName] != $master} {
    utl::error FLW 114 "ECO fix: repair changed the start cell $name"
  }
}

# new repair cells take the prefix, and every changed cell is legalised with the rest locked
set report [open $stage_dir/fix.rpt w]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![info exists present($name)]} {
    $inst rename $prefix$name
    puts $report "added $prefix$name $master"
    lappend changed $inst
  } elseif {[dict exists $eco_cells $name] && [dict get $eco_cells $name] != $master} {
    puts $report "resized $name [dict get $eco_cells $name] to $master"
    lappend changed $inst
  }
}
puts "ECO fix: [llength $changed] cells added or resized"
close $report

if {[llength $changed] > 0} {
  foreach inst $changed {
    set moving([$inst getName]) 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![info exists moving([$inst getName])] && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
  detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
  global_connect
}
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $stage_dir/slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $stage_dir/fast.spef
