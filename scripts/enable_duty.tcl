yosys -import
source flow/settings.tcl

set out_dir $::env(DUTY_BUILD)
file mkdir $out_dir

# kit cells and macros as black boxes
foreach lib $liberty(typ) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang --top $design --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# register transfer level only, no mapping
yosys proc
yosys memory -nomap
yosys memory_map
opt_expr
opt_clean

# An element written by a variable index comes out of the frontend as a bitwise mux over
# the whole array, which opt_dff cannot follow. Splitting it into one mux per bit lets
# each element keep its own enable.
techmap -map scripts/split_bwmux.v t:\$bwmux
techmap t:\$demux

# Undefined mux inputs are taken as the other input, as synthesis does, or a path
# through them hides the hold.
opt_expr -mux_undef
opt_muxtree
opt_merge
opt_clean

# Synchronous resets stay in the data path (-nosdff), so that each enable found is the
# whole load condition and not the turn alone.
opt_dff -nosdff
opt_clean

tee -q -o $out_dir/registers.stat stat
write_json $out_dir/registers.json
