# Each buffer drives at most the load (fF) at which the slow corner's Liberty
# gives 150 ps of output slew, the sign-off limit on clock pins at the typical
# corner, which leaves room for the wire's own slew at typical.
set clock_budgets {sg13g2_buf_2 42 sg13g2_buf_4 84 sg13g2_buf_8 168 sg13g2_buf_16 336}
set gate_budget 20
set clock_fanout 8

# cluster half-perimeter by level (um), and wire per stage above the clusters
set cluster_spans {120 300 600 800}
set stage_length 600

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc net_loads {net} {
  return [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
}

# Once parasitics have been estimated, estimate_parasitics -placement leaves
# nets made through odb, and nets whose pins were resized, without wire
# parasitics, so each clock net is estimated on its own before it is read.
proc net_load_ff {net} {
  set sta_net [sta::find_net [$net getName]]
  est::estimate_parasitic_net $sta_net
  set scene [sta::cmd_scene]
  return [expr {([$sta_net wire_capacitance $scene max] + [$sta_net pin_capacitance $scene max]) * 1e15}]
}

proc term_item {term height} {
  lassign [$term getAvgXY] found x y
  return [list $term $x $y $height]
}

proc centroid {items} {
  set count [llength $items]
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / $count}]
  return [list $x $y]
}

# Recursive bisection on the longer side, with the cut placed by count so that
# every cluster holds close to the fanout limit.
proc clusters {items limit fanout} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $fanout && $width + $height <= $limit)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set groups [expr {max(2, ($count + $fanout - 1) / $fanout)}]
  set cut [expr {$count * ($groups / 2) / $groups}]
  return [concat [clusters [lrange $sorted 0 [expr {$cut - 1}]] $limit $fanout] \
    [clusters [lrange $sorted $cut end] $limit $fanout]]
}

# Centre the cell on the point, outside macros and their halos, on the row grid.
proc place_cell {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin 5000
  foreach box $::hard_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set nearest [tcl::mathfunc::min [expr {$x - $x0}] [expr {$x1 - $x}] [expr {$y - $y0}] [expr {$y1 - $y}]]
    if {$nearest == $x - $x0} {
      set x [expr {$x0 - $margin}]
    } elseif {$nearest == $x1 - $x} {
      set x [expr {$x1 + $margin}]
    } elseif {$nearest == $y - $y0} {
      set y [expr {$y0 - $margin}]
    } else {
      set y [expr {$y1 + $margin}]
    }
  }
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set row_dbu [expr {round($::row_height * 1000)}]
  set site_dbu [expr {round($::site_width * 1000)}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_dbu) * $site_dbu}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_dbu) * $row_dbu}]
  set orient R0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      set orient [$row getOrient]
      break
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc clock_buffer {name x y {master sg13g2_buf_4}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  place_cell $inst $x $y
  return $inst
}

proc hang {net items} {
  foreach item $items {
    set term [lindex $item 0]
    $term disconnect
    $term connect $net
  }
}

proc buffer_item {buffer height} {
  set box [$buffer getBBox]
  return [list [$buffer findITerm A] [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $height]
}

# Items are {pin x y height}, where height counts the stages from the pin down
# to the registers. Each level clusters the items one stage short of it, so every
# register ends up the same number of stages from the top.
proc build_levels {items prefix minimum {top 7}} {
  set level 1
  while {1} {
    set ready {}
    set waiting {}
    foreach item $items {
      if {[lindex $item 3] < $level} {
        lappend ready $item
      } else {
        lappend waiting $item
      }
    }
    if {$waiting == {} && [llength $ready] <= $top && $level > $minimum} {
      return $ready
    }
    # Past the listed spans clusters are bounded by count alone, so that registers
    # spread over the core still end under one buffer.
    if {$level <= [llength $::cluster_spans]} {
      set span [lindex $::cluster_spans [expr {$level - 1}]]
    } else {
      set span 1000000
    }
    set items $waiting
    set index 0
    if {$ready != {}} {
      # The level above the leaves keeps one load free, so that a spare clock buffer
      # can join it as a new leaf in metal alone.
      set fanout [expr {$level == 2 ? $::clock_fanout - 1 : $::clock_fanout}]
      foreach group [clusters $ready [expr {$span * 1000}] $fanout] {
        set buffer [clock_buffer ${prefix}_${level}_$index {*}[centroid $group]]
        hang [[$buffer findITerm X] getNet] $group
        lappend items [buffer_item $buffer $level]
        incr index
      }
    }
    incr level
  }
}

# From the driver a stem of stages runs to the middle of the top items, and from
# there every branch gets the same number of stages, however short it is.
proc connect_top {root_net items prefix} {
  lassign [[net_driver $root_net] getAvgXY] found x y
  lassign [centroid $items] middle_x middle_y
  set stage [expr {$::stage_length * 1000}]
  set net $root_net
  set distance [expr {abs($middle_x - $x) + abs($middle_y - $y)}]
  if {$distance > $stage} {
    set count [expr {int(ceil(double($distance) / $stage))}]
    set start_x $x
    set start_y $y
    for {set i 1} {$i <= $count} {incr i} {
      set buffer [clock_buffer ${prefix}_stem_$i \
        [expr {round($start_x + ($middle_x - $start_x) * double($i) / $count)}] \
        [expr {round($start_y + ($middle_y - $start_y) * double($i) / $count)}]]
      [$buffer findITerm A] connect $net
      set net [[$buffer findITerm X] getNet]
      lassign [buffer_item $buffer 0] term x y
    }
  }
  set stages 0
  foreach item $items {
    set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    set stages [expr {max($stages, int(ceil(double($distance) / $stage)) - 1)}]
  }
  set hub $net
  set branch 0
  foreach item $items {
    set net $hub
    for {set i 1} {$i <= $stages} {incr i} {
      set buffer [clock_buffer ${prefix}_branch_${branch}_$i \
        [expr {round($x + ([lindex $item 1] - $x) * double($i) / ($stages + 1))}] \
        [expr {round($y + ([lindex $item 2] - $y) * double($i) / ($stages + 1))}]]
      [$buffer findITerm A] connect $net
      set net [[$buffer findITerm X] getNet]
    }
    hang $net [list $item]
    incr branch
  }
}

proc tree_output {term} {
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return [[$inst findITerm X] getNet]
  }
  if {$master == "sg13g2_slgcp_1" && [[$term getMTerm] getName] == "CLK"} {
    return [[$inst findITerm GCLK] getNet]
  }
  return NULL
}

