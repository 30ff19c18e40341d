source flow/common.tcl
source flow/backend.tcl
package require json

# ECO 1, netlist step on release 1.1's final database. The patch (build/eco1/diff/patch.json,
# from eco/netlist_diff.py) names start cells and pins by the synthesis names, which every
# register and gate of release 1.1 still carries, so nothing here depends on placement.
set eco_dir $::env(ECO_BUILD)
set start_odb $::env(ECO_START)
set prefix eco1_
define_corners slow fast
read_corner slow
read_corner fast
read_db $start_odb
load_rc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set stage_dir $eco_dir/eco1
file mkdir $stage_dir
set report [open $stage_dir/eco.rpt w]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst == "NULL"} {
    utl::error FLW 101 "ECO: no start instance $name"
  }
  return $inst
}

proc new_inst {name master} {
  set cell [$::db findMaster $master]
  if {$cell == "NULL"} {
    utl::error FLW 102 "ECO: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst == "NULL"} {
    utl::error FLW 103 "ECO: instance $name exists"
  }
  dict set ::added $name $master
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net == "NULL"} {
    utl::error FLW 104 "ECO: net $name exists"
  }
  return $net
}

proc touch {net} {
  if {$net != "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    utl::error FLW 105 "ECO: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old != "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  return $old
}

# the net that a patch reference names: an ECO cell's output, a start pin's net or a port
proc reference_net {reference} {
  if {[dict exists $reference port]} {
    set bterm [$::block findBTerm [dict get $reference port]]
    return [$bterm getNet]
  }
  set name [dict get $reference inst]
  set pin [dict get $reference pin]
  if {[dict exists $::outputs $name]} {
    return [dict get $::outputs $name]
  }
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net == "NULL"} {
    utl::error FLW 106 "ECO: $name/$pin has no net"
  }
  return $net
}

set patch [json::json2dict [read [open $eco_dir/diff/patch.json]]]
set added {}
set outputs {}
set touched {}
foreach inst [$block getInsts] {
  set start([$inst getName]) 1
}
remove_fillers

# new flip-flops, scan flops like every other flop
set flops {}
foreach register [dict get $patch registers] {
  set name $prefix[dict get $register register]
  set master [string map {sg13g2_dfrbpq sg13g2_sdfrbpq} [dict get $register master]]
  set inst [new_inst [db_name $name] $master]
  set q_net [new_net [db_name [dict get $register q_net]]]
  [$inst findITerm Q] connect $q_net
  dict set outputs $name $q_net
  lappend flops [list $inst $register]
}

# copied gates, in order from the inputs
foreach gate [dict get $patch gates] {
  set name [dict get $gate name]
  set inst [new_inst $name [dict get $gate master]]
  set net [new_net ${name}_out]
  [$inst findITerm [dict get $gate output]] connect $net
  dict set outputs $name $net
}
foreach gate [dict get $patch gates] {
  set inst [$block findInst [dict get $gate name]]
  dict for {pin reference} [dict get $gate inputs] {
    connect $inst $pin [reference_net $reference]
  }
}
foreach pair $flops {
  lassign $pair inst register
  dict for {pin reference} [dict get $register inputs] {
    connect $inst $pin [reference_net $reference]
  }
}

# A start net that feeds several ECO inputs feeds them through one ECO buffer, so that each
# start driver gains one load at most and repair works on ECO nets alone.
set eco_loads {}
foreach name [dict keys $added] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net isSpecial] || [$iterm isOutputSignal]} {
      continue
    }
    dict lappend eco_loads [$net getName] $iterm
  }
}
set taps 0
dict for {net_name iterms} $eco_loads {
  set net [$block findNet $net_name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver != "NULL" && [dict exists $added [$driver getName]]} {
    continue
  }
  if {[llength $iterms] < 2} {
    continue
  }
  set tap [new_inst ${prefix}tap_$taps sg13g2_buf_2]
  set tap_net [new_net ${prefix}tap_${taps}_net]
  [$tap findITerm X] connect $tap_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  [$tap findITerm A] connect $net
  incr taps
}
puts $report "start nets buffered for the ECO's loads: $taps"

