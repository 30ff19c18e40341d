source flow/common.tcl
open_stage floorplan
set block [ord::get_db_block]

set_voltage_domain -name CORE -power VDD -ground VSS

set ring_width 10.0
set strap_width 4.0
set strap_pitch 50.0
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings 4.0 \
  -core_offsets 20.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 20.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset 20.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# macros: Metal5 across the Metal4 supply pins, up to the TopMetal1 straps
define_pdn_grid -name deskew -macro -cells RM_IHPSG13_2P_1024x32_c2_bm_bist -halo 5.0 \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid deskew -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid deskew -layers {Metal4 Metal5}
add_pdn_connect -grid deskew -layers {Metal5 TopMetal1}

define_pdn_grid -name map -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -halo 5.0 \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid map -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid map -layers {Metal4 Metal5}
add_pdn_connect -grid map -layers {Metal5 TopMetal1}

# TopMetal2 stays off the macros, so their grid is Metal5 and TopMetal1 only
set keep_off {}
foreach inst [master_insts RM_IHPSG13_*] {
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu 5.0]
  lappend keep_off [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal2] \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

pdngen

foreach obstruction $keep_off {
  odb::dbObstruction_destroy $obstruction
}

# pad feeds
# Each core supply pad is joined to its own ring by a strap across the gap. The strap
# takes the top layer and the stretch of the pad's width that stay 2 um clear of every
# stripe and of the other net, and drops vias wherever it lies over its own ring or pad
# rail on the other layer, away from the vias that pdngen has put there and off the vdd pads.
set tech [ord::get_db_tech]
set top_via [$tech findVia TopVia2EWNS]
set via_pitch 2.86
set clearance [ord::microns_to_dbu 2.0]
set min_feed [ord::microns_to_dbu 20.0]
set max_strap [ord::microns_to_dbu 28.0]
set strap_gap [ord::microns_to_dbu 4.0]
set grid [ord::microns_to_dbu 0.005]

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# grid shapes by net and layer
foreach net_name {VDD VSS} {
  foreach layer {TopMetal1 TopMetal2} {
    set shapes($net_name,$layer) {}
    set stripes($net_name,$layer) {}
  }
}
set grid_vias {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getTopLayer] getName] == "TopMetal2"} {
          lappend grid_vias [box_of $box]
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {![info exists shapes($net_name,$layer)]} {
        continue
      }
      if {[$box getWireShapeType] == "RING"} {
        lappend shapes($net_name,$layer) [box_of $box]
        lappend rings($net_name) [box_of $box]
      } else {
        lappend stripes($net_name,$layer) [box_of $box]
      }
    }
  }
}

# Rails of the pad ring lie at fixed depths from the pads' core edge: vss on TopMetal1
# from 2 to 20 um, vdd on TopMetal1 from 22 to 40 um, and on a vdd pad also on TopMetal2
# from 23.5 to 38.5 um.
set die [$block getDieArea]
proc pad_band {inst near far {inset 0.0}} {
  set box [$inst getBBox]
  set near [ord::microns_to_dbu $near]
  set far [ord::microns_to_dbu $far]
  set inset [ord::microns_to_dbu $inset]
  set die $::die
  set gaps [list \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  if {$side == "south"} {
    return [list south [list [expr {[$box xMin] + $inset}] [expr {[$box yMax] - $far}] [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $near}]]]
  } elseif {$side == "north"} {
    return [list north [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $near}] [expr {[$box xMax] - $inset}] [expr {[$box yMin] + $far}]]]
  } elseif {$side == "west"} {
    return [list west [list [expr {[$box xMax] - $far}] [expr {[$box yMin] + $inset}] [expr {[$box xMax] - $near}] [expr {[$box yMax] - $inset}]]]
  }
  return [list east [list [expr {[$box xMin] + $near}] [expr {[$box yMin] + $inset}] [expr {[$box xMin] + $far}] [expr {[$box yMax] - $inset}]]]
}

