source flow/settings.tcl
set_thread_count $threads

set odb_file $build_dir/stitch/$design.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
define_corners slow
foreach lib $liberty(slow) {
  read_liberty -corner slow $lib
}
read_db $odb_file
read_sdc $sdc_dir/scan_shift.sdc
set block [ord::get_db_block]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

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

# Follows buffers, inverters and clock gates up to the input pad of the clock.
proc trace_clock {net} {
  set inverted 0
  while {$net != "NULL"} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master == "sg13g2_IOPadIn"} {
      return "[[[$inst findITerm pad] getNet] getName][expr {$inverted ? "_inverted" : ""}]"
    } elseif {[string match *lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {sg13g2_(buf|clkbuf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {sg13g2_(inv|clkinv)} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return "logic"
    }
  }
  return "unclocked"
}

proc through_buffers {net} {
  while {$net != "NULL"} {
    set driver [driver_of $net]
    if {$driver == "NULL" || ![regexp {sg13g2_(buf|clkbuf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# cells that a net feeds, looking through buffers and hold delay cells
proc cells_fed {net} {
  set cells {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[regexp {sg13g2_(buf|clkbuf|dlygate)} [[$inst getMaster] getName]]} {
      set cells [dict merge $cells [cells_fed [[$inst findITerm X] getNet]]]
    } else {
      dict set cells $inst 1
    }
  }
  return $cells
}

proc is_first_stage {flop} {
  return [regexp {\.stage(\\\[[0-9]+\\\])?\$} [$flop getName]]
}

# scan flops and their enable, idle spares apart
# A spare flop whose clock has left its tie net has been taken by a metal change and is
# checked as a scan flop from then on.
set scan_flops {}
set spare_flops {}
set used_spares {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] == "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {![string match spare_* [$inst getName]]} {
    dict set scan_flops $inst 0
  } elseif {$clock == "NULL" || [regexp {^spare_[0-9]+_lo[0-9]+$} [$clock getName]]} {
    dict set spare_flops $inst 1
  } else {
    dict set scan_flops $inst 0
    dict set used_spares $inst [$clock getName]
  }
}
foreach flop [dict keys $used_spares] {
  set root [clock_root $flop]
  if {$root in {logic undriven unclocked}} {
    fail "spare flop [$flop getName] CLK is on net [dict get $used_spares $flop], which is neither its tie nor a clock ($root)"
  }
}
foreach flop [dict keys $scan_flops] {
  set enable [through_buffers [[$flop findITerm SCE] getNet]]
  if {$enable == "NULL" || ![string match $scan_enable_net [$enable getName]]} {
    fail "scan enable of [$flop getName] is not $scan_enable_net"
  }
  if {[clock_root $flop] == "tck"} {
    fail "tck flop [$flop getName] is a scan flop"
  }
}

# In shift, every scan flop must see its enable asserted and its reset released.
foreach pin [get_pins -hierarchical */SCE] {
  if {[dict exists $spare_flops [sta::sta_to_db_inst [get_cells -of_objects $pin]]]} {
    continue
  }
  if {[sta::pin_sim_logic_value $pin] != "1"} {
    fail "[get_full_name $pin] is not held high in shift"
  }
}
foreach pin [get_pins -hierarchical */RESET_B] {
  set flop [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[dict exists $scan_flops $flop] && [sta::pin_sim_logic_value $pin] != "1"} {
    fail "[$flop getName] is reset by logic in shift"
  }
}

# chains, walked back from each output mux to the input pad
set lengths {}
set chain_domains {}
for {set k 0} {$k < 24} {incr k} {
  set mux [$block findInst "u_core.g_scan_out\\\[$k\\\].u_scan_out_mux.u_mux"]
  if {$mux == "NULL"} {
    fail "chain $k has no output mux"
    continue
  }
  set output [through_buffers [[$mux findITerm X] getNet]]
  set pad_ok 0
  foreach term [[[$block findBTerm "egr_data\[$k\]"] getNet] getITerms] {
    set inst [$term getInst]
    if {[string match sg13g2_IOPadOut* [[$inst getMaster] getName]] && [through_buffers [[$inst findITerm c2p] getNet]] == $output} {
      set pad_ok 1
    }
  }
  if {!$pad_ok} {
    fail "chain $k output mux does not reach egr_data\[$k\]"
  }

  set net [through_buffers [[$mux findITerm A1] getNet]]
  set length 0
  set domains {}
  set last 1
  set start ""
  while {$net != "NULL" && $length <= [dict size $scan_flops]} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      set start "undriven net [$net getName]"
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] == "sg13g2_IOPadIn"} {
      set start [[[$inst findITerm pad] getNet] getName]
      break
    }
    if {[dict exists $spare_flops $inst]} {
      fail "spare flop [$inst getName] lies on chain $k"
      set start "[$inst getName]/[[$driver getMTerm] getName]"
      break
    }
    if {![dict exists $scan_flops $inst] || [[$driver getMTerm] getName] != "Q"} {
      set start "[$inst getName]/[[$driver getMTerm] getName]"
      break
    }
    if {[dict get $scan_flops $inst] != 0} {
      fail "[$inst getName] lies on two chains or a loop"
      break
    }
    dict set scan_flops $inst [expr {$k + 1}]
    if {$last && [is_first_stage $inst]} {
      fail "chain $k ends on synchroniser stage [$inst getName]"
    }
    set last 0
    dict set domains [clock_root $inst] 1
    incr length
    set net [through_buffers [[$inst findITerm SCD] getNet]]
  }
  if {$start != "ing_data\[$k\]"} {
    fail "chain $k starts at $start, not ing_data\[$k\]"
  }
  if {[dict size $domains] != 1} {
    fail "chain $k mixes clocks [dict keys $domains]"
  }
  lappend lengths $length
  dict lappend chain_domains [lindex [dict keys $domains] 0] $k
  puts "check_chains: chain $k [dict keys $domains] $length flops"
}

# coverage, balance and domains
set unchained 0
foreach flop [dict keys $scan_flops] {
  if {[dict get $scan_flops $flop] != 0} {
    continue
  }
  if {[dict exists $used_spares $flop]} {
    fail "spare flop [$flop getName] is clocked from [dict get $used_spares $flop] but lies on no chain"
  } else {
    incr unchained
  }
}
if {$unchained > 0} {
  fail "$unchained scan flops lie on no chain"
}
if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest > 1.1 * $shortest} {
    fail "chain lengths $shortest to $longest differ by more than 10 %"
  }
  puts "check_chains: lengths $shortest to $longest"
}
foreach domain [dict keys $chain_domains] {
  puts "check_chains: [llength [dict get $chain_domains $domain]] chains on $domain"
}

