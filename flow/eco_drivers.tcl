# Repair of the nets over the slew or capacitance limit on a routed database,
# inside an incremental global route. The pads face the board and are left
# alone. Returns the names of the instances whose master changed; new buffers
# are named TAG_buffer_N, and the reports are PREFIX_*.rpt.
#
# A driver over the slew limit is first sized up, one size at a time. A net that
# is still over a limit after that, and every net over the capacitance limit
# (which is the same for every size), gets a buffer halfway between its driver
# and the centre of its loads, so that the driver and the buffer each carry
# about half of the routed wire.

# The timing reports print instance names plainly, and the database keeps the
# brackets of bus bits escaped.
proc eco_report_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# nets with a pin in the violator report
proc eco_violating_nets {report_file} {
  tee -quiet -file $report_file {report_check_types -max_slew -max_capacitance -violators}
  set nets {}
  set report [open $report_file]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line match inst_name pin_name]} {
      continue
    }
    set inst [eco_report_inst $inst_name]
    if {$inst == "NULL" || [string match u_pad_* $inst_name]} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net != "NULL" && ![$net isSpecial] && [lsearch $nets $net] < 0} {
      lappend nets $net
    }
  }
  close $report
  return $nets
}

proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc repair_drivers {prefix tag} {
  set resized {}
  foreach net [eco_violating_nets ${prefix}_violators.rpt] {
    set driver [eco_net_driver $net]
    if {$driver == "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] match family size]} {
      continue
    }
    foreach bigger {2 4 8 16} {
      set master [[ord::get_db] findMaster ${family}_$bigger]
      if {$bigger > $size && $master != "NULL"} {
        $inst swapMaster $master
        lappend resized [$inst getName]
        break
      }
    }
  }
  puts "eco drivers: sized up [llength $resized] drivers"

  set buffered 0
  foreach net [eco_violating_nets ${prefix}_violators_sized.rpt] {
    set driver [eco_net_driver $net]
    set sta_net [sta::find_net [$net getName]]
    if {$driver == "NULL" || $sta_net == "NULL"} {
      puts "eco drivers: no driver or timing net for [$net getName], left unbuffered"
      continue
    }
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr loads
      }
    }
    if {$loads == 0} {
      continue
    }
    set box [$driver getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2 + $sum_x / $loads) / 2}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2 + $sum_y / $loads) / 2}]
    incr buffered
    insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net -location [list [um $x] [um $y]] \
      -buffer_name ${tag}_buffer_$buffered -net_name ${tag}_net_$buffered
  }
  puts "eco drivers: buffered $buffered nets"
  return $resized
}
