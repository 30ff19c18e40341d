source flow/settings.tcl
source flow/pad_order.tcl

set odb_file $build_dir/place/$design.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
read_db $odb_file
set block [ord::get_db_block]
set failures {}
set notes {}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc fail {message} {
  lappend ::failures $message
}

proc insts_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# utilization
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "BLOCK" || [$master isCore]} {
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set used_area [expr {$used_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
set utilization [expr {100.0 * $used_area / $core_area}]
set spare_points [expr {100.0 * $spare_area / $core_area}]
lappend notes [format "utilization %.2f %% with spares, %.2f %% without" $utilization [expr {$utilization - $spare_points}]]
if {abs($utilization - 100.0 * $target_utilization) > 1.0} {
  fail [format "utilization %.2f %% is not within 1 point of %.0f %%" $utilization [expr {100.0 * $target_utilization}]]
}
if {abs([$core dx] - [$core dy]) > [ord::microns_to_dbu $row_height]} {
  fail "core is [microns [$core dx]] x [microns [$core dy]] um, not square"
}

# macros: orientation, pin edges and keep-outs
set expected_orient {u_dsk0 R0 u_dsk1 R0 u_dsk2 MX u_dsk3 MX u_map0 R0 u_map1 R0}
set macros [insts_of RM_IHPSG13_*]
if {[llength $macros] != 6} {
  fail "[llength $macros] macros, expected 6"
}
foreach macro $macros {
  set name [$macro getName]
  set wrapper [lindex [split [string map {/ .} $name] .] end-1]
  if {![dict exists $expected_orient $wrapper]} {
    fail "macro $name has no planned place"
    continue
  }
  if {[$macro getOrient] != [dict get $expected_orient $wrapper]} {
    fail "macro $name is [$macro getOrient], planned [dict get $expected_orient $wrapper]"
  }
  if {![$macro isFixed]} {
    fail "macro $name is not fixed"
  }
}
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach macro [insts_of RM_IHPSG13_2P_*] {
  set box [$macro getBBox]
  set pins_down [expr {[$macro getOrient] == "R0"}]
  set above [expr {[$box yMin] >= $centre_y}]
  if {$pins_down != $above} {
    fail "deskew macro [$macro getName] does not face the channel"
  }
}
foreach macro [insts_of RM_IHPSG13_1P_*] {
  if {[[$macro getBBox] yMax] < [$core yMax] - [ord::microns_to_dbu $macro_halo]} {
    fail "map macro [$macro getName] is not on the north edge of the core"
  }
}
set halo [ord::microns_to_dbu $macro_halo]
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo && \
        [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$inst getName] lies within $macro_halo um of [$macro getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells lie within the macro halos"
}

# pads: side, order and fillers
set die [$block getDieArea]
proc pad_side {inst} {
  set box [$inst getBBox]
  set die $::die
  set gaps [list \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}
set supply_of {}
foreach {supply master} $supply_pad_masters {
  dict set supply_of $master $supply
}
foreach side {north south east west} {
  set placed($side) {}
}
set pads [insts_of sg13g2_IOPad*]
if {[llength $pads] != 83} {
  fail "[llength $pads] pads, expected 83"
}
foreach pad $pads {
  set master [[$pad getMaster] getName]
  if {[dict exists $supply_of $master]} {
    set label [dict get $supply_of $master]
  } else {
    set label ""
    set term [$pad findITerm pad]
    if {$term != "NULL" && [$term getNet] != "NULL"} {
      foreach port [[$term getNet] getBTerms] {
        set label [$port getName]
      }
    }
  }
  set box [$pad getBBox]
  set side [pad_side $pad]
  set along [expr {$side in {north south} ? [$box xMin] : [$box yMin]}]
  lappend placed($side) [list $along $label $pad]
}
foreach side {north south east west} {
  set row [lsort -integer -index 0 $placed($side)]
  if {[llength $row] > $max_pads_per_side} {
    fail "$side side holds [llength $row] pads, more than $max_pads_per_side"
  }
  set labels [lmap entry $row {lindex $entry 1}]
  if {[join $labels " "] ne [join $pad_order($side) " "]} {
    fail "$side side pads are in the order {$labels}"
  }
  set previous ""
  foreach entry $row {
    set pad [lindex $entry 2]
    if {$previous != "" && [[$previous getBBox] [expr {$side in {north south} ? "xMax" : "yMax"}]] >= \
        [[$pad getBBox] [expr {$side in {north south} ? "xMin" : "yMin"}]]} {
      fail "pads [$previous getName] and [$pad getName] abut with no filler between them"
    }
    set previous $pad
  }
}
set half_x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach side {north south east west} {
  foreach entry $placed($side) {
    lassign $entry along label pad
    set box [$pad getBBox]
    if {[string match ing_* $label] && [$box xMax] > $half_x} {
      fail "ingress pad $label lies on the east half"
    }
    if {[string match egr_* $label] && [$box xMin] < $half_x} {
      fail "egress pad $label lies on the west half"
    }
    if {[regexp {^(spi_|tck|tms|tdi|tdo|trst_n|core_clk|rst_n)} $label] && $side != "north"} {
      fail "control pad $label lies on the $side side"
    }
  }
}

# scan: every flop a scan flop, chains counted once stitched
set flops 0
set plain 0
set heads 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  incr flops
  set scan_in [$inst findITerm SCD]
  if {$scan_in == "NULL"} {
    if {[string match sg13g2_df* [$master getName]]} {
      incr plain
    }
    continue
  }
  set net [$scan_in getNet]
  if {$net != "NULL" && [llength [$net getBTerms]] > 0} {
    incr heads
  }
}
if {$plain > 0} {
  fail "$plain flops have no scan twin"
}
if {$heads == 0} {
  lappend notes "scan chains are not stitched yet"
} elseif {$heads != 24} {
  fail "$heads scan chains start at a port, expected 24"
} else {
  lappend notes "24 scan chains"
}

# spare clusters: content, ties and open outputs
foreach setting {spare_area_limit spare_max_distance spare_strip_depth} {
  if {![info exists $setting]} {
    fail "flow/settings.tcl sets no $setting"
  }
}
set spare_kinds {
  nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 xor2 sg13g2_xor2_1
  mux2 sg13g2_mux2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 buf sg13g2_buf_2
  clkbuf sg13g2_buf_4 dly sg13g2_dlygate4sd3_1 diode sg13g2_antennanp
  tielo0 sg13g2_tielo tielo1 sg13g2_tielo tielo2 sg13g2_tielo tiehi sg13g2_tiehi
  dff sg13g2_sdfrbpq_1
}
set clusters {}
set kind_count {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)$} $name -> index kind] || ![dict exists $spare_kinds $kind]} {
    fail "spare $name is of no planned kind"
    continue
  }
  if {[[$inst getMaster] getName] != [dict get $spare_kinds $kind]} {
    fail "spare $name is [[$inst getMaster] getName], planned [dict get $spare_kinds $kind]"
  }
  dict set clusters $index $kind $inst
  dict incr kind_count $kind
}
foreach index [dict keys $clusters] {
  set missing {}
  foreach kind [dict keys $spare_kinds] {
    if {$kind != "dff" && ![dict exists $clusters $index $kind]} {
      lappend missing $kind
    }
  }
  if {[llength $missing] > 0} {
    fail "spare cluster $index lacks $missing"
  }
}
set cluster_count [dict size $clusters]
set flop_count [expr {[dict exists $kind_count dff] ? [dict get $kind_count dff] : 0}]
if {$cluster_count == 0} {
  fail "no spare clusters"
} elseif {$flop_count < $cluster_count / 3} {
  fail "$flop_count spare flops in $cluster_count clusters, fewer than one in three"
}
set counts {}
foreach kind [dict keys $spare_kinds] {
  lappend counts "$kind [expr {[dict exists $kind_count $kind] ? [dict get $kind_count $kind] : 0}]"
}
lappend notes "$cluster_count spare clusters, cells by kind: [join $counts {, }]"
lappend notes [format "spare cells %.0f um2, %.2f points of the core" $spare_area $spare_points]
if {[info exists spare_area_limit] && $spare_points > $spare_area_limit} {
  fail [format "spare cells take %.2f points of the core, more than %.2f" $spare_points $spare_area_limit]
}

