source flow/common.tcl
open_stage place
set block [ord::get_db_block]
set db [ord::get_db]

# clock domain of each scan flop
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

set clock_roots {}
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {[dict exists $::clock_roots $net]} {
    return [dict get $::clock_roots $net]
  }
  set root [trace_clock $net]
  dict set ::clock_roots $net $root
  return $root
}

proc trace_clock {net} {
  set inverted 0
  while {$net != "NULL"} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return "undriven:[$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPadIn $master]} {
      return "[[[$inst findITerm pad] getNet] getName][expr {$inverted ? "_inverted" : ""}]"
    } elseif {[string match *lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {sg13g2_(buf|clkbuf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {sg13g2_(inv|clkinv)} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return "logic:[$inst getName]"
    }
  }
  return unclocked
}

set plain_twin {}
foreach {plain scan} $scan_flop_map {
  dict set plain_twin $scan $plain
}

# Spare flops keep their tied clock and scan pins until a metal-only change takes
# them, so they join no chain.
set domains {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![dict exists $plain_twin [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  dict lappend domains [clock_root $inst] $inst
}
utl::info FLW 51 "$spare_flops spare flops left out of the chains"
foreach domain [dict keys $domains] {
  utl::info FLW 40 "scan flops on $domain: [llength [dict get $domains $domain]]"
}

proc restore_plain {inst} {
  set connections {}
  foreach term [$inst getITerms] {
    set pin [[$term getMTerm] getName]
    if {[$term getNet] != "NULL" && ![$term isSpecial] && $pin != "SCD" && $pin != "SCE"} {
      lappend connections $pin [$term getNet]
    }
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set twin [[ord::get_db] findMaster [dict get $::plain_twin [[$inst getMaster] getName]]]
  odb::dbInst_destroy $inst
  set plain [odb::dbInst_create [ord::get_db_block] $twin $name]
  $plain setOrient $orient
  $plain setLocation {*}$location
  $plain setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$plain findITerm $pin] connect $net
  }
}

# The TAP must keep working while the chains shift, so its flops go back to
# their plain twins and take no part in a chain.
set tap_flops 0
if {[dict exists $domains tck]} {
  foreach inst [dict get $domains tck] {
    restore_plain $inst
    incr tap_flops
  }
  dict unset domains tck
}
utl::info FLW 41 "$tap_flops tck flops restored to plain flops"

# A flop whose reset follows other flops would be cleared while the chains
# shift, so it is left out. Resets are judged under the shift mode's case analysis.
read_sdc $sdc_dir/scan_shift.sdc
set reset_by_logic {}
foreach pin [get_pins -hierarchical */RESET_B] {
  if {[sta::pin_sim_logic_value $pin] != "1"} {
    dict set reset_by_logic [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
  }
}
foreach domain [dict keys $domains] {
  set kept {}
  foreach inst [dict get $domains $domain] {
    if {[dict exists $reset_by_logic $inst]} {
      utl::warn FLW 50 "[$inst getName] is reset by logic in shift and is left out of the chains"
      restore_plain $inst
    } else {
      lappend kept $inst
    }
  }
  dict set domains $domain $kept
}

set chain_count {core_clk 18 ing_clk 6}
foreach domain [dict keys $domains] {
  if {![dict exists $chain_count $domain]} {
    utl::error FLW 42 "scan flops on $domain have no chains"
  }
}

# Synchroniser stages
# A first stage is kept directly ahead of its second stage, so that its output
# feeds that flop alone and never ends a chain or feeds another chain flop.
set second_stage {}
foreach domain [dict keys $domains] {
  foreach inst [dict get $domains $domain] {
    set data_net [[$inst findITerm D] getNet]
    if {$data_net != "NULL"} {
      dict set second_stage [$data_net getName] $inst
    }
  }
}
set paired {}
set first_stages 0
foreach domain [dict keys $domains] {
  foreach inst [dict get $domains $domain] {
    if {![regexp {\.stage(\\\[[0-9]+\\\])?\$} [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Q] getNet]
    if {$output == "NULL" || ![dict exists $second_stage [$output getName]]} {
      utl::error FLW 43 "synchroniser stage [$inst getName] drives no flop"
    }
    set next [dict get $second_stage [$output getName]]
    if {[dict exists $paired $next]} {
      utl::error FLW 44 "flop [$next getName] follows two synchroniser stages"
    }
    dict set paired $inst $next
    dict set paired $next $inst
    incr first_stages
  }
}
utl::info FLW 45 "$first_stages synchroniser first stages kept ahead of their second stage"

# units: a lone flop, or a synchroniser pair placed at its first stage
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each domain is cut into bands of equal flop count by height, and each band is
# walked from west to east in narrow columns, alternately up and down.
set bands {}
foreach domain [dict keys $domains] {
  set units {}
  foreach inst [dict get $domains $domain] {
    if {[dict exists $paired $inst]} {
      set partner [dict get $paired $inst]
      if {[lsearch -exact [dict get $domains $domain] $partner] < 0} {
        utl::error FLW 49 "synchroniser pair [$inst getName] spans two clocks"
      }
      if {[[$partner findITerm D] getNet] == [[$inst findITerm Q] getNet]} {
        lappend units [list {*}[centre $inst] [list $inst $partner]]
      }
    } else {
      lappend units [list {*}[centre $inst] [list $inst]]
    }
  }
  set units [lsort -integer -index 1 $units]
  set total [llength [dict get $domains $domain]]
  set count [dict get $chain_count $domain]
  set taken 0
  set band {}
  set index 0
  foreach unit $units {
    lappend band $unit
    incr taken [llength [lindex $unit 2]]
    if {$taken >= ($index + 1) * $total / double($count) - 0.5 && $index < $count - 1} {
      lappend bands [list $domain $band]
      set band {}
      incr index
    }
  }
  lappend bands [list $domain $band]
}

set ordered_bands {}
foreach entry $bands {
  lassign $entry domain band
  set xs [lmap unit $band {lindex $unit 0}]
  set ys [lmap unit $band {lindex $unit 1}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x_min + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set column_width [expr {max(1, int(sqrt(double($width) * $height / [llength $band])))}]
  set keyed {}
  foreach unit $band {
    lassign $unit x y
    set column [expr {($x - $x_min) / $column_width}]
    set row [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $row [lindex $unit 2]]
  }
  set flops {}
  foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend flops {*}[lindex $unit 2]
  }
  lappend ordered_bands [list $domain $flops]
}

# chain ends: the core side of ing_data[k] and the scan input of its output mux
proc pad_net {port} {
  foreach term [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[[[$term getInst] getMaster] getName] == "sg13g2_IOPadIn"} {
      return [[[$term getInst] findITerm p2c] getNet]
    }
  }
  utl::error FLW 46 "no input pad on $port"
}

set scan_in {}
set scan_out {}
for {set k 0} {$k < 24} {incr k} {
  lappend scan_in [pad_net "ing_data\[$k\]"]
  set mux [$block findInst "u_core.g_scan_out\\\[$k\\\].u_scan_out_mux.u_mux"]
  if {$mux == "NULL"} {
    utl::error FLW 47 "no scan output mux for egr_data\[$k\]"
  }
  lappend scan_out $mux
}

# Chains go to bands by the least total distance from the input pad to the
# band's first flop and from its last flop to the output mux, greedily first
# and then by exchanging the bands of two chains while that shortens the sum.
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set costs {}
set cost_of {}
for {set k 0} {$k < 24} {incr k} {
  set input_pad [[driver_of [lindex $scan_in $k]] getInst]
  set start [centre $input_pad]
  set end [centre [lindex $scan_out $k]]
  for {set b 0} {$b < [llength $ordered_bands]} {incr b} {
    set flops [lindex $ordered_bands $b 1]
    set cost [expr {[distance $start [centre [lindex $flops 0]]] + [distance [centre [lindex $flops end]] $end]}]
    lappend costs [list $cost $k $b]
    dict set cost_of $k $b $cost
  }
}
set band_of {}
set chain_of {}
foreach entry [lsort -integer -index 0 $costs] {
  lassign $entry cost k b
  if {![dict exists $band_of $k] && ![dict exists $chain_of $b]} {
    dict set band_of $k $b
    dict set chain_of $b $k
  }
}
set improved 1
while {$improved} {
  set improved 0
  for {set i 0} {$i < 24} {incr i} {
    for {set j [expr {$i + 1}]} {$j < 24} {incr j} {
      set band_i [dict get $band_of $i]
      set band_j [dict get $band_of $j]
      set kept [expr {[dict get $cost_of $i $band_i] + [dict get $cost_of $j $band_j]}]
      set swapped [expr {[dict get $cost_of $i $band_j] + [dict get $cost_of $j $band_i]}]
      if {$swapped < $kept} {
        dict set band_of $i $band_j
        dict set band_of $j $band_i
        set improved 1
      }
    }
  }
}

# stitch
proc output_net {flop} {
  set term [$flop findITerm Q]
  set net [$term getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_out"]
    $term connect $net
  }
  return $net
}

file mkdir $build_dir/stitch
set chains [open $build_dir/stitch/chains.txt w]
set lengths {}
for {set k 0} {$k < 24} {incr k} {
  lassign [lindex $ordered_bands [dict get $band_of $k]] domain flops
  set previous [lindex $scan_in $k]
  puts $chains "chain $k $domain [llength $flops] ing_data\[$k\] egr_data\[$k\]"
  foreach flop $flops {
    set term [$flop findITerm SCD]
    $term disconnect
    $term connect $previous
    set previous [output_net $flop]
    puts $chains "  [$flop getName]"
  }

  set scan_term [[lindex $scan_out $k] findITerm A1]
  set tie_net [$scan_term getNet]
  $scan_term disconnect
  $scan_term connect $previous
  if {$tie_net != "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[driver_of $tie_net] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  lappend lengths [llength $flops]
}
close $chains
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
utl::info FLW 48 "24 chains, $shortest to $longest flops"

# legal placement
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
global_connect

save_stage stitch
write_verilog $build_dir/stitch/$design.v
