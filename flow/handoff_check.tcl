source flow/common.tcl

# One mode and one corner per run. A session holds one set of constraints, and
# with both corners loaded the fast hold check of the egress ports takes the
# slow latency of egr_clk, which is generated on its own output port. The LEF
# and the timing models are read in the func runs.
set views $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set report [open $views/readback_${mode}_$corner.rpt w]

proc result {line} {
  puts $::report $line
  puts $line
}

# lines that every mode would repeat go to the report from the func run alone
proc once {line} {
  if {$::mode == "func"} {
    result $line
  } else {
    puts $line
  }
}

proc fail {line} {
  result "FAIL $line"
  close $::report
  utl::error FLW 20 $line
}

# run a command with its messages kept, and stop on an error or a warning
proc checked {what command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} message]
  set log [sta::redirect_string_end]
  if {$code} {
    regexp -line {^.*ERROR.*$} $log message
    fail "$what: $message"
  }
  if {[regexp -line {^.*(Error|ERROR|Warning|WARNING).*$} $log problem]} {
    fail "$what: $problem"
  }
  return $log
}

proc die_size {def_file} {
  set file [open $def_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      continue
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      close $file
      return [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
    }
  }
  close $file
  fail "no DIEAREA in $def_file"
}

# kit views
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
define_corners $corner
read_corner $corner

# netlist
read_verilog $views/$design.v
link_design $design
set block [ord::get_db_block]
set ports [get_ports *]
set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}

# Masters with no signal pin, and the pad fillers and bond pad covers, are
# physical only and have no timing view.
set physical {}
dict for {name count} $masters {
  if {[get_lib_cells -quiet */$name] != ""} {
    continue
  }
  set master [[ord::get_db] findMaster $name]
  set signals [lsearch -all -inline [lmap term [$master getMTerms] {$term getSigType}] SIGNAL]
  if {[llength $signals] == 0 || [string match *SPACER* [$master getType]] || [$master getType] == "COVER"} {
    lappend physical $name
  } else {
    fail "netlist: $count instances of $name have no $corner Liberty cell"
  }
}
once [format "netlist %s.v at %s: %d instances of %d masters, %d ports, linked (%d masters physical only: %s)" \
  $design $corner [llength [$block getInsts]] [dict size $masters] [llength $ports] [llength $physical] \
  [join [lsort $physical] " "]]

# parasitics
set spef $views/${design}_$corner.spef
checked "spef $corner" {read_spef $spef}
set annotation [checked "spef $corner" {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "spef $corner: no annotation report"
}
if {$partial > 0} {
  fail "spef $corner: $partial partially annotated drivers"
}

# Floating outputs (clock tree dummy loads, the deskew macros' port A data)
# and the port nets, which run inside the pad cell and its bond pad, carry no
# extracted wire.
set unloaded 0
set port_nets 0
set listing ""
regexp {unannotated drivers\.(.*)Found} $annotation -> listing
foreach name [string trim $listing] {
  set pin [get_pins -quiet $name]
  if {$pin == ""} {
    get_ports $name
    incr port_nets
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net == "" || $net == "NULL"} {
    incr unloaded
  } elseif {[get_ports -quiet -of_objects $net] != ""} {
    incr port_nets
  } elseif {[llength [get_pins -quiet -of_objects $net]] <= 1} {
    incr unloaded
  } else {
    fail "spef $corner: net [get_name $net] driven by $name is not annotated"
  }
}
once [format "spef %s: every net with a load annotated; %d floating outputs and %d port nets without wire" \
  [file tail $spef] $unloaded $port_nets]

# constraints of the mode, with a timing report as a sanity figure
set sdc $views/${design}_$mode.sdc
checked "sdc $mode" {read_sdc $sdc}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $clocks] == 0} {
  fail "sdc $mode: no clock"
}
# The views come from a database whose timing was met in every mode and
# corner, so a violation here means that a view does not match it.
set slacks {}
foreach check [expr {$corner == "slow" ? {max min} : {min}}] {
  lappend slacks [dict get {max setup min hold} $check] [format %.3f [sta::worst_slack -$check]]
}
set line [format "sdc %s at %s: clocks %s; worst slack %s ns" [file tail $sdc] $corner $clocks [join $slacks " "]]
foreach {check slack} $slacks {
  if {$slack < 0} {
    fail $line
  }
}
result $line

if {$mode != "func"} {
  close $report
  exit
}

# abstract beside the technology LEF
set die [die_size $views/$design.def]
checked "lef" {read_lef $views/$design.lef}
set abstract [[ord::get_db] findMaster $design]
if {$abstract == "NULL"} {
  fail "lef: no macro $design"
}
set size [list [um [$abstract getWidth]] [um [$abstract getHeight]]]
foreach length $size expected $die {
  if {abs($length - $expected) > 0.001} {
    fail "lef: macro $design is [join $size " x "] um, the die [join $die " x "] um"
  }
}
set signal_pins 0
set supplies {}
foreach term [$abstract getMTerms] {
  if {[llength [$term getMPins]] == 0} {
    fail "lef: pin [$term getName] has no shape"
  }
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getName]
    continue
  }
  set port [get_ports -quiet [$term getName]]
  if {$port == ""} {
    fail "lef: pin [$term getName] is no port of the netlist"
  }
  set direction [dict get {INPUT input OUTPUT output INOUT bidirect} [$term getIoType]]
  if {$direction != [get_property $port direction]} {
    fail "lef: pin [$term getName] is $direction"
  }
  incr signal_pins
}
if {$signal_pins != [llength $ports]} {
  fail "lef: $signal_pins signal pins against [llength $ports] netlist ports"
}
if {$corner == "slow"} {
  result [format "lef %s on %s: macro %s %.2f x %.2f um as the die, %d signal pins as the netlist ports, supplies %s" \
    [file tail $views/$design.lef] [file tail $tech_lef] $design {*}$size $signal_pins [lsort $supplies]]
}

# timing model, whose supplies come as plain input pins
set model $views/${design}_$corner.lib
sta::redirect_string_begin
set code [catch {read_liberty $model} message]
set log [sta::redirect_string_end]
if {$code} {
  regexp -line {^.*ERROR.*$} $log message
  fail "liberty $corner: $message"
}
set warnings [regexp -all -line -nocase {^.*warning.*$} $log]
set cell [get_lib_cells -quiet ${design}_$corner/$design]
if {$cell == ""} {
  fail "liberty $corner: no cell $design in [file tail $model]"
}
set pins {}
set buses {}
foreach pin [get_lib_pins -quiet ${design}_$corner/$design/*] {
  set name [get_name $pin]
  if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
    dict set buses $bus 1
  }
  lappend pins $name $pin
}
set pin_names {}
foreach name [dict keys $pins] {
  if {![dict exists $buses $name]} {
    lappend pin_names $name
  }
}
set pin_names [lsort $pin_names]
set expected [lsort [concat [lmap port $ports {get_name $port}] $supplies]]
if {$pin_names != $expected} {
  fail "liberty $corner: pins $pin_names, expected $expected"
}
foreach port $ports {
  set pin [dict get $pins [get_name $port]]
  if {[get_property $pin direction] != [get_property $port direction]} {
    fail "liberty $corner: pin [get_name $pin] is [get_property $pin direction]"
  }
}
result [format "liberty %s: cell %s with %d pins (%d ports, %d supplies), as the netlist; %d reader warnings" \
  [file tail $model] $design [llength $pin_names] [llength $ports] [llength $supplies] $warnings]
close $report