proc tie_fault {term master pattern} {
  set net [$term getNet]
  if {$net == "NULL"} {
    return "unconnected"
  }
  set drivers {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lappend drivers [$other getInst]
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
    return "on net [$net getName], which is not a tie net"
  }
  set tie [lindex $drivers 0]
  if {[[$tie getMaster] getName] != $master || ![string match $pattern [$tie getName]]} {
    return "on net [$net getName] driven by [$tie getName]"
  }
  return ""
}

set spare_faults {}
foreach index [dict keys $clusters] {
  dict for {kind inst} [dict get $clusters $index] {
    if {$kind != "dff" && ![$inst isDoNotTouch]} {
      lappend spare_faults "[$inst getName] is not dont_touch"
    }
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type in {POWER GROUND} && ([$term getNet] == "NULL" || ![[$term getNet] isSpecial])} {
        lappend spare_faults "[$inst getName]/[[$term getMTerm] getName] is on no supply net"
      }
    }
    if {[string match tie* $kind]} {
      continue
    }
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [$mterm getName]
      set fault ""
      if {$kind == "diode" || [$mterm getIoType] == "OUTPUT"} {
        if {[$term getNet] != "NULL"} {
          set fault "connected to [[$term getNet] getName]"
        }
      } elseif {$pin == "RESET_B"} {
        set fault [tie_fault $term sg13g2_tiehi spare_${index}_tiehi]
      } else {
        set fault [tie_fault $term sg13g2_tielo spare_${index}_tielo*]
        if {$fault == "" && ![string match spare_${index}_lo* [[$term getNet] getName]]} {
          set fault "on net [[$term getNet] getName]"
        }
      }
      if {$fault != ""} {
        lappend spare_faults "[$inst getName]/$pin is $fault"
      }
    }
  }
}
foreach fault [lrange $spare_faults 0 9] {
  fail "spare $fault"
}
if {[llength $spare_faults] > 10} {
  fail "[expr {[llength $spare_faults] - 10}] more spare faults"
}

