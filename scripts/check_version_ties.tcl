source flow/settings.tcl

set odb_file $build_dir/finish/$design.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
if {[catch {read_db $odb_file} message]} {
  puts "check_version_ties: FAIL cannot read $odb_file: $message"
  exit 1
}
set block [ord::get_db_block]
lassign $tie_high high_master high_pin
lassign $tie_low low_master low_pin
set version_bits {28 29 30 31}
set max_distance 10.0
set max_depth 12
set failures {}

proc fail {text} {
  lappend ::failures $text
}

# version from the RTL
set tap_path rtl/tap.sv
if {[info exists ::env(CHECK_TAP)]} {
  set tap_path $::env(CHECK_TAP)
}
if {[catch {open $tap_path} tap_file]} {
  puts "check_version_ties: FAIL cannot read $tap_path"
  exit 1
}
set tap_text [read $tap_file]
close $tap_file
if {![regexp {IDCODE_VALUE = 32'h([0-9a-fA-F_]+);} $tap_text -> idcode_text]} {
  puts "check_version_ties: FAIL no IDCODE_VALUE in $tap_path"
  exit 1
}
set idcode [expr {"0x[string map {_ {}} $idcode_text]"}]

# Registers and pins reached from a net through combinational cells. The walk stops at
# flip-flops, macros, pads and ports.
proc reached {net} {
  set ends {}
  set queue [list $net]
  for {set depth 0} {$depth < $::max_depth && [llength $queue] > 0} {incr depth} {
    set next {}
    foreach net $queue {
      foreach port [$net getBTerms] {
        lappend ends "port [$port getName]"
      }
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[regexp {^sg13g2_s?df} [$master getName]] || ![string match CORE* [$master getType]]} {
          lappend ends "[$inst getName]/[[$term getMTerm] getName]"
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set queue $next
  }
  if {[llength $queue] > 0} {
    lappend ends "logic deeper than $::max_depth cells"
  }
  return [lsort -unique $ends]
}

# pairs by bit
foreach bit $version_bits {
  set cells($bit) {}
}
foreach inst [$block getInsts] {
  if {[regexp {u_version_bit_(\d+)\.(tie|twin)$} [$inst getName] -> bit]} {
    if {[lsearch $version_bits $bit] < 0} {
      fail "[$inst getName] is no IDCODE version bit"
      continue
    }
    lappend cells($bit) $inst
  }
}

foreach bit $version_bits {
  set names [lmap inst $cells($bit) {$inst getName}]
  set masters [lsort [lmap inst $cells($bit) {[$inst getMaster] getName}]]
  if {$masters != [lsort [list $high_master $low_master]]} {
    fail "bit $bit: cells {$names} of {$masters}, not one $high_master and one $low_master"
    continue
  }

  # the driving tie and its open twin
  set drivers {}
  foreach inst $cells($bit) {
    if {![$inst isDoNotTouch]} {
      fail "bit $bit: [$inst getName] is not dont_touch"
    }
    foreach supply {VDD VSS} {
      set term [$inst findITerm $supply]
      if {$term == "NULL" || [$term getNet] == "NULL" || [[$term getNet] getName] != $supply} {
        fail "bit $bit: [$inst getName] has no $supply"
      }
    }
    set pin [expr {[[$inst getMaster] getName] == $high_master ? $high_pin : $low_pin}]
    set net [[$inst findITerm $pin] getNet]
    if {$net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend drivers $inst $net
    }
  }
  if {[llength $drivers] != 2} {
    fail "bit $bit: [expr {[llength $drivers] / 2}] of {$names} drive a load, not one"
    continue
  }
  lassign $drivers driver net
  set twin [lindex $cells($bit) [expr {[lindex $cells($bit) 0] eq $driver}]]
  set value [expr {[[$driver getMaster] getName] == $high_master}]
  set expected [expr {($idcode >> $bit) & 1}]
  if {$value != $expected} {
    fail "bit $bit: [$driver getName] drives $value, IDCODE_VALUE has $expected"
  }
  if {![$net isDoNotTouch]} {
    fail "bit $bit: net [$net getName] is not dont_touch"
  }

  # loads: the capture input of the bit's own data_shift register alone
  set ends [reached $net]
  set capture [format {u_tap\.data_shift\\?\[%d\\?\][^/]*/D$} $bit]
  set good [expr {[llength $ends] == 1 && [regexp $capture [lindex $ends 0]]}]
  if {!$good} {
    fail "bit $bit: [$driver getName] reaches {$ends}, not data_shift\[$bit\]/D alone"
  }

  # twin beside its tie
  if {![$driver isPlaced] || ![$twin isPlaced]} {
    fail "bit $bit: [$driver getName] or [$twin getName] is not placed"
    continue
  }
  set driver_box [$driver getBBox]
  set twin_box [$twin getBBox]
  set dx [expr {abs([$driver_box xMin] + [$driver_box xMax] - [$twin_box xMin] - [$twin_box xMax]) / 2}]
  set dy [expr {abs([$driver_box yMin] + [$driver_box yMax] - [$twin_box yMin] - [$twin_box yMax]) / 2}]
  set distance [ord::dbu_to_microns [expr {$dx + $dy}]]
  if {$distance > $max_distance} {
    fail [format "bit %d: %s is %.2f um from %s, over %.1f um" $bit [$twin getName] $distance \
      [$driver getName] $max_distance]
  }
  puts [format "check_version_ties: bit %d = %d from %s (%s), open %s %.2f um away, load %s" \
    $bit $value [$driver getName] [[$driver getMaster] getName] [$twin getName] $distance [lindex $ends 0]]
}

foreach failure $failures {
  puts "check_version_ties: FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts [format "check_version_ties: pass, version %d from four kept ties in %s" \
  [expr {($idcode >> 28) & 15}] $odb_file]
