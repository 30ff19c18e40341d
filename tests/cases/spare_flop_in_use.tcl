source flow/settings.tcl
read_db $build_dir/stitch/$design.odb
set block [ord::get_db_block]

# With SPARE_CHAIN=0 the flop is clocked, reset and enabled but left off the chains,
# which the chain check must fail.
set in_chain 1
if {[info exists ::env(SPARE_CHAIN)]} {
  set in_chain $::env(SPARE_CHAIN)
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# first spare flop
set flop NULL
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm SCE] != "NULL"} {
    set flop $inst
    break
  }
}
if {$flop == "NULL"} {
  puts "spare_flop_in_use: no spare flop in $build_dir/stitch/$design.odb"
  exit 1
}
lassign [centre $flop] spare_x spare_y

# Nearest chain link: a flop whose Q goes straight to the next flop's SCD, so that
# the spare can be put between them.
set previous NULL
set next NULL
set best Inf
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [$inst findITerm SCD] == "NULL"} {
    continue
  }
  set output [[$inst findITerm Q] getNet]
  if {$output == "NULL"} {
    continue
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$distance >= $best} {
    continue
  }
  foreach term [$output getITerms] {
    if {[[$term getMTerm] getName] == "SCD" && ![string match spare_* [[$term getInst] getName]]} {
      set previous $inst
      set next [$term getInst]
      set best $distance
      break
    }
  }
}
if {$previous == "NULL"} {
  puts "spare_flop_in_use: no chain link with Q on the next SCD"
  exit 1
}
puts [format "spare_flop_in_use: [$flop getName] takes the clock, reset and scan enable of [$previous getName], %.0f um away" \
  [ord::dbu_to_microns $best]]

# The tie nets are dont_touch and refuse the disconnect until that is cleared.
foreach pin {CLK D SCD SCE RESET_B} {
  set term [$flop findITerm $pin]
  set tie [$term getNet]
  $tie setDoNotTouch 0
  $term disconnect
  $tie setDoNotTouch 1
}

foreach pin {CLK RESET_B SCE D} {
  [$flop findITerm $pin] connect [[$previous findITerm $pin] getNet]
}

if {$in_chain} {
  set scan_in [[$previous findITerm Q] getNet]
  set scan_out [odb::dbNet_create $block "[$flop getName]_q"]
  [$flop findITerm SCD] connect $scan_in
  [$flop findITerm Q] connect $scan_out
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect $scan_out
  puts "spare_flop_in_use: chain runs [$previous getName] -> [$flop getName] -> [$next getName]"
  set folder spare_in_use
} else {
  [$flop findITerm SCD] connect [[$flop findITerm D] getNet]
  puts "spare_flop_in_use: [$flop getName] left off the chains"
  set folder spare_unchained
}

file mkdir $build_dir/$folder
write_db $build_dir/$folder/$design.odb
