source flow/common.tcl
read_db $build_dir/place/$design.odb
set block [ord::get_db_block]

# spare cells by kind, the three tie-low cells of a cluster as one kind
set kinds {}
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> index kind]} {
    continue
  }
  regsub {^tielo[0-9]+$} $kind tielo kind
  set master [$inst getMaster]
  if {![dict exists $kinds $kind]} {
    dict set kinds $kind [list [$master getName] 0 0.0]
  }
  lassign [dict get $kinds $kind] name count area
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  dict set kinds $kind [list $name [incr count] $area]
  dict set clusters $index 1
}

set core [$block getCoreArea]
puts [format "spares: clusters %d" [dict size $clusters]]
puts [format "spares: core %.1f" [expr {[um [$core dx]] * [um [$core dy]]}]]
foreach kind [lsort [dict keys $kinds]] {
  puts [format "spares: %s %s %d %.1f" $kind {*}[dict get $kinds $kind]]
}
