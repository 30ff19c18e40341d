source flow/common.tcl

# One mode per session, because the constraints of every read_sdc in a session
# add up, and a later mode would be written with the clocks and delays of the
# modes read before it.
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)

open_stage finish
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/${design}_$mode.sdc
