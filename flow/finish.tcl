source flow/common.tcl
source flow/backend.tcl

open_corners eco_antenna
set block [ord::get_db_block]
file mkdir $build_dir/finish

# Plain fill cells only, because the kit's decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# A net named like an instance makes the Verilog netlist unreadable.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] != "NULL"} {
    utl::error FLW 60 "net [$net getName] has the name of an instance"
  }
}

source flow/wire_junctions.tcl

save_stage finish
write_def $build_dir/finish/$design.def
write_verilog $build_dir/finish/$design.v
write_verilog -include_pwr_gnd $build_dir/finish/${design}_power.v

set fill 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr fill
  }
}
set report [open $build_dir/finish/finish.rpt w]
puts $report "fill cells $fill"
puts $report "instances [llength [$block getInsts]]"
close $report
