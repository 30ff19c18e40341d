source flow/common.tcl
source flow/pad_order.tcl

define_corners slow
read_corner slow
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_verilog $build_dir/synth/$design.v
link_design $design
set block [ord::get_db_block]
set report_file $build_dir/floorplan/floorplan.rpt
file mkdir $build_dir/floorplan
set report [open $report_file w]

source flow/version_ties.tcl

# ties and abc buffers
set tie_lib [get_name [get_property [lindex [get_lib_cells */[lindex $tie_low 0]] 0] library]]
repair_tie_fanout -separation 0 $tie_lib/[join $tie_low /]
repair_tie_fanout -separation 0 $tie_lib/[join $tie_high /]
# The scan enable net is still unloaded, and would lose its name with its buffer
set scan_enable [get_nets -quiet $scan_enable_net]
set_dont_touch $scan_enable
remove_buffers
unset_dont_touch $scan_enable

# core size from the netlist, with every flop counted at its scan twin's area
# Repair buffers and resized drivers added 6% to the scan netlist's cell area by the
# end of placement on the integrated netlist, so the core is sized for that share.
set repair_allowance 0.06
set core_gap 100
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] == "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[dict exists $scan_flop_map $name]} {
      set twin [[ord::get_db] findMaster [dict get $scan_flop_map $name]]
      set scan_area [expr {$scan_area + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
      incr flops
    }
  }
}
set used_area [expr {($cell_area + $scan_area) * (1.0 + $repair_allowance) + $macro_area}]

# The core height is whole rows and its width whole sites, so it is square within a
# quarter of a site. The margin is a multiple of 30.24 um, the common multiple of the
# site width and the row height, so rows and the 0.48/0.42 tracks start on the core edge.
# The outline is held at the released one, since the package and the board take its pads
# where they are. The derivation is still reported, so that a change of netlist that no
# longer fits the held core shows.
set core_side [expr {sqrt($used_area / $target_utilization)}]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set grid 30.24
set ring_depth [expr {$seal_ring_offset + $bond_pad_size + $pad_depth}]
set margin [expr {ceil(($ring_depth + $core_gap) / $grid) * $grid}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set die_side [expr {min($die_width, $die_height)}]
set pad_row [expr {$die_side - 2 * ($seal_ring_offset + $bond_pad_size + $pad_corner_size)}]
set pad_sites [expr {int($pad_row / $pad_width)}]
foreach side {north south east west} {
  if {[llength $pad_order($side)] > $max_pads_per_side} {
    utl::error FLW 1 "$side side holds [llength $pad_order($side)] pads"
  }
  if {[llength $pad_order($side)] >= $pad_sites} {
    utl::error FLW 2 "$side side has $pad_sites pad sites for [llength $pad_order($side)] pads and their fillers"
  }
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts $report [format "cells %.0f um2, scan twins %.0f um2 over %d flops, macros %.0f um2" \
  $cell_area $scan_area $flops $macro_area]
puts $report [format "sized for %.0f um2 at %.0f %%, with %.0f %% of cell area for repair" \
  $used_area [expr {100 * $target_utilization}] [expr {100 * $repair_allowance}]]
puts $report [format "derived core side %.2f um, %d rows of %d sites held" $core_side $core_rows $core_sites]
puts $report [format "core %.2f x %.2f um, die %.2f x %.2f um, %d pad sites a side" \
  $core_width $core_height $die_width $die_height $pad_sites]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# pad ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

set pad_by_port [dict create]
foreach inst [master_insts sg13g2_IOPad*] {
  set pad_term [$inst findITerm pad]
  if {$pad_term == "NULL" || [$pad_term getNet] == "NULL"} {
    continue
  }
  foreach port [[$pad_term getNet] getBTerms] {
    dict set pad_by_port [$port getName] [$inst getName]
  }
}
foreach {supply master} $supply_pad_masters {
  set spare($supply) [lsort [lmap inst [master_insts $master] {$inst getName}]]
}
foreach side {north south east west} {
  set names {}
  foreach entry $pad_order($side) {
    if {[info exists spare($entry)]} {
      if {[llength $spare($entry)] == 0} {
        utl::error FLW 3 "no $entry pad left for the $side side"
      }
      lappend names [lindex $spare($entry) 0]
      set spare($entry) [lrange $spare($entry) 1 end]
    } elseif {[dict exists $pad_by_port $entry]} {
      lappend names [dict get $pad_by_port $entry]
      dict unset pad_by_port $entry
    } else {
      utl::error FLW 4 "no pad drives port $entry"
    }
  }
  set side_pads($side) $names
}
if {[dict size $pad_by_port] > 0} {
  utl::error FLW 5 "pads without a place: [dict keys $pad_by_port]"
}

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_corner_size -height $pad_corner_size
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$seal_ring_offset + $bond_pad_size}]
place_pads -row IO_NORTH $side_pads(north)
place_pads -row IO_SOUTH $side_pads(south)
place_pads -row IO_EAST $side_pads(east)
place_pads -row IO_WEST $side_pads(west)
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
foreach name [concat $side_pads(north) $side_pads(south) $side_pads(east) $side_pads(west)] {
  place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad_size}]] $name
}
remove_io_rows

