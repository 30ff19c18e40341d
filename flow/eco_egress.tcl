source flow/common.tcl
source flow/backend.tcl
foreach lib $liberty(fast) {
  read_liberty $lib
}
read_db $build_dir/route_detail/$design.odb
load_rc
read_spef $build_dir/route_detail/fast.spef
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
file mkdir $build_dir/eco

# egress hold at the fast corner alone
# The forwarded egr_clk takes its latency from the corner in use, so the delay
# cells that each output needs are counted here, one corner loaded, and the
# main ECO inserts that many in front of the pad.
# The count follows the latency of egr_clk_core's clock at the fast corner,
# which the routing of the tree's nets decides: 1.4 ns in release-5, where one
# to five cells served, but 2.0 ns in the first build of f1791d0
# (runs/eco-setup-2.rst), whose branch from core_clk_tree_7_0 to core_clk_balance_0 routed
# with 2.4 kOhm against 0.98, so that six cells left every output 0.27 to
# 0.52 ns short. Each cell adds about 0.09 ns at fast, and the outputs' setup
# has about 6.9 ns to spare at slow, so up to 24 may go in (the trial on that
# build asked for 11 to 14).
set hold_margin 0.08
set max_cells 24
set plan [open $build_dir/eco/egress.txt w]
foreach port [get_ports {egr_data[*] egr_spe egr_j0j1 egr_par}] {
  set name [string map {[ _ ] {}} [get_full_name $port]]
  set pad_input [get_pins u_pad_$name/c2p]
  set count 0
  while {$count < $max_cells} {
    set path [find_timing_paths -path_delay min -to $port]
    if {[llength $path] == 0 || [get_property $path slack] >= $hold_margin} {
      break
    }
    incr count
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_nets -of_objects $pad_input] \
      -load_pins $pad_input -buffer_name ${name}_hold_$count -net_name ${name}_hold_net_$count
  }
  set slack [get_property [find_timing_paths -path_delay min -to $port] slack]
  puts $plan "[get_full_name $port] $count [format %.3f $slack]"
}
close $plan
