source flow/common.tcl
source flow/backend.tcl

open_corners cts_repair
load_rc
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $sdc_dir/scan_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Shift paths run through the scan inputs, which the functional mode holds off,
# so their hold is repaired with the shift constraints.
tee -quiet -file $build_dir/cts/shift_before.rpt slack_summary
repair_timing -hold -hold_margin 0.05 -match_cell_footprint
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
tee -quiet -file $build_dir/cts/shift_after.rpt slack_summary
save_stage cts_shift
