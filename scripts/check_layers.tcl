source flow/settings.tcl

set odb_file $build_dir/finish/$design.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
if {[catch {read_db $odb_file} message]} {
  puts "check_layers: FAIL cannot read $odb_file: $message"
  exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_layer Metal5
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set failures {}
set in_pads 0
set counts {}
set highest 0

proc microns {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc where {x y} {
  return "([microns $x], [microns $y])"
}

# pad cells and bond pads
set pad_boxes {}
foreach inst [$block getInsts] {
  if {[regexp {^(PAD|COVER)} [[$inst getMaster] getType]]} {
    lappend pad_boxes [$inst getBBox]
  }
}

proc in_pad {x y} {
  foreach box $::pad_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Every point, patch and via passes through here, so a path drawn on one point
# is caught too. Cut layers are named by the routing layer above them, so
# TopVia1 counts as above Metal5.
proc record {net layer kind x y {start {}}} {
  set level [$layer getRoutingLevel]
  if {$level > $::highest} {
    set ::highest $level
  }
  set name [expr {$kind == "via" ? [[$layer getLowerLayer] getName] : [$layer getName]}]
  if {$kind != "point"} {
    dict incr ::counts $name
  }
  if {$level <= $::top_level} {
    return
  }
  if {[in_pad $x $y]} {
    incr ::in_pads
    return
  }
  set place "at [where $x $y]"
  if {$start != {}} {
    set place "from [where {*}$start] to [where $x $y]"
  }
  lappend ::failures "net [$net getName] $kind on $name $place"
}

proc via_top {via} {
  if {$via == "NULL"} {
    return NULL
  }
  return [$via getTopLayer]
}

# routed wires
set decoder [odb::dbWireDecoder]
set checked 0
set routed 0
set segments 0
set patches 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr checked
  set wire [$net getWire]
  if {$wire != "NULL"} {
    incr routed
    $decoder begin $wire
    set started 0
    set x 0
    set y 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch -- $opcode \
        $odb::dbWireDecoder_PATH - \
        $odb::dbWireDecoder_JUNCTION - \
        $odb::dbWireDecoder_SHORT - \
        $odb::dbWireDecoder_VWIRE {
          set started 0
        } \
        $odb::dbWireDecoder_POINT - \
        $odb::dbWireDecoder_POINT_EXT {
          set point [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
          if {$started} {
            set start [list $x $y]
            lassign $point x y
            record $net [$decoder getLayer] segment $x $y $start
            incr segments
          } else {
            lassign $point x y
            record $net [$decoder getLayer] point $x $y
          }
          set started 1
        } \
        $odb::dbWireDecoder_RECT {
          record $net [$decoder getLayer] patch $x $y
          incr patches
        } \
        $odb::dbWireDecoder_TECH_VIA {
          record $net [via_top [$decoder getTechVia]] via $x $y
        } \
        $odb::dbWireDecoder_VIA {
          record $net [via_top [$decoder getVia]] via $x $y
        }
    }
  }

  # special wires
  foreach special [$net getSWires] {
    incr routed
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set top [via_top [$box getTechVia]]
        if {$top == "NULL"} {
          set top [via_top [$box getBlockVia]]
        }
        record $net $top via [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        record $net [$box getTechLayer] "special wire" [$box xMax] [$box yMax] [list [$box xMin] [$box yMin]]
      }
    }
  }
}

if {$routed == 0 || $segments == 0} {
  puts "check_layers: FAIL $odb_file holds no routed signal or clock net"
  exit 1
}

# summary
set layer_counts {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[dict exists $counts $name]} {
    lappend layer_counts "$name [dict get $counts $name]"
  }
}
set highest_name [[$tech findRoutingLayer $highest] getName]
puts "check_layers: $checked signal and clock nets, $routed routed, $segments segments,\
  $patches patches, by layer [join $layer_counts {, }], highest layer $highest_name,\
  $in_pads shapes above $top_layer inside pad cells"

set shown 0
foreach failure $failures {
  if {[incr shown] > 50} {
    puts "check_layers: FAIL [expr {[llength $failures] - 50}] more shapes above $top_layer"
    break
  }
  puts "check_layers: FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "check_layers: pass, no signal or clock wire above $top_layer"
