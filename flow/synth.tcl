yosys -import
source flow/settings.tcl

set synth_corner slow
set group_contexts 8
if {[info exists ::env(GROUP_CONTEXTS)]} {
  set group_contexts $::env(GROUP_CONTEXTS)
}
set buffer_cell sg13g2_buf_4
set out_dir $build_dir/synth
file mkdir $out_dir
set rtl_files $::env(RTL_FILES)

# kit cells as black boxes
foreach lib $liberty($synth_corner) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang --top $design -G GROUP_CONTEXTS=$group_contexts \
  --keep-hierarchy --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# IDCODE version ties
# Each version_tie instance becomes a kept tie cell named after it (u_version_bit_31.tie),
# mapped before flatten so that opt and abc see an opaque cell, not a constant to merge.
hilomap -hicell {*}$tie_high -locell {*}$tie_low version_tie$*
setattr -set keep 1 version_tie$*/t:sg13g2_tie*
foreach path [tee -q -s result.string select -list version_tie$*/t:sg13g2_tie*] {
  lassign [split $path /] module cell
  yosys cd $module
  yosys rename $cell tie
  yosys cd
}

synth -top $design -flatten -noabc
opt -purge
yosys rename -wire

# registers
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set cell_lib [lindex $liberty($synth_corner) 0]
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# logic
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $buffer_cell"
puts $constraints "set_load 6.0"
close $constraints
setundef -zero
abc -script flow/abc.script -liberty $cell_lib {*}$dont_use_args \
  -constr $out_dir/abc.constr -D 9645
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

tee -o $out_dir/check.rpt check
check -assert -mapped
tee -q -o $out_dir/stat.rpt stat -liberty $cell_lib
tee -q -o $out_dir/stat.json stat -json

# cell count without buffers, ties, pads and macros
set stat_file [open $out_dir/stat.json]
set stat_text [read $stat_file]
close $stat_file
regexp {"num_cells_by_type":\s*\{([^\}]*)\}} $stat_text -> by_type
set logic_cells 0
set buffers 0
set ties 0
foreach {-> name count} [regexp -all -inline {"([^"]+)":\s*(\d+)} $by_type] {
  if {[string match sg13g2_buf_* $name]} {
    incr buffers $count
  } elseif {[string match sg13g2_tie* $name]} {
    incr ties $count
  } elseif {[string match sg13g2_IOPad* $name] || [string match RM_IHPSG13_* $name]} {
    continue
  } else {
    incr logic_cells $count
  }
}
set summary [open $out_dir/cells.rpt w]
puts $summary "group_contexts $group_contexts"
puts $summary "logic_cells $logic_cells"
puts $summary "buffers $buffers"
puts $summary "ties $ties"
close $summary
log "logic cells $logic_cells, buffers $buffers, ties $ties"

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
