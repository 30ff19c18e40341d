source flow/common.tcl
source flow/backend.tcl

set source_stage place
if {[info exists ::env(FLOW_CTS_SOURCE)]} {
  set source_stage $::env(FLOW_CTS_SOURCE)
}
open_corners $source_stage
load_rc
read_sdc $sdc_dir/func.sdc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build_dir/cts

# core_clk pad and its sinks
set pad [get_cells -of_objects [get_pins -of_objects [get_nets core_clk]]]
set pad [lindex [lsearch -all -inline -glob [lmap cell $pad {get_full_name $cell}] u_pad_*] 0]
set root_net [[[$block findInst $pad] findITerm p2c] getNet]
set sinks {}
foreach term [$root_net getITerms] {
  if {[$term getInst] != [$block findInst $pad]} {
    lappend sinks $term
  }
}

# trunk path
# The trunk runs straight down the gap between the two upper deskew macros to the
# middle of the channel, where the tree below it starts.
set deskew {}
foreach inst [master_insts RM_IHPSG13_2P_1024x32*] {
  lappend deskew [$inst getBBox]
}
set upper_bottom [tcl::mathfunc::max {*}[lmap box $deskew {$box yMin}]]
set lower_top [tcl::mathfunc::min {*}[lmap box $deskew {$box yMax}]]
set upper_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} \
  [lmap box $deskew {expr {[$box yMin] == $upper_bottom ? $box : [continue]}}]]
set gap_left [[lindex $upper_boxes 0] xMax]
set gap_right [[lindex $upper_boxes 1] xMin]
set trunk_x [expr {($gap_left + $gap_right) / 2}]
set trunk_bottom [expr {($upper_bottom + $lower_top) / 2}]
set core [$block getCoreArea]
set trunk_top [expr {[$core yMax] - 2 * round($row_height * 1000)}]

# Buffers stand about 250 um apart, which keeps the trunk slew near that of one
# leaf net on Metal4 and Metal5.
set trunk_master [$db findMaster sg13g2_buf_16]
set trunk_pitch [expr {250 * 1000}]
set stages [expr {int(ceil(double($trunk_top - $trunk_bottom) / $trunk_pitch)) + 1}]
set step [expr {double($trunk_top - $trunk_bottom) / ($stages - 1)}]
set site_dbu [expr {round($site_width * 1000)}]
set row_dbu [expr {round($row_height * 1000)}]
set width [$trunk_master getWidth]

proc row_at {block y} {
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  return NULL
}

set input_net $root_net
set trunk {}
for {set i 0} {$i < $stages} {incr i} {
  set y [expr {round($trunk_top - $i * $step)}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_dbu) * $row_dbu}]
  set x [expr {round($trunk_x) - $width / 2}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_dbu) * $site_dbu}]
  set row [row_at $block $y]
  set buffer [odb::dbInst_create $block $trunk_master core_clk_trunk_$i]
  $buffer setOrient [expr {$row == "NULL" ? "R0" : [$row getOrient]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  [$buffer findITerm A] connect $input_net
  if {$i == $stages - 1} {
    set output_net [odb::dbNet_create $block core_clk_tap]
  } else {
    set output_net [odb::dbNet_create $block core_clk_trunk_net_$i]
  }
  $output_net setSigType CLOCK
  [$buffer findITerm X] connect $output_net
  lappend trunk [list [$buffer getName] [um $x] [um $y]]
  set input_net $output_net
}
foreach term $sinks {
  $term disconnect
  $term connect $input_net
}
global_connect

# egr_clk driver
# The toggle register shares its output with logic through buffers from placement,
# so the pad gets a driver of its own straight from the register.
set egress_pad [$block findInst u_pad_egr_clk]
set egress_term [$egress_pad findITerm c2p]
set egress_net [$egress_term getNet]
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}
set toggle_output [net_driver $egress_net]
while {[string match sg13g2_buf_* [[[$toggle_output getInst] getMaster] getName]]} {
  set toggle_output [net_driver [[[$toggle_output getInst] findITerm A] getNet]]
}
set toggle [$toggle_output getInst]
set driver [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] egr_clk_driver]
[$driver findITerm A] connect [$toggle_output getNet]
set pad_net [odb::dbNet_create $block egr_clk_pad]
[$driver findITerm X] connect $pad_net
$egress_term disconnect
$egress_term connect $pad_net

# The toggle register is moved beside the egr_clk pad, among the egress output
# registers, so that the forwarded clock and its data leave from one corner of the tree.
set pad_box [$egress_pad getBBox]
set toggle_x [expr {[$core xMax] - 20000}]
set toggle_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
$toggle setLocation $toggle_x $toggle_y
$toggle setPlacementStatus PLACED
$driver setLocation [expr {$toggle_x + [[$toggle getMaster] getWidth]}] $toggle_y
$driver setPlacementStatus PLACED

