source flow/common.tcl
set mode $::env(FLOW_MODE)
set stage $::env(FLOW_STAGE)
open_stage $stage
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set failures {}

# constraints that match nothing
set sdc_log ""
if {[catch {tee -quiet -variable sdc_log [list read_sdc $sdc_dir/$mode.sdc]} message]} {
  lappend failures "$mode.sdc: $message"
}
foreach line [split $sdc_log \n] {
  if {[string match {*WARNING STA*} $line] || [string match {*ERROR STA*} $line]} {
    lappend failures "$mode.sdc: [string trim $line]"
  }
}

# unconstrained endpoints and unclocked registers
# A forwarded clock's own output port is its generated clock's source, not an
# endpoint that lacks a constraint, so it is left out.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
tee -quiet -variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_clock
}
foreach line [split $setup_log \n] {
  set line [string trim $line]
  if {$line == "" || [string match "Warning: There is 1 unconstrained endpoint*" $line] || \
      [string match "Warning: There are * unconstrained endpoints*" $line] || $line in $clock_sources} {
    continue
  }
  lappend failures "$mode check_setup: $line"
}

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [master_insts RM_IHPSG13_*]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$macro getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$macro getOrient] ni {R0 MX}} {
    lappend failures "macro $name has orientation [$macro getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other != $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
# supplies
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] == "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend failures "grid $net_name: $message"
  }
}

set report [open $build_dir/$stage/checks_$mode.rpt w]
foreach failure $failures {
  puts $report $failure
}
close $report
if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
  }
  utl::error FLW 30 "$mode: [llength $failures] flow checks failed"
}
utl::info FLW 31 "$mode: flow checks passed"
