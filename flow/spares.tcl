# Spare cell clusters, placed where a metal-only change will need them. Sourced by the
# place stage after repair and before legalization, so that the clusters are legalized
# with the rest.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# cluster content
set spare_gates {
  nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 xor2 sg13g2_xor2_1
  mux2 sg13g2_mux2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 buf sg13g2_buf_2
  clkbuf sg13g2_buf_4 dly sg13g2_dlygate4sd3_1 diode sg13g2_antennanp
}
set spare_flop sg13g2_sdfrbpq_1
set tie_low_loads 8

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set cluster_area [expr {3 * [master_area sg13g2_tielo] + [master_area sg13g2_tiehi]}]
foreach {kind name} $spare_gates {
  set cluster_area [expr {$cluster_area + [master_area $name]}]
}
set flop_area [master_area $spare_flop]
set cluster_limit 0
set spent 0.0
while {1} {
  set next [expr {$spent + $cluster_area + ($cluster_limit % $spare_flop_every == 0 ? $flop_area : 0.0)}]
  if {$next > $spare_area_budget} {
    break
  }
  set spent $next
  incr cluster_limit
}

# keep-outs: macros with their halos, and the strips of ingress capture and egress
# output registers along the pads that they serve
set keep_outs {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# Legalization moves cells up to about 15 um, so clusters keep 20 um clear of a strip.
set strip [ord::microns_to_dbu [expr {$spare_strip_depth + 20.0}]]
set reach [ord::microns_to_dbu [expr {$pad_width / 2.0 + $spare_strip_depth + 20.0}]]
foreach inst [master_insts sg13g2_IOPad*] {
  set term [$inst findITerm pad]
  if {$term == "NULL"} {
    continue
  }
  set net [$term getNet]
  if {$net == "NULL" || ![regexp {^(ing|egr)_(data|spe|j0j1|par)} [$net getName]]} {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMax] <= [$core xMin]} {
    lappend keep_outs [list [$core xMin] [expr {$cy - $reach}] [expr {[$core xMin] + $strip}] [expr {$cy + $reach}]]
  } elseif {[$box xMin] >= [$core xMax]} {
    lappend keep_outs [list [expr {[$core xMax] - $strip}] [expr {$cy - $reach}] [$core xMax] [expr {$cy + $reach}]]
  } elseif {[$box yMax] <= [$core yMin]} {
    lappend keep_outs [list [expr {$cx - $reach}] [$core yMin] [expr {$cx + $reach}] [expr {[$core yMin] + $strip}]]
  } else {
    lappend keep_outs [list [expr {$cx - $reach}] [expr {[$core yMax] - $strip}] [expr {$cx + $reach}] [$core yMax]]
  }
}

# A cluster spans about 32 x 11 um. Its corner is pushed out of every keep-out that the
# cluster would overlap, towards the nearest free edge, and kept in the core.
set cluster_w [ord::microns_to_dbu 32.0]
set cluster_h [ord::microns_to_dbu [expr {3 * $row_height}]]
proc free_spot {x y} {
  global keep_outs cluster_w cluster_h core
  for {set round 0} {$round < 8} {incr round} {
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $cluster_w)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $cluster_h)}]
    set moved 0
    foreach box $keep_outs {
      lassign $box x0 y0 x1 y1
      if {$x + $cluster_w <= $x0 || $x >= $x1 || $y + $cluster_h <= $y0 || $y >= $y1} {
        continue
      }
      set shifts [list [list [expr {$x0 - $cluster_w - $x}] 0] [list [expr {$x1 - $x}] 0] \
        [list 0 [expr {$y0 - $cluster_h - $y}]] [list 0 [expr {$y1 - $y}]]]
      set best [lindex [lsort -integer -index 2 [lmap shift $shifts {
        lassign $shift dx dy
        list $dx $dy [expr {abs($dx) + abs($dy)}]
      }]] 0]
      set x [expr {$x + [lindex $best 0]}]
      set y [expr {$y + [lindex $best 1]}]
      set moved 1
      break
    }
    if {!$moved} {
      return [list $x $y]
    }
  }
  return {}
}