# macros
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set centre_x [expr {$core_x + $core_width / 2}]
set centre_y [expr {$core_y + $core_height / 2}]
set core_top [expr {$core_y + $core_height}]

proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc place_by_name {inst x y orient} {
  set x [snap $x $::core_x $::site_width]
  set y [snap $y $::core_y $::row_height]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts $::report [format "%-40s %-36s %9.2f %9.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# The deskew macros sit as two rows at the centre with their pin edges facing the
# channel. The gap inside each row carries the core_clk trunk from the north pad.
set deskew_gap 100.0
set channel 300.0
set deskew_macros [master_insts RM_IHPSG13_2P_1024x32_c2_bm_bist]
foreach inst $deskew_macros {
  set width [um [[$inst getMaster] getWidth]]
  set height [um [[$inst getMaster] getHeight]]
  set west_x [expr {$centre_x - $deskew_gap / 2 - $width}]
  set east_x [expr {$centre_x + $deskew_gap / 2}]
  set north_y [expr {$centre_y + $channel / 2}]
  set south_y [expr {$centre_y - $channel / 2 - $height}]
  switch -glob [$inst getName] {
    *u_dsk0?u_sram { place_by_name $inst $west_x $north_y R0 }
    *u_dsk1?u_sram { place_by_name $inst $east_x $north_y R0 }
    *u_dsk2?u_sram { place_by_name $inst $west_x $south_y MX }
    *u_dsk3?u_sram { place_by_name $inst $east_x $south_y MX }
    default { utl::error FLW 6 "deskew macro [$inst getName] has no place" }
  }
}

# map macros on the north edge, with a gap for the north pads' signals
set map_gap 150.0
foreach inst [master_insts RM_IHPSG13_1P_64x64_c2_bm_bist] {
  set width [um [[$inst getMaster] getWidth]]
  set height [um [[$inst getMaster] getHeight]]
  set y [expr {$core_top - $height}]
  switch -glob [$inst getName] {
    *u_map0?u_sram { place_by_name $inst [expr {$centre_x - $map_gap / 2 - $width}] $y R0 }
    *u_map1?u_sram { place_by_name $inst [expr {$centre_x + $map_gap / 2}] $y R0 }
    default { utl::error FLW 7 "map macro [$inst getName] has no place" }
  }
}
# halos and the gaps inside each macro row
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [master_insts RM_IHPSG13_*] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

proc soft_gap {west east} {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set x0 [expr {[$west_box xMax] + [ord::microns_to_dbu $::macro_halo]}]
  set x1 [expr {[$east_box xMin] - [ord::microns_to_dbu $::macro_halo]}]
  set y0 [expr {max([$west_box yMin], [$east_box yMin])}]
  set y1 [expr {min([$west_box yMax], [$east_box yMax])}]
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
  $blockage setSoft
  puts $::report [format "soft blockage %.2f %.2f %.2f %.2f" [um $x0] [um $y0] [um $x1] [um $y1]]
}

foreach {west east} {u_dsk0 u_dsk1 u_dsk2 u_dsk3 u_map0 u_map1} {
  set pair {}
  foreach name [list $west $east] {
    foreach inst [master_insts RM_IHPSG13_*] {
      if {[string match "*$name?u_sram" [$inst getName]]} {
        lappend pair $inst
      }
    }
  }
  soft_gap {*}$pair
}

# supplies of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

close $report
save_stage floorplan
report_design_area
