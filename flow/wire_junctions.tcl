# Extraction orders each routed wire into a tree, and where five or more shapes meet at one
# point it can leave a branch detached (spare_32_lo0 in the first release 2.0 build), so the
# SPEF has no path from the driver to the loads. Such a wire is written again with two
# collinear segments through that point joined into one path. Its shapes stay as routed.
proc wire_paths {wire} {
  # rectangles are read from the raw encoding, since the decoder cannot return them
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend rects [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {[set opcode [$decoder next]] < 12} {
    switch $opcode {
      0 {
        if {$path != {}} {
          lappend paths $path
        }
        set path [list [$decoder getLayer] [$decoder getWireType]]
      }
      4 { lappend path [list point {*}[$decoder getPoint]] }
      6 { lappend path [list via [$decoder getVia]] }
      7 { lappend path [list tech_via [$decoder getTechVia]] }
      8 {
        lappend path [list rect {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      }
      default { return {} }
    }
  }
  if {$path != {}} {
    lappend paths $path
  }
  return $paths
}

proc path_segment {path} {
  lassign $path layer type first second
  if {[llength $path] == 4 && [lindex $first 0] == "point" && [lindex $second 0] == "point"} {
    return [list [lrange $first 1 2] [lrange $second 1 2]]
  }
  return {}
}

proc crowded_points {paths} {
  set degree [dict create]
  foreach path $paths {
    set layer [lindex $path 0]
    set last {}
    foreach item [lrange $path 2 end] {
      switch [lindex $item 0] {
        point {
          set here [lrange $item 1 2]
          if {$last != {} && $last != $here} {
            dict incr degree [list $layer {*}$last]
            dict incr degree [list $layer {*}$here]
          }
          set last $here
        }
        via - tech_via {
          set via [lindex $item 1]
          dict incr degree [list [$via getBottomLayer] {*}$last]
          dict incr degree [list [$via getTopLayer] {*}$last]
          set layer [expr {[$via getBottomLayer] == $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
        }
      }
    }
  }
  return [dict keys [dict filter $degree script {key count} { expr {$count >= 5} }]]
}

proc join_through {paths layer x y} {
  set ends {}
  set number 0
  foreach path $paths {
    set segment [path_segment $path]
    if {[lindex $path 0] == $layer && $segment != {}} {
      foreach {near far} [list 0 1 1 0] {
        if {[lindex $segment $near] == [list $x $y]} {
          lappend ends [list $number {*}[lindex $segment $far]]
        }
      }
    }
    incr number
  }
  foreach first $ends {
    foreach second $ends {
      lassign $first one x1 y1
      lassign $second two x2 y2
      if {$one < $two && (($x1 == $x && $x2 == $x && ($y1 - $y) * ($y2 - $y) < 0)
          || ($y1 == $y && $y2 == $y && ($x1 - $x) * ($x2 - $x) < 0))} {
        set joined [list $layer [lindex $paths $one 1] [list point $x1 $y1] [list point $x $y] [list point $x2 $y2]]
        return [lreplace [lreplace $paths $two $two] $one $one $joined]
      }
    }
  }
  return $paths
}

proc write_paths {wire paths} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    $encoder newPath [lindex $path 0] [lindex $path 1]
    foreach item [lrange $path 2 end] {
      switch [lindex $item 0] {
        point { $encoder addPoint [lindex $item 1] [lindex $item 2] }
        via { $encoder addVia [lindex $item 1] }
        tech_via { $encoder addTechVia [lindex $item 1] }
        rect { $encoder addRect {*}[lrange $item 1 4] }
      }
    }
  }
  $encoder end
}

foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire == "NULL" || [$net isWireOrdered]} {
    continue
  }
  set paths [wire_paths $wire]
  set crowded [crowded_points $paths]
  if {$crowded == {}} {
    continue
  }
  foreach point $crowded {
    set paths [join_through $paths {*}$point]
  }
  write_paths $wire $paths
  utl::info FLW 92 "wire of [$net getName] rewritten at [llength $crowded] crowded point(s)"
}