# changed endpoints take the new cones, and the old cones are swept
set loose {}
foreach change [dict get $patch connections] {
  set inst [find_inst [dict get $change inst]]
  set old [connect $inst [dict get $change pin] [reference_net [dict get $change net]]]
  lappend loose $old
  puts $report "reconnected [$inst getName]/[dict get $change pin]"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set removed {}
while {[llength $loose] > 0} {
  set net [lindex $loose 0]
  set loose [lrange $loose 1 end]
  if {[$block findNet [$net getName]] == "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set live 0
  set diodes {}
  foreach iterm [loads_of $net] {
    if {[[[$iterm getInst] getMaster] getName] == "sg13g2_antennanp"} {
      lappend diodes [$iterm getInst]
    } else {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver == "NULL"} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[string match *dfr* $master] || [string match *lgcp* $master] || [string match RM_* $master]
      || [string match *IOPad* $master]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input != "NULL" && ![$input isSpecial] && ![$iterm isOutputSignal]} {
      touch $input
      lappend loose $input
    }
  }
  foreach diode $diodes {
    lappend removed [list [$diode getName] sg13g2_antennanp]
    odb::dbInst_destroy $diode
  }
  lappend removed [list [$driver getName] $master]
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
foreach item $removed {
  puts $report "removed [lindex $item 0] [lindex $item 1]"
}

# first places: the mean of the placed cells on each cell's nets, then of the ECO cells too
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each round moves every ECO cell to the mean of the cells it shares nets with, a net of n pins
# weighing 1/(n-1), with start cells as fixed anchors. Cells with no placed neighbour yet wait
# for the next round.
proc spread {names} {
  for {set round 0} {$round < 30} {incr round} {
    foreach name $names {
      set inst [$::block findInst $name]
      set sx 0.0
      set sy 0.0
      set weight 0.0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net isSpecial]} {
          continue
        }
        set others {}
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell != $inst && [$cell isPlaced]} {
            lappend others $cell
          }
        }
        if {[llength $others] == 0 || [llength $others] > 40} {
          continue
        }
        set w [expr {1.0 / [llength $others]}]
        foreach cell $others {
          lassign [center_of $cell] x y
          set sx [expr {$sx + $w * $x}]
          set sy [expr {$sy + $w * $y}]
          set weight [expr {$weight + $w}]
        }
      }
      if {$weight > 0} {
        $inst setLocation [expr {int($sx / $weight)}] [expr {int($sy / $weight)}]
        $inst setPlacementStatus PLACED
      }
    }
  }
}

