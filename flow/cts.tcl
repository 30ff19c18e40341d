source flow/common.tcl
source flow/backend.tcl
source flow/clock_tree.tcl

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
set roots [list core_clk [$block findNet core_clk_tap]]
foreach port {ing_clk tck} {
  set port_pad [lindex [lsearch -all -inline -glob \
    [lmap cell [get_cells -of_objects [get_pins -of_objects [get_nets $port]]] {get_full_name $cell}] u_pad_*] 0]
  lappend roots $port [[[$block findInst $port_pad] findITerm p2c] getNet]
}

# macros and their halos
set hard_boxes {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# clock gates beside their registers
foreach gate [master_insts sg13g2_slgcp_1] {
  set loads [net_loads [[$gate findITerm GCLK] getNet]]
  place_cell $gate {*}[centroid [lmap term $loads {term_item $term 0}]]
}

# Parasitics are estimated for clock nets only once clocks are propagated.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A gate drives its registers itself where its one size meets the slew limit,
# and otherwise a tree of its own that ends in one buffer beside it. The gate
# then counts as many stages as that tree, so that its registers end as far from
# the root as the ungated ones. Macro pins hang one level above the leaves.
set gate_trees {}
set gate_clocks {}
set ungated {}
foreach {clock net} $roots {
  set items {}
  set index 0
  foreach term [net_loads $net] {
    set inst [$term getInst]
    if {[[$inst getMaster] getName] == "sg13g2_slgcp_1"} {
      set gated [[$inst findITerm GCLK] getNet]
      set loads [net_loads $gated]
      dict set gate_clocks [$inst getName] $clock
      if {[llength $loads] <= $clock_fanout && [net_load_ff $gated] <= $gate_budget} {
        lappend items [term_item $term 1]
        dict set gate_trees [$inst getName] direct
      } else {
        set top [build_levels [lmap load $loads {term_item $load 0}] ${clock}_gate_$index 1 1]
        hang $gated $top
        lappend items [term_item $term [expr {[lindex $top 0 3] + 1}]]
        dict set gate_trees [$inst getName] "[lindex $top 0 3] levels"
      }
      incr index
    } elseif {[[$inst getMaster] getType] == "BLOCK"} {
      lappend items [term_item $term 1]
    } else {
      lappend items [term_item $term 0]
      dict lappend ungated $clock $term
    }
  }
  connect_top $net [build_levels $items ${clock}_tree 0] $clock
}
global_connect

# buffers sized to their loads, leaves first
set resized 0
foreach {clock net} $roots {
  incr resized [size_tree $net]
}
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
foreach {clock net} $roots {
  estimate_tree $net
  incr resized [repair_tree_slew $net]
}

# branch delays matched, in two rounds on fresh estimates
set balance_count 0
for {set round 0} {$round < 2} {incr round} {
  foreach {clock net} $roots {
    balance $net $clock
  }
  detailed_placement
  estimate_parasitics -placement
  foreach {clock net} $roots {
    estimate_tree $net
  }
}

set tree [open $build_dir/cts/tree.rpt w]
puts $tree "core_clk trunk, buffer x y (um)"
foreach entry $trunk {
  puts $tree [format "%-20s %8.2f %8.2f" {*}$entry]
}
puts $tree "buffers resized to their loads: $resized"
puts $tree "buffers added to match branch delays: $balance_count"
foreach {clock net} $roots {
  set sizes {}
  foreach inst [tree_cells $net] {
    dict incr sizes [[$inst getMaster] getName]
  }
  puts $tree "$clock from [$net getName]: [lsort -stride 2 $sizes]"
}
puts $tree "clock gates, gated tree"
foreach {name tree_kind} $gate_trees {
  puts $tree [format "%-60s %s" $name $tree_kind]
}
close $tree

# Each gate's registers are compared with the 32 ungated registers of its clock
# nearest to their middle, by late arrival at the slow corner.
set near_count 32
set neighbours {}
foreach {clock terms} $ungated {
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    dict lappend neighbours $clock [list $term $x $y]
  }
}
set report [open $build_dir/cts/gates.rpt w]
puts $report "late clock arrival at the slow corner (ns), placement parasitics"
puts $report "near: the $near_count ungated registers of the gate's clock nearest to its registers, within the given distance (um)"
puts $report [format "%-58s %5s %6s %6s %6s %6s %6s %6s %6s" gate flops gate min mean max within near offset]
foreach gate [master_insts sg13g2_slgcp_1] {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {$nets != {}} {
    set next {}
    foreach net $nets {
      foreach term [net_loads $net] {
        if {[string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
          lappend next [[[$term getInst] findITerm X] getNet]
        } else {
          lappend registers $term
        }
      }
    }
    set nets $next
  }
  set arrivals [lmap term $registers {late_arrival $term}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lassign [centroid [lmap term $registers {term_item $term 0}]] middle_x middle_y
  set clock [dict get $gate_clocks [$gate getName]]
  set ranked {}
  foreach entry [expr {[dict exists $neighbours $clock] ? [dict get $neighbours $clock] : {}}] {
    lassign $entry term x y
    lappend ranked [list $term [expr {abs($x - $middle_x) + abs($y - $middle_y)}]]
  }
  set ranked [lrange [lsort -integer -index 1 $ranked] 0 [expr {$near_count - 1}]]
  set near [lmap entry $ranked {late_arrival [lindex $entry 0]}]
  set radius [expr {$ranked == {} ? 0 : [lindex $ranked end 1] / 1000}]
  set near_mean [format %6s -]
  set offset [format %6s -]
  if {$near != {}} {
    set value [expr {[tcl::mathop::+ {*}$near] / [llength $near]}]
    set near_mean [format %6.3f $value]
    set offset [format %+6.3f [expr {$mean - $value}]]
  }
  puts $report [format "%-58s %5d %6.3f %6.3f %6.3f %6.3f %6d %s %s" [$gate getName] [llength $registers] \
    [late_arrival [$gate findITerm CLK]] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] \
    $radius $near_mean $offset]
}
close $report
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

# No mirroring here. The hold chains stacked at the core's west edge tie on wire
# length either way, and optimize_mirroring flipped a different few of them in
# every run, so two builds of one commit routed apart from this point.
check_placement -verbose
global_connect
estimate_parasitics -placement
tee -quiet -file $build_dir/cts/after_repair.rpt slack_summary

save_stage cts_repair