# A synchroniser's first stage must feed its second stage and nothing else.
foreach flop [dict keys $scan_flops] {
  if {![is_first_stage $flop]} {
    continue
  }
  set loads [cells_fed [[$flop findITerm Q] getNet]]
  if {[dict size $loads] != 1} {
    fail "synchroniser stage [$flop getName] feeds [dict size $loads] cells"
  }
}

# Spare flops wait for a metal-only change with clock, data, scan input and scan
# enable tied low and reset held inactive by the tie cells of their cluster.
proc tied_by {term master pattern} {
  set net [$term getNet]
  if {$net == "NULL"} {
    return "unconnected"
  }
  if {[llength [$net getBTerms]] > 0} {
    return "on port net [$net getName]"
  }
  set drivers {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lappend drivers $other
    }
  }
  if {[llength $drivers] != 1} {
    return "on net [$net getName] with [llength $drivers] drivers"
  }
  set inst [[lindex $drivers 0] getInst]
  if {[[$inst getMaster] getName] != $master || ![string match $pattern [$inst getName]]} {
    return "on net [$net getName] driven by [$inst getName] ([[$inst getMaster] getName])"
  }
  return ""
}

set scan_outputs {}
for {set k 0} {$k < 24} {incr k} {
  set mux [$block findInst "u_core.g_scan_out\\\[$k\\\].u_scan_out_mux.u_mux"]
  if {$mux != "NULL"} {
    dict set scan_outputs $mux 1
  }
}
set spares_confirmed 0
foreach flop [dict keys $spare_flops] {
  set cluster spare_*
  regexp {^spare_[0-9]+} [$flop getName] cluster
  set faults 0
  foreach pin {CLK D SCD SCE RESET_B} {
    if {$pin == "RESET_B"} {
      set problem [tied_by [$flop findITerm $pin] sg13g2_tiehi ${cluster}_tiehi*]
    } else {
      set problem [tied_by [$flop findITerm $pin] sg13g2_tielo ${cluster}_tielo*]
    }
    if {$problem != ""} {
      fail "spare flop [$flop getName] $pin is $problem"
      incr faults
    }
  }
  set output [[$flop findITerm Q] getNet]
  if {$output != "NULL"} {
    foreach term [$output getITerms] {
      if {[[$term getMTerm] getName] == "SCD" || [dict exists $scan_outputs [$term getInst]]} {
        fail "spare flop [$flop getName] drives the scan path at [[$term getInst] getName]"
        incr faults
      }
    }
  }
  if {$faults == 0} {
    incr spares_confirmed
  }
}
puts "check_chains: $spares_confirmed of [dict size $spare_flops] idle spare flops tied and off the chains"
foreach flop [dict keys $used_spares] {
  set chain [dict get $scan_flops $flop]
  puts "check_chains: spare flop [$flop getName] in use, clocked from [dict get $used_spares $flop],\
    [expr {$chain > 0 ? "on chain [expr {$chain - 1}]" : "on no chain"}]"
}

foreach failure $failures {
  puts "check_chains: FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "check_chains: pass"
