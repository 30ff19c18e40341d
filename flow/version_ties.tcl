# Sourced by the floorplan stage ahead of repair_tie_fanout, which would replace each
# version tie by a new cell of another name, and again by the place stage for
# version_ties_pair.
lassign $tie_high high_master high_pin
lassign $tie_low low_master low_pin
set version_bits {28 29 30 31}
set version_pairs {}
set version_nets {}

foreach bit $version_bits {
  set found($bit) {}
}
foreach inst [$block getInsts] {
  if {[regexp {u_version_bit_(\d+)\.tie$} [$inst getName] -> bit]} {
    lappend found($bit) $inst
  }
}

# one tie per bit, and a twin of the other value with its output open
foreach bit $version_bits {
  if {[llength $found($bit)] != 1} {
    utl::error FLW 100 "[llength $found($bit)] tie cells for IDCODE bit $bit"
  }
  set tie [lindex $found($bit) 0]
  set name [$tie getName]
  set master [[$tie getMaster] getName]
  if {$master == $high_master} {
    set pin $high_pin
    set twin_master $low_master
  } elseif {$master == $low_master} {
    set pin $low_pin
    set twin_master $high_master
  } else {
    utl::error FLW 101 "$name is a $master"
  }
  set net [[$tie findITerm $pin] getNet]
  if {$net == "NULL"} {
    utl::error FLW 102 "$name drives nothing"
  }

  set twin_name [regsub {\.tie$} $name .twin]
  set twin [$block findInst $twin_name]
  if {$twin == "NULL"} {
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster $twin_master] $twin_name]
  }
  if {[[$twin getMaster] getName] != $twin_master} {
    utl::error FLW 103 "$twin_name is a [[$twin getMaster] getName], not a $twin_master"
  }
  lappend version_pairs $tie $twin
  lappend version_nets $net
}

# Supplies are connected before dont_touch, because global_connect skips such a cell.
foreach inst $version_pairs {
  set pattern [string map {. {\.}} [$inst getName]]
  add_global_connection -net VDD -inst_pattern $pattern -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern $pattern -pin_pattern {^VSS$} -ground
}
global_connect
foreach inst $version_pairs {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $version_nets {
  set_dont_touch [get_nets [$net getName]]
}

# Global placement puts each tie by its load but the twin, which has no net, anywhere.
# The twin is moved to abut its tie on the east, and detailed placement legalizes both.
proc version_ties_pair {} {
  foreach {tie twin} $::version_pairs {
    set box [$tie getBBox]
    $twin setOrient [$tie getOrient]
    $twin setLocation [$box xMax] [$box yMin]
    $twin setPlacementStatus PLACED
  }
}

# Legalization can push a twin a row or a few sites away from its tie. After it, every other
# cell is held, each twin abuts its tie again, and a second legalization moves only the twins
# to the nearest free sites.
proc version_ties_rejoin {} {
  set twins {}
  foreach {tie twin} $::version_pairs {
    lappend twins $twin
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && [lsearch -exact $twins $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  version_ties_pair
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