proc legalise {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[info exists ::start([$inst getName])] && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Repair may work only on nets that ECO cells drive: every net that a start cell drives is
# dont_touch. Start cells themselves stay free, since a dont_touch load refuses a buffer ahead of
# it, and the check afterwards stops the step if any start cell was resized or removed.
proc protect_start {} {
  set ::frozen_nets {}
  set ::start_masters {}
  foreach inst [$::block getInsts] {
    if {[info exists ::start([$inst getName])]} {
      dict set ::start_masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      set driver [driver_inst $net]
      # a start net that the ECO's loads take over the fanout limit stays free for repair
      set crowded [expr {[dict exists $::touched [$net getName]] && [llength [loads_of $net]] > 8}]
      if {$driver == "NULL" || ([info exists ::start([$driver getName])] && !$crowded)} {
        $net setDoNotTouch 1
        lappend ::frozen_nets $net
      }
    }
  }
}

proc release_start {} {
  foreach net $::frozen_nets {
    $net setDoNotTouch 0
  }
  dict for {name master} $::start_masters {
    set inst [$::block findInst $name]
    if {$inst == "NULL" || [[$inst getMaster] getName] != $master} {
      utl::error FLW 113 "ECO: repair changed the start cell $name"
    }
  }
}

spread [dict keys $added]
legalise

# A tree of ECO buffers for one pin of the new flops: a leaf buffer for each eight flops, as
# near as placement allows, and a middle buffer for each eight leaves, hung on the net of the
# bank's own tree nearest the leaves that still takes a load. Leaf and middle buffers take the
# masters of the bank's leaf and second level, so the new flops see about the bank's latency.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [expr {$inst != "NULL" && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

proc buffer_input {inst} {
  return [[$inst findITerm A] getNet]
}

proc most_common {names} {
  set counts {}
  foreach name $names {
    dict incr counts $name
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

# Groups of at most size cells, as few as the count allows. The set is cut along its longer side
# at the widest gap between neighbouring cells among the cuts that need no extra group, so that
# cells far apart (the new flops sit in two areas) never share a buffer.
proc cluster {insts size} {
  set count [llength $insts]
  if {$count <= $size} {
    return [list $insts]
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [center_of $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    set pa [lindex [center_of $a] $axis]
    set pb [lindex [center_of $b] $axis]
    expr {$pa < $pb ? -1 : $pa > $pb}
  }} $axis] $insts]
  # A gap of over 50 um may cost one more group, so that outlying cells get a buffer of their own.
  set groups [expr {($count + $size - 1) / $size}]
  set cut 0
  set widest -1
  set free_cut 0
  set free_widest -1
  for {set i 1} {$i < $count} {incr i} {
    set gap [expr {[lindex [center_of [lindex $sorted $i]] $axis] - [lindex [center_of [lindex $sorted [expr {$i - 1}]]] $axis]}]
    if {$gap > $free_widest} {
      set free_widest $gap
      set free_cut $i
    }
    if {($i + $size - 1) / $size + ($count - $i + $size - 1) / $size != $groups} {
      continue
    }
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  if {$free_widest > [ord::microns_to_dbu 50.0] && $free_widest > 2 * $widest} {
    set cut $free_cut
  }
  return [concat [cluster [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [cluster [lrange $sorted $cut end] $size]]
}

proc place_at_center {inst members} {
  set sx 0
  set sy 0
  foreach member $members {
    lassign [center_of $member] x y
    incr sx $x
    incr sy $y
  }
  $inst setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
  $inst setPlacementStatus PLACED
}

proc eco_tree {label pin flops peers} {
  if {[llength $flops] == 0} {
    return [list none none 0]
  }
  set leaf_nets {}
  foreach peer $peers {
    set net [[$peer findITerm $pin] getNet]
    if {$net != "NULL"} {
      dict set leaf_nets [$net getName] $net
    }
  }
  set leaf_masters {}
  set middle_masters {}
  set upper {}
  foreach net [dict values $leaf_nets] {
    set leaf [driver_inst $net]
    if {![is_buffer $leaf]} {
      continue
    }
    lappend leaf_masters [[$leaf getMaster] getName]
    set middle [driver_inst [buffer_input $leaf]]
    if {![is_buffer $middle]} {
      continue
    }
    lappend middle_masters [[$middle getMaster] getName]
    dict set upper [[buffer_input $middle] getName] [buffer_input $middle]
  }
  if {[llength $leaf_masters] == 0 || [dict size $upper] == 0} {
    utl::error FLW 107 "ECO: no buffer tree above the $pin pins of the bank"
  }
  set leaf_master [most_common $leaf_masters]
  set middle_master [most_common $middle_masters]
  set groups [cluster $flops 8]
  set leaves {}
  set index 0
  foreach group $groups {
    set buffer [new_inst $::prefix${label}_leaf_$index $leaf_master]
    set net [new_net $::prefix${label}_leaf_${index}_net]
    [$buffer findITerm X] connect $net
    foreach flop $group {
      connect $flop $pin $net
    }
    place_at_center $buffer $group
    lappend leaves $buffer
    incr index
  }
  set index 0
  foreach group [cluster $leaves 8] {
    set buffer [new_inst $::prefix${label}_middle_$index $middle_master]
    set net [new_net $::prefix${label}_middle_${index}_net]
    [$buffer findITerm X] connect $net
    foreach leaf $group {
      [$leaf findITerm A] connect $net
    }
    place_at_center $buffer $group
    # The upper net with the most room below the fanout limit of eight. For the clock it must be
    # driven by a buffer of size 4 or more, a level further up if need be: a balance buffer of
    # size 1 or 2 slows its whole branch when it takes another load, which costs the start flops
    # below it their hold margin.
    set best NULL
    set room 0
    set level $upper
    for {set step 0} {$step < 3 && $best == "NULL"} {incr step} {
      set next {}
      foreach upper_net [dict values $level] {
        set driver [driver_inst $upper_net]
        if {[is_buffer $driver]} {
          dict set next [[buffer_input $driver] getName] [buffer_input $driver]
        }
        if {$pin == "CLK" && (![regexp {_(\d+)$} [[$driver getMaster] getName] -> size] || $size < 4)} {
          continue
        }
        set free [expr {8 - [llength [loads_of $upper_net]]}]
        if {$free > $room} {
          set best $upper_net
          set room $free
        }
      }
      set level $next
    }
    if {$best == "NULL"} {
      utl::error FLW 108 "ECO: no net of the $pin tree takes another load"
    }
    connect $buffer A $best
    incr index
  }
  set names {}
  foreach inst [concat $leaves] {
    lappend names [$inst getName]
  }
  return [list $leaf_master $middle_master [llength $groups]]
}

set new_flops {}
set peers {}
foreach pair $flops {
  lassign $pair inst register
  lappend new_flops $inst
  foreach peer [dict get $register peers] {
    dict set peers $peer [find_inst $peer]
  }
}
set peers [dict values $peers]
set before [dict keys $added]
foreach {label pin} {clock CLK reset RESET_B scan_enable SCE} {
  lassign [eco_tree $label $pin $new_flops $peers] leaf_master middle_master leaves
  puts $report "tree $pin: $leaves leaf buffers $leaf_master under middle buffers $middle_master"
}
set tree_cells {}
foreach name [dict keys $added] {
  if {[lsearch -exact $before $name] < 0} {
    lappend tree_cells $name
  }
}
legalise

# scan: each group of eight new flops goes into a chain of its own, ahead of the bank flop
# nearest to it, so that chain and clock stay those of the bank
set chains_in [open $::env(ECO_CHAINS)]
set chain_lines [split [string trimright [read $chains_in]] "\n"]
close $chains_in
set chain_of {}
set chain 0
foreach line $chain_lines {
  if {[string match "chain *" $line]} {
    set chain [lindex $line 1]
  } else {
    dict set chain_of [string trim $line] $chain
  }
}
set used_chains {}
set inserted {}
set group_index 0
foreach group [cluster $new_flops 8] {
  # nearest-neighbour order inside the group
  set order [list [lindex $group 0]]
  set rest [lrange $group 1 end]
  while {[llength $rest] > 0} {
    lassign [center_of [lindex $order end]] x y
    set best 0
    set best_distance -1
    for {set i 0} {$i < [llength $rest]} {incr i} {
      lassign [center_of [lindex $rest $i]] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lappend order [lindex $rest $best]
    set rest [lreplace $rest $best $best]
  }
  lassign [center_of [lindex $order end]] x y
  # the nearest bank flop in the chain that has taken the fewest new flops so far
  set target NULL
  set target_key {}
  foreach peer $peers {
    set name [$peer getName]
    if {![dict exists $chain_of $name] || [dict exists $inserted $name]} {
      continue
    }
    set taken 0
    if {[dict exists $used_chains [dict get $chain_of $name]]} {
      set taken [dict get $used_chains [dict get $chain_of $name]]
    }
    lassign [center_of $peer] ox oy
    set key [list $taken [expr {abs($ox - $x) + abs($oy - $y)}]]
    if {$target == "NULL" || [lindex $key 0] < [lindex $target_key 0]
        || ([lindex $key 0] == [lindex $target_key 0] && [lindex $key 1] < [lindex $target_key 1])} {
      set target $peer
      set target_key $key
    }
  }
  if {$target == "NULL"} {
    utl::error FLW 109 "ECO: no chain flop of the bank left for a group of new flops"
  }
  dict incr used_chains [dict get $chain_of [$target getName]] [llength $group]
  # an ECO buffer takes the chain ahead of the group, so that hold repair can work on that net
  set scan_buffer [new_inst ${prefix}scan_$group_index sg13g2_buf_1]
  set scan_net [new_net ${prefix}scan_${group_index}_net]
  [$scan_buffer findITerm X] connect $scan_net
  connect $scan_buffer A [[$target findITerm SCD] getNet]
  lassign [center_of [lindex $order 0]] bx by
  $scan_buffer setLocation $bx $by
  $scan_buffer setPlacementStatus PLACED
  incr group_index
  set previous $scan_net
  foreach flop $order {
    connect $flop SCD $previous
    set previous [[$flop findITerm Q] getNet]
  }
  connect $target SCD $previous
  set names {}
  foreach flop $order {
    lappend names [$flop getName]
  }
  dict set inserted [$target getName] $names
  puts $report "scan: [llength $order] flops ahead of [$target getName] in chain [dict get $chain_of [$target getName]]"
}

# the ECO's chains file
set chains_out [open $stage_dir/chains.txt w]
set lengths {}
foreach line $chain_lines {
  if {[string match "chain *" $line]} {
    set chain [lindex $line 1]
  } elseif {[dict exists $inserted [string trim $line]]} {
    dict incr lengths $chain [llength [dict get $inserted [string trim $line]]]
  }
}
foreach line $chain_lines {
  if {[string match "chain *" $line]} {
    set chain [lindex $line 1]
    if {[dict exists $lengths $chain]} {
      set fields [split $line " "]
      lset fields 3 [expr {[lindex $fields 3] + [dict get $lengths $chain]}]
      set line [join $fields " "]
    }
    puts $chains_out $line
    continue
  }
  set name [string trim $line]
  if {[dict exists $inserted $name]} {
    foreach flop [dict get $inserted $name] {
      puts $chains_out "  $flop"
    }
  }
  puts $chains_out $line
}
close $chains_out
legalise

# Electrical repair of the new and touched nets only: every start cell and every untouched net
# is dont_touch, so start cells keep their masters and places. Timing is repaired on the routed
# database by eco1_fix.tcl, where parasitics are extracted.
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
protect_start
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
release_start

# repair cells take the ECO's prefix
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start($name)] && ![dict exists $added $name]} {
    $inst rename $prefix$name
    dict set added $prefix$name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
legalise
global_connect
check_placement -verbose

# what the step did
set masters {}
dict for {name master} $added {
  dict incr masters $master
}
puts $report "cells added: [dict size $added]"
dict for {master count} $masters {
  puts $report "  $master $count"
}
puts $report "cells removed: [llength $removed]"
puts $report "nets touched: [dict size $touched]"
dict for {name master} $added {
  set at [$block findInst $name]
  lassign [$at getLocation] x y
  puts $report [format "added %s %s at %.2f %.2f" $name $master [um $x] [um $y]]
}
close $report
set touched_file [open $stage_dir/touched.txt w]
foreach name [dict keys $touched] {
  puts $touched_file $name
}
close $touched_file
puts "ECO: [dict size $added] cells added, [llength $removed] removed, [dict size $touched] nets touched"

# only the touched nets are routed again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
global_connect
write_db $stage_dir/$design.odb

# parasitics for the next step
# The extraction rules are nominal only, so the slow corner takes 1.12 times
# their capacitance and the fast corner 0.88 times, as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $stage_dir/slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $stage_dir/fast.spef
