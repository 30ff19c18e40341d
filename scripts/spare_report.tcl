source flow/settings.tcl
set_thread_count $threads

set odb_file $build_dir/finish/$design.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
set spef $::env(SPARE_SPEF)
set report_file $::env(SPARE_REPORT)

foreach lib $liberty(slow) {
  read_liberty $lib
}
read_db $odb_file
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# clusters, at their nand2
set centres {}
set spare_cells 0
set spare_area 0.0
set all_cells 0
set all_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] == "CORE_SPACER" || [string match sg13g2_fill* [$master getName]] ||
      [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr all_cells
  set all_area [expr {$all_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
    if {[string match spare_*_nand2 [$inst getName]]} {
      set box [$inst getBBox]
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
if {[llength $centres] == 0} {
  utl::error FLW 95 "no spare clusters in $odb_file"
}

proc nearest {x y} {
  set best 1e12
  foreach centre $::centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    set best [expr {min($best, $distance)}]
  }
  return [ord::dbu_to_microns $best]
}

# every register's data pin: slack at slow with extracted parasitics, against the cost
# of a spare at its nearest cluster
set units {}
set uncovered {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst findITerm D] == "NULL" ||
      [string match spare_* [$inst getName]]} {
    continue
  }
  set slack [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/D] slack_max]
  if {$slack == "INF" || $slack == ""} {
    continue
  }
  set box [$inst getBBox]
  set distance [nearest [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set cost [expr {$spare_cost_fixed + $spare_cost_per_um * $distance}]
  set name [string map {\\ {}} [$inst getName]]
  set parts [split $name .]
  set unit [expr {[lindex $parts 0] == "u_core" && [llength $parts] > 2 ? [lindex $parts 1] : [lindex $parts 0]}]
  if {![string match u_* $unit]} {
    set unit core
  }
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 1e9 0.0 1e9 0]
  }
  lassign [dict get $units $unit] count least farthest margin short
  incr count
  set least [expr {min($least, $slack)}]
  set farthest [expr {max($farthest, $distance)}]
  set margin [expr {min($margin, $slack - $cost)}]
  if {$cost >= $slack} {
    incr short
    lappend uncovered [list $name $slack $distance $cost]
  }
  dict set units $unit [list $count $least $farthest $margin $short]
}

# leakage of the spares against the whole
set_power_activity -global -activity 0.0
set spare_leakage 0.0
foreach cell [get_cells spare_*] {
  set spare_leakage [expr {$spare_leakage + [lindex [sta::instance_power $cell [sta::cmd_scene]] 2]}]
}

set report [open $report_file w]
puts $report [format "spare cells %d of %d (%.2f %%), %.0f um2 of %.0f um2 (%.2f %%), %d clusters" \
  $spare_cells $all_cells [expr {100.0 * $spare_cells / $all_cells}] $spare_area $all_area \
  [expr {100.0 * $spare_area / $all_area}] [llength $centres]]
puts $report [format "spare leakage at slow %.4f mW" [expr {$spare_leakage * 1e3}]]
puts $report [format "cost of a spare: %.3f ns + %.4f ns/um of distance" $spare_cost_fixed $spare_cost_per_um]
puts $report [format "%-16s %9s %9s %9s %9s %9s" unit registers "least ns" "far um" "margin ns" uncovered]
dict for {unit figures} $units {
  lassign $figures count least farthest margin short
  puts $report [format "%-16s %9d %9.3f %9.0f %9.3f %9d" $unit $count $least $farthest $margin $short]
}
foreach item [lrange [lsort -real -index 1 $uncovered] 0 19] {
  puts $report [format "uncovered %s slack %.3f ns, cluster %.0f um away costs %.3f ns" {*}$item]
}
close $report
