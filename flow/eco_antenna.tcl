source flow/common.tcl
source flow/backend.tcl

# Post-route ECO: protection diodes at the gates that the strict antenna probe found
# over the rule's ratio of 200 on this build's own routing (the antenna_probe stage).
# OpenROAD's check_antennas, which reads the macro pins' antenna areas from their LEF,
# and the kit's deck, which credits a driver's diffusion that only a higher metal joins,
# both pass these nets. Each listed gate gets one sg13g2_antennanp, joined to the pin's
# net and placed beside the pin, outside the halo for a macro. Only those nets are routed
# again. A list without its closing counts, or a listed pin that is missing or has no
# net, stops the stage.
open_stage eco_scan_in
load_rc
file mkdir $build_dir/eco_antenna
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# gate list
set list_file $build_dir/antenna_probe/gates.txt
set list [open $list_file]
set lines [split [read $list] "\n"]
close $list
set gates {}
set closing {}
foreach line $lines {
  # fields split by hand, since list parsing would drop the backslashes of escaped names
  set fields [regexp -all -inline {\S+} $line]
  if {[regexp {^# gate shapes \d+, gates (\d+), unmatched (\d+)$} $line -> listed unmatched]} {
    set closing [list $listed $unmatched]
  }
  if {[string match "#*" $line] || [llength $fields] == 0} {
    continue
  }
  if {[llength $fields] < 6} {
    utl::error FLW 82 "antenna gate list: cannot read '$line'"
  }
  lappend gates $fields
}
if {$closing == {} || [lindex $closing 1] != 0 || [lindex $closing 0] != [llength $gates]} {
  utl::error FLW 83 "antenna gate list $list_file: [llength $gates] gates, closing counts '$closing'"
}

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

foreach inst [$block getInsts] {
  set known([$inst getName]) 1
}
if {$gates != {}} {
  global_route -start_incremental
}

set report [open $build_dir/eco_antenna/diodes.txt w]
set count 0
set nets {}
foreach gate $gates {
  lassign $gate ratio x y inst_name master pin_name
  set inst [$block findInst $inst_name]
  if {$inst == "NULL"} {
    utl::error FLW 80 "antenna gate list: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    utl::error FLW 81 "antenna gate list: $inst_name/$pin_name has no net"
  }
  set net [$iterm getNet]
  set pin_box [$iterm getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set dx $px
  set dy $py

  # beside a macro pin, just outside the halo on the side that the pin faces
  if {[[$inst getMaster] getType] == "BLOCK"} {
    set box [$inst getBBox]
    set gap [ord::microns_to_dbu [expr {$macro_halo + 2.0}]]
    set faces [lsort -real -index 0 [list \
      [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $gap}]] \
      [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $gap}]] \
      [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $gap}] $py] \
      [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $gap}] $py]]]
    lassign [lindex $faces 0] distance dx dy
  }
  incr count
  set diode [odb::dbInst_create $block $diode_master antenna_diode_$count]
  $diode setLocation $dx $dy
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  lappend nets $net
  puts $report [format "%s %s/%s net %s ratio %s at %.2f %.2f" [$diode getName] $inst_name \
    $pin_name [$net getName] $ratio [um $dx] [um $dy]]
}
puts "diodes: $count"

# A diode loads its net further, and a macro input's slew limit at the slow corner (0.595 ns)
# was broken by 7 ps on a scan flop's output that drove an SRAM address through a diode. The
# size-1 driver of each diode net is therefore taken to size 2, left free for legalization,
# and its nets are routed again with the diodes'.
set resized 0
foreach net [lsort -unique $nets] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set name [[$driver getMaster] getName]
    if {![regsub {_1$} $name _2 larger]} {
      continue
    }
    set master [[ord::get_db] findMaster $larger]
    if {$master == "NULL" || [$driver isDoNotTouch]} {
      continue
    }
    $driver swapMaster $master
    unset -nocomplain known([$driver getName])
    foreach pin [$driver getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net != "NULL" && [$pin_net getSigType] in {SIGNAL CLOCK}} {
        lappend nets $pin_net
      }
    }
    incr resized
    puts $report [format "%s %s to %s, driver of %s" [$driver getName] $name $larger [$net getName]]
  }
}
set nets [lsort -unique $nets]
puts "diode net drivers resized: $resized"

# the diodes are legalised, every other cell stays
if {$count > 0} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[info exists known([$inst getName])] && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst [$block getInsts] {
    if {![info exists known([$inst getName])]} {
      set at [$inst getLocation]
      puts $report [format "%s placed at %.2f %.2f" [$inst getName] [um [lindex $at 0]] [um [lindex $at 1]]]
    }
  }
  global_connect

  foreach net $nets {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco_antenna/drc.rpt -verbose 1
}
close $report

if {[check_antennas -report_file $build_dir/eco_antenna/antenna.rpt] > 0} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
  detailed_route -output_drc $build_dir/eco_antenna/drc.rpt -verbose 1
  check_antennas -report_file $build_dir/eco_antenna/antenna.rpt
}
global_connect
save_stage eco_antenna

# parasitics for the stage timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build_dir/eco_antenna/slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build_dir/eco_antenna/fast.spef
