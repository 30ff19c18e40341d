source flow/common.tcl
source flow/backend.tcl
foreach lib $liberty(fast) {
  read_liberty $lib
}
read_db $build_dir/cts_shift/$design.odb
load_rc
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc egress_hold {} {
  report_checks -path_delay min -to [get_ports {egr_data[*] egr_spe egr_j0j1 egr_par}] \
    -group_path_count 3 -format end -digits 3
  report_worst_slack -min -digits 3
}

# egress hold at the fast corner alone, as sign-off times the forwarded clock
tee -quiet -file $build_dir/cts/egress_before.rpt egress_hold
repair_timing -hold -hold_margin 0.05 -match_cell_footprint

# Repair leaves a few outputs short (RSZ-0064), so each gets delay cells in
# front of its pad, up to three, until it has the margin.
set egress_ports [get_ports {egr_data[*] egr_spe egr_j0j1 egr_par}]
foreach port $egress_ports {
  set name [string map {[ _ ] {}} [get_full_name $port]]
  set pad_input [get_pins u_pad_$name/c2p]
  for {set added 0} {$added < 3} {incr added} {
    set path [find_timing_paths -path_delay min -to $port]
    if {[llength $path] == 0 || [get_property $path slack] >= 0.05} {
      break
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_nets -of_objects $pad_input] \
      -load_pins $pad_input -buffer_name ${name}_hold -net_name ${name}_hold_net
  }
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
tee -quiet -file $build_dir/cts/egress_after.rpt egress_hold
save_stage cts