# A vdd pad has its own TopVia2 array from 24.55 um inward, under the feed, so feed vias are
# kept off the whole pad and the feed joins the pad's TopMetal2 by overlap. On a vss pad the
# array starts at 49.55 um, beyond its 20 um feed.
set via_keep_off {}
foreach inst [master_insts sg13g2_IOPadVdd] {
  lappend shapes(VDD,TopMetal2) [lindex [pad_band $inst 23.5 38.5 7.5] 1]
  lappend via_keep_off [box_of [$inst getBBox]]
}
foreach inst [master_insts sg13g2_IOPad*] {
  lappend shapes(VSS,TopMetal1) [lindex [pad_band $inst 2 20] 1]
  lappend shapes(VDD,TopMetal1) [lindex [pad_band $inst 22 40] 1]
}

proc add_vias {wire area} {
  lassign $area x0 y0 x1 y1
  set pitch [ord::microns_to_dbu $::via_pitch]
  set margin [ord::microns_to_dbu 1.5]
  set keep [ord::microns_to_dbu 1.2]
  set cut [ord::microns_to_dbu 0.9]
  set blocked [concat $::grid_vias $::via_keep_off]
  for {set x [expr {$x0 + $margin}]} {$x <= $x1 - $margin} {incr x $pitch} {
    for {set y [expr {$y0 + $margin}]} {$y <= $y1 - $margin} {incr y $pitch} {
      set near [list [expr {$x - $cut / 2 - $keep}] [expr {$y - $cut / 2 - $keep}] \
        [expr {$x + $cut / 2 + $keep}] [expr {$y + $cut / 2 + $keep}]]
      set free 1
      foreach box $blocked {
        if {[overlap $near $box] != {}} {
          set free 0
          break
        }
      }
      if {$free} {
        odb::dbSBox_create $wire $::top_via $x $y STRIPE
      }
    }
  }
}

# widest stretch of lo..hi clear of the blocked intervals
proc widest_gap {lo hi blocked} {
  set best {}
  set from $lo
  foreach span [concat [lsort -integer -index 0 $blocked] [list [list $hi $hi]]] {
    lassign $span b0 b1
    set to [expr {min($b0, $hi)}]
    if {$to > $from && ($best == {} || $to - $from > [lindex $best 1] - [lindex $best 0])} {
      set best [list $from $to]
    }
    set from [expr {max($from, $b1)}]
  }
  return $best
}

