source flow/common.tcl
source flow/backend.tcl

# First half of the scan-in ECO, in the functional session: every scan data
# input fed from an input port whose functional setup slack at the slow corner
# is under the margin. In func and mbist these paths are bounded by the
# set_max_delay of the ingress crossing after the pins' 12.5 ns budget, while
# the shift-mode hold repair (cts and eco_shift stages) lengthened them with
# delay cells against the core clock's insertion delay, which the clock gates'
# deeper trees raised. The second half (eco_scan_in.tcl) shortens those delay
# chains in the shift session, where their hold is seen.
open_corners eco_setup_2
load_rc
read_spef -corner slow $build_dir/eco_setup_2/slow.spef
read_spef -corner fast $build_dir/eco_setup_2/fast.spef
file mkdir $build_dir/eco_scan_in
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
tee -quiet -file $build_dir/eco_scan_in/func_before.rpt slack_summary

set setup_margin 0.2
set out [open $build_dir/eco_scan_in/endpoints.txt w]
set count 0
foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -corner slow \
                    -group_path_count 10000 -endpoint_path_count 1 -slack_max $setup_margin] {
  set pin [$path_end pin]
  if {[catch {get_property $pin lib_pin_name} lib_pin] || $lib_pin != "SCD"} {
    continue
  }
  puts $out [format "%s %.4f" [get_full_name $pin] [expr {[$path_end slack] * 1e9}]]
  puts [format "scan input under the margin: %s %.3f ns" [get_full_name $pin] [expr {[$path_end slack] * 1e9}]]
  incr count
}
close $out
puts "scan inputs under $setup_margin ns of functional setup: $count"
