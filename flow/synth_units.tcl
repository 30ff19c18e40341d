yosys -import
source flow/settings.tcl

# The flat synthesis of flow/synth.tcl gives the chip's size, but its gates keep
# no module path. This run keeps the hierarchy so that each unit can be counted.
set synth_corner slow
set group_contexts 8
if {[info exists ::env(GROUP_CONTEXTS)]} {
  set group_contexts $::env(GROUP_CONTEXTS)
}
set buffer_cell sg13g2_buf_4
set out_dir $build_dir/synth_units_$group_contexts
file mkdir $out_dir
set rtl_files $::env(RTL_FILES)

foreach lib $liberty($synth_corner) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang --top $design -G GROUP_CONTEXTS=$group_contexts \
  --keep-hierarchy --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

synth -top $design -noabc
opt -purge

# registers
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set cell_lib [lindex $liberty($synth_corner) 0]
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# logic, with the constraints of the flat run
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $buffer_cell"
puts $constraints "set_load 6.0"
close $constraints
setundef -zero
abc -script flow/abc.script -liberty $cell_lib {*}$dont_use_args \
  -constr $out_dir/abc.constr -D 9645
opt_clean -purge

tee -q -o $out_dir/stat.rpt stat -liberty $cell_lib
tee -q -o $out_dir/stat.json stat -json