# The capture and output strips are the bands of the core edge in front of every
# ingress and egress data pad, as deep as spare_strip_depth.
set strips {}
if {[info exists spare_strip_depth]} {
  set depth [ord::microns_to_dbu $spare_strip_depth]
  set reach [ord::microns_to_dbu [expr {$pad_width / 2.0 + $spare_strip_depth}]]
  foreach pad $pads {
    set term [$pad findITerm pad]
    if {$term == "NULL" || [$term getNet] == "NULL"} {
      continue
    }
    set port [[$term getNet] getName]
    if {![regexp {^(ing|egr)_(data|spe|j0j1|par)} $port -> side]} {
      continue
    }
    set box [$pad getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch [pad_side $pad] {
      west { set strip [list [$core xMin] [expr {$y - $reach}] [expr {[$core xMin] + $depth}] [expr {$y + $reach}]] }
      east { set strip [list [expr {[$core xMax] - $depth}] [expr {$y - $reach}] [$core xMax] [expr {$y + $reach}]] }
      south { set strip [list [expr {$x - $reach}] [$core yMin] [expr {$x + $reach}] [expr {[$core yMin] + $depth}]] }
      north { set strip [list [expr {$x - $reach}] [expr {[$core yMax] - $depth}] [expr {$x + $reach}] [$core yMax]] }
    }
    lappend strips [list [expr {$side == "ing" ? "ingress capture" : "egress output"}] $port $strip]
  }
}
set strip_intruders 0
foreach index [dict keys $clusters] {
  dict for {kind inst} [dict get $clusters $index] {
    set box [$inst getBBox]
    foreach entry $strips {
      lassign $entry label port strip
      lassign $strip x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        incr strip_intruders
        if {$strip_intruders <= 5} {
          fail "spare [$inst getName] lies in the $label strip of $port"
        }
        break
      }
    }
  }
}
if {$strip_intruders > 5} {
  fail "[expr {$strip_intruders - 5}] more spares lie in the capture and output strips"
}

