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
set hold_margin 0.08
set plan [open $build_dir/eco/egress.txt w]
foreach port [get_ports {egr_data[*] egr_spe egr_j0j1 egr_par}] {
  set name [string map {[ _ ] {}} [get_full_name $port]]
  set pad_input [get_pins u_pad_$name/c2p]
  set count 0
  while {$count < 6} {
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
