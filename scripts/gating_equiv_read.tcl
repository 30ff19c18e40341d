yosys -import
source flow/settings.tcl

set side_dir $::env(EQUIV_SIDE)
set group_contexts 8
if {[info exists ::env(GROUP_CONTEXTS)]} {
  set group_contexts $::env(GROUP_CONTEXTS)
}

# kit cells and macros as black boxes
foreach lib $liberty(slow) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# sources as the side's own design.json lists them
set design_file [open $side_dir/design.json]
set design_text [read $design_file]
close $design_file
set file_list {}
set include_list {}
regexp {"files":\s*\[([^\]]*)\]} $design_text -> file_list
regexp {"inc":\s*\[([^\]]*)\]} $design_text -> include_list
set rtl_files {}
foreach {-> name} [regexp -all -inline {"([^"]+)"} $file_list] {
  lappend rtl_files $side_dir/$name
}
set include_args {}
foreach {-> name} [regexp -all -inline {"([^"]+)"} $include_list] {
  lappend include_args -I $side_dir/$name
}
if {[llength $rtl_files] == 0} {
  error "no RTL files in $side_dir/design.json"
}

read_slang --top $design -G GROUP_CONTEXTS=$group_contexts \
  --keep-hierarchy --ignore-assertions {*}$include_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Case tables stay logic, because a ROM would be a memory cell that the SAT
# model of the proof does not take.
yosys proc -norom
flatten -noscopeinfo
opt
memory
opt

write_json $side_dir/flat.json
