source flow/common.tcl
source flow/backend.tcl

# ECO 1, fill cells and the final views, as release 1.1's finish step makes them
set eco_dir $::env(ECO_BUILD)
define_corners slow
read_corner slow
read_db $eco_dir/eco1_antenna/$design.odb
set block [ord::get_db_block]
set out_dir $eco_dir/finish
file mkdir $out_dir

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

foreach net [$block getNets] {
  if {[$block findInst [$net getName]] != "NULL"} {
    utl::error FLW 112 "net [$net getName] has the name of an instance"
  }
}

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_power.v

set fill 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr fill
  }
}
set report [open $out_dir/finish.rpt w]
puts $report "fill cells $fill"
puts $report "instances [llength [$block getInsts]]"
close $report
