source flow/common.tcl

set odb_file $build_dir/cts/$design.odb
if {[info exists ::env(CLOCK_ODB)]} {
  set odb_file $::env(CLOCK_ODB)
}
set corner typ
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
}
set report_file [file rootname $odb_file]_clock_$corner.rpt
if {[info exists ::env(CLOCK_REPORT)]} {
  set report_file $::env(CLOCK_REPORT)
}

define_corners $corner
read_corner $corner
read_db $odb_file
source flow/backend.tcl
load_rc
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] != "NULL"} {
      return [$term getNet]
    }
  }
  return NULL
}

# Walk each clock from its port through pads, buffers, inverters and clock
# gates. Any other input pin on the way is a sink.
proc walk {net depth gated} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin [$term getMTerm]
    if {[[$inst getMaster] getType] == "COVER"} {
      continue
    } elseif {[string match PAD* [[$inst getMaster] getType]]} {
      walk [output_net $inst] $depth $gated
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master] && [output_net $inst] == "NULL"} {
      dict incr ::dummies $master
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      dict incr ::buffers $master
      walk [output_net $inst] [expr {$depth + 1}] $gated
    } elseif {$master == "sg13g2_slgcp_1" && [$pin getName] == "CLK"} {
      incr ::gates
      walk [[$inst findITerm GCLK] getNet] [expr {$depth + 1}] 1
    } else {
      set kind macro
      if {[string match sg13g2_* $master]} {
        set kind flop
      }
      lappend ::sinks [list [$inst getName]/[$pin getName] $kind $depth $gated]
    }
  }
}


proc clock_summary {} {
  puts "corner $::corner, $::odb_file, placement estimate, propagated clocks"
  puts "levels: buffers and gates from the clock pad; arrival: late, rising; dummy loads: cells with no output"
  foreach clock {core_clk ing_clk tck} {
    set ::buffers {}
    set ::dummies {}
    set ::gates 0
    set ::sinks {}
    walk [[$::block findBTerm $clock] getNet] 0 0
    puts ""
    puts "clock $clock"
    puts "  buffers by size: [lsort -stride 2 $::buffers]"
    puts "  dummy loads: [lsort -stride 2 $::dummies]"
    puts "  clock gates: $::gates"
    foreach group {{flop 0} {flop 1} {macro 0}} {
      lassign $group kind gated
      set depths {}
      set arrivals {}
      set worst_slew 0
      foreach sink $::sinks {
        if {[lindex $sink 1] != $kind || [lindex $sink 3] != $gated} {
          continue
        }
        set pin [sta::find_pin [lindex $sink 0]]
        lappend depths [lindex $sink 2]
        lappend arrivals [get_property $pin arrival_max_rise]
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
      }
      if {$arrivals == {}} {
        continue
      }
      set label [expr {$kind == "macro" ? "macro pins" : ($gated ? "gated flops" : "ungated flops")}]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts [format "  %-13s %5d  levels %2d to %2d  arrival min %.3f mean %.3f max %.3f spread %.3f ns  worst slew %.3f ns" \
        $label [llength $arrivals] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
        [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $worst_slew]
    }
  }
  puts ""
  report_clock_skew -setup -digits 3
  puts ""
  puts "power with the default activity, no activity file: clock nets toggle every cycle"
  report_power -digits 4
}
tee -quiet -file $report_file clock_summary
