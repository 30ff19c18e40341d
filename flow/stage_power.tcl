source flow/common.tcl
source flow/backend.tcl
set stage_odb $::env(STAGE_ODB)
set power_dir $::env(POWER_DIR)

# typical corner, placement estimate
define_corners typ
read_corner typ
read_db $stage_odb
load_rc
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# virus activity
read_saif -scope tsi24_tb/dut $power_dir/virus.saif

# Pins annotated from the simulation, against every leaf pin and signal port. The
# annotation summary is not used for the share because its SAIF count includes
# pins that need no activity, such as supply ports, and its unannotated count
# then wraps below zero.
with_output_to_variable annotation {
  report_activity_annotation -report_unannotated -report_annotated
}
set pins [expr {[llength [get_pins -hierarchical *]] + [llength [all_inputs]] + [llength [all_outputs]]}]
set not_simulated 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^(Annotated|Unannotated) pins:} $line -> section]} {
    continue
  }
  if {$section == "Unannotated" && [regexp {^ \S+$} $line]} {
    incr not_simulated
  } elseif {$section == "Annotated" && [regexp {^ (\S+) \S+$} $line -> origin] && $origin != "saif"} {
    incr not_simulated
  }
}
set simulated [expr {$pins - $not_simulated}]

# registers and clock gates
set register_masters {}
foreach cell [all_registers -edge_triggered -cells] {
  dict incr register_masters [get_property $cell ref_name]
}
set flops 0
foreach count [dict values $register_masters] {
  incr flops $count
}
set clock_gates [master_insts sg13g2_*lgcp*]

# Gated flip-flops are found by walking each gate's output through the clock
# buffers, inverters and further gates down to register clock pins.
set gated_flops 0
set nets {}
foreach gate $clock_gates {
  lappend nets [[$gate findITerm GCLK] getNet]
}
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $register_masters $master]} {
      if {[[$iterm getMTerm] getName] == "CLK"} {
        incr gated_flops
      }
    } elseif {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

# Groups in mW from design_power, which lists the total and then the sequential,
# combinational, clock, macro and pad groups, each as internal, switching,
# leakage and total in W.
proc power_table {} {
  set result [sta::design_power [sta::cmd_scene]]
  set groups {total sequential combinational clock macro pad}
  puts [format "%-14s %10s %10s %10s %10s" group internal switching leakage total]
  foreach group [concat [lrange $groups 1 end] total] {
    set first [expr {[lsearch $groups $group] * 4}]
    set line [format "%-14s" $group]
    foreach value [lrange $result $first [expr {$first + 3}]] {
      append line [format " %10.3f" [expr {$value * 1000.0}]]
    }
    puts $line
  }
}

proc power_summary {} {
  puts "database $::stage_odb"
  puts "corner typ_1p20V_25C, mode func, placement estimate parasitics, propagated clocks"
  puts "activity $::power_dir/virus.saif"
  puts ""
  puts "power by group (mW)"
  power_table
  puts ""
  puts [format "annotated from simulation %d of %d pins (%.2f%%), %d not" \
    $::simulated $::pins [expr {100.0 * $::simulated / $::pins}] [expr {$::pins - $::simulated}]]
  puts ""
  puts "flip-flops $::flops"
  puts "clock gates [llength $::clock_gates]"
  puts "flip-flops on a gated clock $::gated_flops"
  puts ""
  report_power -digits 4
}
tee -quiet -file $power_dir/power.rpt power_summary
report_activity_annotation -report_unannotated > $power_dir/unannotated.rpt