# buffers and gates from a net down, parents ahead of children
proc tree_cells {net} {
  set cells {}
  set nets [list $net]
  while {$nets != {}} {
    set next {}
    foreach net $nets {
      foreach term [net_loads $net] {
        set output [tree_output $term]
        if {$output != "NULL"} {
          lappend cells [$term getInst]
          lappend next $output
        }
      }
    }
    set nets $next
  }
  return $cells
}

proc estimate_tree {net} {
  est::estimate_parasitic_net [sta::find_net [$net getName]]
  foreach inst [tree_cells $net] {
    set output [expr {[[$inst getMaster] getName] == "sg13g2_slgcp_1" ? "GCLK" : "X"}]
    est::estimate_parasitic_net [sta::find_net [[[$inst findITerm $output] getNet] getName]]
  }
}

proc size_tree {net} {
  set db [ord::get_db]
  set resized 0
  foreach inst [lreverse [tree_cells $net]] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set load [net_load_ff [[$inst findITerm X] getNet]]
    set chosen sg13g2_buf_16
    foreach {master budget} $::clock_budgets {
      if {$load <= $budget} {
        set chosen $master
        break
      }
    }
    if {$chosen != [[$inst getMaster] getName]} {
      $inst swapMaster [$db findMaster $chosen]
      incr resized
    }
  }
  return $resized
}

# Long wires add their own slew, so a driver whose worst load pin is over the
# slew of its budget at the slow corner is sized up one step.
set slew_limit 0.15

proc repair_tree_slew {net} {
  set sizes [dict keys $::clock_budgets]
  set db [ord::get_db]
  set resized 0
  foreach inst [lreverse [tree_cells $net]] {
    set master [[$inst getMaster] getName]
    set index [lsearch $sizes $master]
    if {$index < 0 || $index == [llength $sizes] - 1} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set worst 0
    foreach term [net_loads $output] {
      set worst [expr {max($worst, [get_property [sta::find_pin [$term getName]] slew_max])}]
    }
    if {$worst > $::slew_limit} {
      $inst swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
      est::estimate_parasitic_net [sta::find_net [[[$inst findITerm A] getNet] getName]]
      est::estimate_parasitic_net [sta::find_net [$output getName]]
      incr resized
    }
  }
  return $resized
}

# Every branch whose latest register is early of the clock's latest register by
# a buf_2 stage or more is delayed by such stages at its own pin, from the top
# down, so that a delay serves a whole branch wherever it can. Arrivals are late
# ones at the slow corner. Macro pins keep their early clock.
set balance_step 0.12

proc late_arrival {term} {
  return [get_property [sta::find_pin [$term getName]] arrival_max_rise]
}

# A branch with macro pins alone reads as having no register.
proc latest_register {term} {
  set output [tree_output $term]
  if {$output == "NULL"} {
    if {[[[$term getInst] getMaster] getType] == "BLOCK"} {
      return -1
    }
    return [late_arrival $term]
  }
  set latest -1
  foreach load [net_loads $output] {
    set latest [expr {max($latest, [latest_register $load])}]
  }
  dict set ::latest_registers $term $latest
  return $latest
}

proc delay_branch {term stages prefix} {
  lassign [$term getAvgXY] found x y
  set net [$term getNet]
  for {set i 0} {$i < $stages} {incr i} {
    set buffer [clock_buffer ${prefix}_balance_$::balance_count $x $y sg13g2_buf_2]
    incr ::balance_count
    [$buffer findITerm A] connect $net
    set net [[$buffer findITerm X] getNet]
  }
  $term disconnect
  $term connect $net
}

proc align {net added target prefix} {
  foreach term [net_loads $net] {
    set output [tree_output $term]
    if {$output == "NULL"} {
      continue
    }
    set latest [dict get $::latest_registers $term]
    set gap [expr {$target - $latest - $added}]
    set stages [expr {int($gap / $::balance_step)}]
    if {$latest >= 0 && $stages > 0} {
      delay_branch $term $stages $prefix
    } else {
      set stages 0
    }
    align $output [expr {$added + $stages * $::balance_step}] $target $prefix
  }
}

proc balance {net prefix} {
  set ::latest_registers {}
  set target 0
  foreach term [net_loads $net] {
    set target [expr {max($target, [latest_register $term])}]
  }
  align $net 0 $target $prefix
}
