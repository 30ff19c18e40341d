source flow/settings.tcl

set odb_file $build_dir/finish/$design.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
read_db $odb_file
set block [ord::get_db_block]
set limit 7

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# Leaves are the clock cells whose output reaches a register's clock pin. The cell that
# drives a leaf must keep a load free for a spare clock buffer.
set parents [dict create]
set leaves 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match *lgcp* [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock == "NULL" || [$clock getNet] == "NULL"} {
    continue
  }
  set leaf [driver_of [$clock getNet]]
  if {$leaf == "NULL"} {
    continue
  }
  set leaf_inst [$leaf getInst]
  if {[info exists seen([$leaf_inst getName])]} {
    continue
  }
  set seen([$leaf_inst getName]) 1
  incr leaves
  set input [$leaf_inst findITerm A]
  if {$input == "NULL"} {
    set input [$leaf_inst findITerm CLK]
  }
  if {$input == "NULL" || [$input getNet] == "NULL"} {
    continue
  }
  set net [$input getNet]
  dict set parents [$net getName] [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
}

set counts [dict create]
set failures {}
dict for {net loads} $parents {
  dict incr counts $loads
  if {$loads > $limit} {
    lappend failures "$net drives $loads loads above the leaves"
  }
}
puts "check_clock_headroom: $leaves leaves under [dict size $parents] nets"
puts "check_clock_headroom: nets by loads: [lsort -integer -stride 2 $counts]"
foreach failure [lrange $failures 0 19] {
  puts "check_clock_headroom: FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "check_clock_headroom: FAIL [llength $failures] nets above the leaves drive over $limit loads"
  exit 1
}
puts "check_clock_headroom: pass"
