source flow/common.tcl
source flow/backend.tcl

# One corner per run, because a timing model written with several corners
# loaded takes the delays of the first one.
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out

foreach lib $liberty($corner) {
  read_liberty $lib
}
read_db $build_dir/finish/$design.odb
load_rc
set block [ord::get_db_block]

# parasitics of the corner
set rc_factor [dict get {slow 1.12 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -cc_factor $rc_factor -gndc_factor $rc_factor
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

# functional timing model
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

if {$corner != "slow"} {
  exit
}

# views that do not depend on the corner
write_abstract_lef $out/$design.lef
write_verilog $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_power.v
write_def $out/$design.def

# pad order, counted clockwise from the west end of the north side
set die [$block getDieArea]
set pads {}
foreach inst [master_insts sg13g2_IOPad*] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list \
    north [expr {[$die yMax] - [$box yMax]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] west [expr {[$box xMin] - [$die xMin]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  switch $side {
    north { set order [list 0 $x] }
    east  { set order [list 1 [expr {-$y}]] }
    south { set order [list 2 [expr {-$x}]] }
    west  { set order [list 3 $y] }
  }
  set net ""
  set supplies {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
  if {[dict exists $supplies [[$inst getMaster] getName]]} {
    set net [dict get $supplies [[$inst getMaster] getName]]
  }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] == "pad" && [$term getNet] != "NULL"} {
      set net [[$term getNet] getName]
    }
  }
  lappend pads [list {*}$order $side [$inst getName] [[$inst getMaster] getName] $net \
    [format %.3f [um $x]] [format %.3f [um $y]]]
}
set file [open $out/pad_order.csv w]
puts $file "position,side,instance,cell,pad_net,x_um,y_um"
set position 1
foreach pad [lsort -index 0 -integer [lsort -index 1 -integer $pads]] {
  lassign $pad group key side name master net x y
  puts $file "$position,$side,$name,$master,$net,$x,$y"
  incr position
}
close $file
