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
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "BLOCK" || [$master isCore]} {
    set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $used_area / $core_area}]
lappend notes [format "utilization %.2f %%" $utilization]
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