set feeds 0
set feed_lines {}
# A vdd pad's TopMetal2 is slotted from 38.5 um inward, which its LEF does not show. Its feed
# ends at 36.5 um, on solid metal 2 um short of the slots, so no strap edge can face a slot edge.
foreach {net_name other pad_master depth} {VDD VSS sg13g2_IOPadVdd 36.5 VSS VDD sg13g2_IOPadVss 20} {
  set net [$block findNet $net_name]
  foreach inst [master_insts $pad_master] {
    lassign [pad_band $inst 0 0 5.0] side edge
    lassign $edge ex0 ey0 ex1 ey1
    set half_x [expr {[$::die xMax] / 2}]
    set half_y [expr {[$::die yMax] / 2}]
    set along {}
    foreach box $rings($net_name) {
      lassign $box x0 y0 x1 y1
      if {$x1 - $x0 > $y1 - $y0} {
        if {$side == "south" && $y1 < $half_y || $side == "north" && $y0 > $half_y} {
          lappend along $box
        }
      } elseif {$side == "west" && $x1 < $half_x || $side == "east" && $x0 > $half_x} {
        lappend along $box
      }
    }
    lassign [lindex $along 0] sx0 sy0 sx1 sy1
    switch $side {
      south { set span [list $ex0 [expr {$ey0 - [ord::microns_to_dbu $depth]}] $ex1 $sy1] }
      north { set span [list $ex0 $sy0 $ex1 [expr {$ey1 + [ord::microns_to_dbu $depth]}]] }
      west  { set span [list [expr {$ex0 - [ord::microns_to_dbu $depth]}] $ey0 $sx1 $ey1] }
      east  { set span [list $sx0 $ey0 [expr {$ex1 + [ord::microns_to_dbu $depth]}] $ey1] }
    }
    lassign $span px0 py0 px1 py1
    set vertical [expr {$side == "south" || $side == "north"}]

    # widest clear stretch on each layer
    set layer {}
    set strap {}
    foreach candidate {TopMetal2 TopMetal1} {
      set blocked {}
      set reach [list [expr {$px0 - $clearance}] [expr {$py0 - $clearance}] \
        [expr {$px1 + $clearance}] [expr {$py1 + $clearance}]]
      foreach box [concat $shapes($other,$candidate) $stripes($other,$candidate)] {
        if {[overlap $reach $box] != {}} {
          lassign $box bx0 by0 bx1 by1
          if {$vertical} {
            lappend blocked [list [expr {$bx0 - $clearance}] [expr {$bx1 + $clearance}]]
          } else {
            lappend blocked [list [expr {$by0 - $clearance}] [expr {$by1 + $clearance}]]
          }
        }
      }
      set gap [expr {$vertical ? [widest_gap $px0 $px1 $blocked] : [widest_gap $py0 $py1 $blocked]}]

      # an edge just short of a stripe of the own net is moved onto it
      if {$gap != {}} {
        lassign $gap a0 a1
        set overlap_margin [ord::microns_to_dbu 0.5]
        foreach box $stripes($net_name,$candidate) {
          if {[overlap $reach $box] == {}} {
            continue
          }
          lassign $box bx0 by0 bx1 by1
          set s0 [expr {$vertical ? $bx0 : $by0}]
          set s1 [expr {$vertical ? $bx1 : $by1}]
          if {$a0 > $s1 - $overlap_margin && $a0 < $s1 + $clearance} {
            set a0 [expr {$s1 - $overlap_margin}]
          }
          if {$a1 < $s0 + $overlap_margin && $a1 > $s0 - $clearance} {
            set a1 [expr {$s0 + $overlap_margin}]
          }
        }
        set gap [list $a0 $a1]
      }
      if {$gap != {} && [lindex $gap 1] - [lindex $gap 0] >= $min_feed &&
          ($strap == {} || [lindex $gap 1] - [lindex $gap 0] > [lindex $strap 1] - [lindex $strap 0])} {
        set layer $candidate
        set strap $gap
      }
    }
    if {$layer == {}} {
      puts "feed span [lmap v $span {um $v}] blocked [lmap b $blocked {lmap v $b {um $v}}]"
      utl::error FLW 11 "no clear layer for the feed of [$inst getName]"
    }
    # A feed wider than the kit's 30 um limit for metal without slits (Slt.c) is
    # drawn as parallel straps of at most 28 um with 4 um between them, so that no
    # part of it needs a slit, over the pad's via arrays included.
    lassign $strap a0 a1
    set width [expr {$a1 - $a0}]
    set pieces [expr {int(ceil(double($width + $strap_gap) / ($max_strap + $strap_gap)))}]
    set piece [expr {($width - ($pieces - 1) * $strap_gap) / $pieces / $grid * $grid}]
    set cross [expr {$layer == "TopMetal1" ? "TopMetal2" : "TopMetal1"}]
    set wire [odb::dbSWire_create $net ROUTED]
    set widths {}
    for {set i 0} {$i < $pieces} {incr i} {
      set b0 [expr {$a0 + $i * ($piece + $strap_gap)}]
      set b1 [expr {$i == $pieces - 1 ? $a1 : $b0 + $piece}]
      lappend widths [format %.2f [um [expr {$b1 - $b0}]]]
      if {$vertical} {
        set box [list $b0 $py0 $b1 $py1]
      } else {
        set box [list $px0 $b0 $px1 $b1]
      }
      odb::dbSBox_create $wire [$tech findLayer $layer] {*}$box STRIPE
      foreach shape $shapes($net_name,$cross) {
        set area [overlap $box $shape]
        if {$area != {}} {
          add_vias $wire $area
        }
      }
    }
    incr feeds
    lappend feed_lines "[$inst getName] feeds $net_name on $layer from the $side side, [format %.1f [um $width]] um across, straps of [join $widths {, }] um"
  }
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
source flow/grid_check.tcl
save_stage pdn

set report [open $build_dir/pdn/pdn.rpt w]
puts $report "ring on TopMetal1 and TopMetal2, $ring_width um"
puts $report "straps on TopMetal1 and TopMetal2, $strap_width um at $strap_pitch um, none of TopMetal2 over macros"
foreach line $feed_lines {
  puts $report $line
}
close $report