# endpoints: the data pin of every register, with its setup slack in func
set endpoints {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$inst findITerm D] == "NULL"} {
    continue
  }
  set pin [get_pins -quiet [get_full_name [get_cells [$inst getName]]]/D]
  set slack [get_property $pin slack_max]
  if {$slack == "INF" || $slack == ""} {
    continue
  }
  set box [$inst getBBox]
  lappend endpoints [list [$inst getName] $slack [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set endpoints [lsort -real -index 1 $endpoints]

# Endpoints are taken from the least slack up. One is covered when the cost of a spare at
# its nearest cluster, fixed part plus wire out and back, stays below its slack, and an
# uncovered one gets a cluster of its own while the area lasts.
proc allowed_distance {slack} {
  set reach [expr {($slack - $::spare_cost_fixed) / $::spare_cost_per_um}]
  return [ord::microns_to_dbu [expr {min($reach, $::spare_max_distance)}]]
}

proc nearest {x y} {
  set best 1e12
  foreach centre $::centres {
    lassign $centre cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

set centres {}
set seeds {}
set beyond_reach 0
foreach endpoint $endpoints {
  lassign $endpoint name slack x y
  if {$slack <= $spare_cost_fixed} {
    incr beyond_reach
    continue
  }
  if {[nearest $x $y] <= [allowed_distance $slack]} {
    continue
  }
  if {[llength $centres] >= $cluster_limit} {
    break
  }
  set spot [free_spot [expr {$x - $cluster_w / 2}] [expr {$y - $cluster_h / 2}]]
  if {$spot == {}} {
    continue
  }
  lassign $spot sx sy
  lappend centres [list [expr {$sx + $cluster_w / 2}] [expr {$sy + $cluster_h / 2}]]
  lappend seeds [list $name $slack]
}

# If area is left once every endpoint is covered, the remaining clusters go where the
# registers are farthest from one.
set distances {}
foreach endpoint $endpoints {
  lappend distances [nearest [lindex $endpoint 2] [lindex $endpoint 3]]
}
while {[llength $centres] < $cluster_limit} {
  set far -1
  set far_distance 0
  set number 0
  foreach distance $distances {
    if {$distance > $far_distance} {
      set far_distance $distance
      set far $number
    }
    incr number
  }
  if {$far < 0} {
    break
  }
  lassign [lindex $endpoints $far] name slack x y
  set spot [free_spot [expr {$x - $cluster_w / 2}] [expr {$y - $cluster_h / 2}]]
  if {$spot == {}} {
    lset distances $far 0
    continue
  }
  lassign $spot sx sy
  set cx [expr {$sx + $cluster_w / 2}]
  set cy [expr {$sy + $cluster_h / 2}]
  lappend centres [list $cx $cy]
  lappend seeds [list $name $slack]
  set updated {}
  foreach distance $distances endpoint $endpoints {
    set to_new [expr {abs([lindex $endpoint 2] - $cx) + abs([lindex $endpoint 3] - $cy)}]
    lappend updated [expr {min($distance, $to_new)}]
  }
  set distances $updated
}

# cells, ties and their nets
proc spare_cell {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc input_pins {inst} {
  set pins {}
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] == "INPUT"} {
      lappend pins $term
    }
  }
  return $pins
}

set row_h [ord::microns_to_dbu $row_height]
set site_w [ord::microns_to_dbu $site_width]
set report [open $build_dir/place/spares.rpt w]
set index 0
set kinds [dict create]
set held_cells {}
set held_nets {}
foreach centre $centres seed $seeds {
  lassign $centre cx cy
  set x0 [expr {($cx - $cluster_w / 2) / $site_w * $site_w}]
  set y0 [expr {($cy - $cluster_h / 2 - [$core yMin]) / $row_h * $row_h + [$core yMin]}]
  set x $x0
  set y $y0
  set prefix spare_$index
  set cells {}
  set kind_list {}
  foreach {kind name} $spare_gates {
    lappend kind_list $kind $name
  }
  foreach tie {tielo0 tielo1 tielo2} {
    lappend kind_list $tie sg13g2_tielo
  }
  lappend kind_list tiehi sg13g2_tiehi
  if {$index % $spare_flop_every == 0} {
    lappend kind_list dff $spare_flop
  }
  foreach {kind name} $kind_list {
    set width [[$db findMaster $name] getWidth]
    if {$x + $width > $x0 + $cluster_w} {
      set x $x0
      set y [expr {$y + $row_h}]
    }
    dict set cells $kind [spare_cell ${prefix}_$kind $name $x $y]
    dict incr kinds $kind
    set x [expr {$x + $width}]
  }

  set low_nets {}
  foreach tie {tielo0 tielo1 tielo2} number {0 1 2} {
    set net [odb::dbNet_create $block ${prefix}_lo$number]
    [[dict get $cells $tie] findITerm L_LO] connect $net
    lappend low_nets $net
  }
  set high_net [odb::dbNet_create $block ${prefix}_hi]
  [[dict get $cells tiehi] findITerm L_HI] connect $high_net

  set loads {}
  dict for {kind inst} $cells {
    if {[string match tie* $kind] || $kind == "diode"} {
      continue
    }
    foreach term [input_pins $inst] {
      if {$kind == "dff" && [[$term getMTerm] getName] == "RESET_B"} {
        $term connect $high_net
      } else {
        lappend loads $term
      }
    }
  }
  if {[llength $loads] > $tie_low_loads * [llength $low_nets]} {
    utl::error FLW 90 "$prefix has [llength $loads] tied inputs for [llength $low_nets] ties"
  }
  set number 0
  foreach term $loads {
    $term connect [lindex $low_nets [expr {$number / $tie_low_loads}]]
    incr number
  }

  dict for {kind inst} $cells {
    if {$kind != "dff"} {
      lappend held_cells [$inst getName]
    }
  }
  foreach net [concat $low_nets [list $high_net]] {
    lappend held_nets [$net getName]
  }
  puts $report [format "%s %.1f %.1f %s %s %.3f" $prefix [um $cx] [um $cy] \
    [expr {[dict exists $cells dff] ? "dff" : "-"}] {*}$seed]
  incr index
}

# Supplies are connected before dont_touch, since global_connect skips such a cell.
global_connect
foreach name $held_cells {
  set_dont_touch [get_cells $name]
}
foreach name $held_nets {
  set_dont_touch [get_nets $name]
}

# coverage at this stage's estimate
set uncovered 0
set worst {}
foreach endpoint $endpoints {
  lassign $endpoint name slack x y
  set distance [um [nearest $x $y]]
  set cost [expr {$spare_cost_fixed + $spare_cost_per_um * $distance}]
  if {$cost >= $slack} {
    incr uncovered
    if {$worst == {}} {
      set worst [format "%s slack %.3f ns, nearest cluster %.0f um" $name $slack $distance]
    }
  }
}
set placed_area [expr {$index * $cluster_area + [dict get $kinds dff] * $flop_area}]
puts $report [format "clusters %d of %d allowed, %.0f um2 of %.0f um2" $index $cluster_limit $placed_area $spare_area_budget]
puts $report "cells by kind: $kinds"
puts $report [format "endpoints %d, %d below the fixed cost, %d with a spare costing more than their slack" \
  [llength $endpoints] $beyond_reach $uncovered]
if {$worst != {}} {
  puts $report "least slack uncovered: $worst"
}
close $report
utl::info FLW 91 "spare clusters: $index, [format %.0f $placed_area] um2, $uncovered endpoints uncovered"