# clock roots
set clock_nets [list core_clk_tap]
foreach port {ing_clk tck} {
  set port_pad [lindex [lsearch -all -inline -glob \
    [lmap cell [get_cells -of_objects [get_pins -of_objects [get_nets $port]]] {get_full_name $cell}] u_pad_*] 0]
  lappend clock_nets [[[[$block findInst $port_pad] findITerm p2c] getNet] getName]
}
foreach inst [master_insts sg13g2_slgcp_1] {
  lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
}

# The tree builder gives macros and clock gates a tree of their own and, from
# inner roots, does not balance it against the registers (2 ns early on the first
# pass). Their clock pins are taken off before the tree and hung one level above
# its leaves afterwards.
set detached {}
foreach name [lrange $clock_nets 0 1] {
  foreach term [[$block findNet $name] getITerms] {
    set master [[$term getInst] getMaster]
    if {[$term isInputSignal] && ([$master getType] == "BLOCK" || [string match *lgcp* [$master getName]])} {
      lappend detached $name $term
      $term disconnect
    }
  }
}

# The kit's fanout limit of 8 binds the tree, so leaves are clustered by eight.
clock_tree_synthesis -clk_nets [join $clock_nets " "] \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 \
  -apply_ndr none \
  -repair_clock_nets

proc term_distance {term inst} {
  lassign [$term getAvgXY] found x y
  set box [$inst getBBox]
  return [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
}
set hung {}
foreach {root term} $detached {
  set parents {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_$root [$inst getName]]} {
      set input_net [[$inst findITerm A] getNet]
      foreach driver [$input_net getITerms] {
        if {[$driver isOutputSignal]} {
          dict set parents [[$driver getInst] getName] 1
        }
      }
    }
  }
  set best ""
  set best_distance 0
  foreach name [dict keys $parents] {
    set inst [$block findInst $name]
    set net [[$inst findITerm X] getNet]
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    set distance [term_distance $term $inst]
    if {$best == "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  # A pin far from every such buffer gets a buffer of its own beside it, to keep
  # the long wire off the slew of the leaves.
  set net [[$best findITerm X] getNet]
  if {[um $best_distance] > 150} {
    set name [$best getName]_hang_[llength $hung]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    lassign [$term getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  $term connect $net
  lappend hung [list [[$term getInst] getName]/[[$term getMTerm] getName] [$best getName] [um $best_distance]]
}
# The builder lets the root of a small tree drive every leaf of it (16 on tck),
# over the kit's fanout limit, so such loads are split under new buffers.
set split 0
foreach net [$block getNets] {
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {[$net getSigType] != "CLOCK" || [llength $loads] <= 8} {
    continue
  }
  set driver [net_driver $net]
  if {$driver == "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set loads [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] [$net getName]_split_$first]
    set group_net [odb::dbNet_create $block [$net getName]_split_net_$first]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    lassign [[lindex $group 0] getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach term $group {
      $term disconnect
      $term connect $group_net
    }
    incr split
  }
}
# The builder also ties a few flops straight to an upper tree net, some 500 um
# from its buffer (294 ps of clock slew at the typical corner), so each such flop
# gets a buffer beside it.
set rescued 0
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {[$net getSigType] != "CLOCK" || $driver == "NULL"} {
    continue
  }
  set source [$driver getInst]
  if {![string match clkbuf_* [$source getName]] || [string match clkbuf_leaf_* [$source getName]]} {
    continue
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || ![string match sg13g2_*df* [[[$term getInst] getMaster] getName]]} {
      continue
    }
    if {[um [term_distance $term $source]] <= 100} {
      continue
    }
    set name [$source getName]_near_$rescued
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] $name]
    set local_net [odb::dbNet_create $block ${name}_net]
    $local_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $local_net
    lassign [$term getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $term disconnect
    $term connect $local_net
    incr rescued
  }
}
repair_clock_nets
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

set tree [open $build_dir/cts/tree.rpt w]
puts $tree "core_clk trunk, buffer x y (um)"
foreach entry $trunk {
  puts $tree [format "%-20s %8.2f %8.2f" {*}$entry]
}
puts $tree "tree roots: $clock_nets"
puts $tree "split buffers on clock nets over fanout 8: $split"
puts $tree "flops on upper tree nets given a buffer: $rescued"
puts $tree "macro and clock gate pins, buffer, distance (um)"
foreach entry $hung {
  puts $tree [format "%-60s %-40s %8.1f" {*}$entry]
}
close $tree
save_stage cts_tree

# repair after the tree
# The SDC is read again with the tree built, so port budgets take its latency.
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
tee -quiet -file $build_dir/cts/before_repair.rpt slack_summary

# The scan inputs stay timed in the functional mode, where the chain from each
# ing_data pad into core_clk flops reads as a 6 ns crossing and blocks repair.
# They are left to the shift session. With both corners loaded, egr_clk takes its
# slow latency against fast data and reads 7 ns of false hold, so egress hold is
# repaired in a fast-only session.
set_false_path -to [get_pins */SCD]
set_false_path -hold -to [get_ports {egr_data[*] egr_spe egr_j0j1 egr_par}]
repair_design -match_cell_footprint
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin 0.05 -match_cell_footprint
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
tee -quiet -file $build_dir/cts/after_repair.rpt slack_summary

save_stage cts_repair