# distance from each register to its nearest cluster, by clock
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc clock_root {net} {
  while {$net != "NULL"} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master == "sg13g2_IOPadIn"} {
      return [[[$inst findITerm pad] getNet] getName]
    } elseif {[string match *lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {sg13g2_(buf|clkbuf|dlygate|inv|clkinv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "logic"
    }
  }
  return "unclocked"
}

# Only one cluster in three has a flip-flop, so the distance to the nearest one is
# reported apart, with no limit.
set anchors {}
set flop_anchors {}
foreach index [dict keys $clusters] {
  foreach {kind list} {nand2 anchors dff flop_anchors} {
    if {[dict exists $clusters $index $kind]} {
      set box [[dict get $clusters $index $kind] getBBox]
      lappend $list [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
set roots {}
set distances {}
set flop_distances {}
set farthest {}
set beyond 0
if {[llength $anchors] == 0} {
  set registers {}
} else {
  set registers [$block getInsts]
}
foreach inst $registers {
  set data [$inst findITerm D]
  if {$data == "NULL" || ![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $clock]} {
    dict set roots $clock [clock_root $clock]
  }
  lassign [$data getAvgXY] -> x y
  set nearest Inf
  foreach anchor $anchors {
    lassign $anchor ax ay
    set nearest [expr {min($nearest, abs($x - $ax) + abs($y - $ay))}]
  }
  set nearest_flop Inf
  foreach anchor $flop_anchors {
    lassign $anchor ax ay
    set nearest_flop [expr {min($nearest_flop, abs($x - $ax) + abs($y - $ay))}]
  }
  if {$nearest_flop != Inf} {
    dict lappend flop_distances [dict get $roots $clock] [microns $nearest_flop]
  }
  set nearest [microns $nearest]
  dict lappend distances [dict get $roots $clock] $nearest
  if {[info exists spare_max_distance] && $nearest > $spare_max_distance} {
    incr beyond
    if {$farthest == {} || $nearest > [lindex $farthest 1]} {
      set farthest [list [$inst getName] $nearest]
    }
  }
}
foreach domain [lsort [dict keys $distances]] {
  set sorted [lsort -real [dict get $distances $domain]]
  set count [llength $sorted]
  set median [lindex $sorted [expr {int(ceil(0.5 * $count)) - 1}]]
  set ninetieth [lindex $sorted [expr {int(ceil(0.9 * $count)) - 1}]]
  lappend notes [format "registers on %s: %d, nearest spare cluster median %.0f um, 90th percentile %.0f um, max %.0f um" \
    $domain $count $median $ninetieth [lindex $sorted end]]
}
foreach domain [lsort [dict keys $flop_distances]] {
  set sorted [lsort -real [dict get $flop_distances $domain]]
  set count [llength $sorted]
  set median [lindex $sorted [expr {int(ceil(0.5 * $count)) - 1}]]
  set ninetieth [lindex $sorted [expr {int(ceil(0.9 * $count)) - 1}]]
  lappend notes [format "registers on %s: nearest spare flop median %.0f um, 90th percentile %.0f um, max %.0f um" \
    $domain $median $ninetieth [lindex $sorted end]]
}
if {$beyond > 0} {
  fail [format "%d registers lie more than %.0f um from a spare cluster, farthest %s at %.0f um" \
    $beyond $spare_max_distance {*}$farthest]
}

# routing layers
if {$max_signal_layer != "Metal5"} {
  fail "flow routes signals up to $max_signal_layer, not Metal5"
}

foreach note $notes {
  puts "check_floorplan: $note"
}
foreach failure $failures {
  puts "check_floorplan: FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "check_floorplan: 0 passed, [llength $failures] failed"
  exit 1
}
puts "check_floorplan: 1 passed, 0 failed"
