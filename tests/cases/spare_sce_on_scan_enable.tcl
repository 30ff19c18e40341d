source flow/settings.tcl
read_db $build_dir/stitch/$design.odb
set block [ord::get_db_block]

# first spare flop and the scan enable net
set flop NULL
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm SCE] != "NULL"} {
    set flop $inst
    break
  }
}
set enable NULL
foreach net [$block getNets] {
  if {[string match $scan_enable_net [$net getName]]} {
    set enable $net
    break
  }
}
if {$flop == "NULL" || $enable == "NULL"} {
  puts "spare_sce_on_scan_enable: no spare flop or no scan enable net in $build_dir/stitch/$design.odb"
  exit 1
}

# The tie net is dont_touch and refuses the disconnect until that is cleared.
set term [$flop findITerm SCE]
[$term getNet] setDoNotTouch 0
$term disconnect
$term connect $enable
puts "spare_sce_on_scan_enable: SCE of [$flop getName] moved onto [$enable getName]"

file mkdir $build_dir/bad_spare
write_db $build_dir/bad_spare/$design.odb
