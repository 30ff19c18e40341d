yosys -import
source flow/settings.tcl

set out_dir $::env(EQUIV_BUILD)
set test_mode u_core.test_mode

foreach lib $liberty(slow) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

foreach side {gold gate} {
  read_json $out_dir/${side}_model.json
  yosys rename $design $side
}

# Enables become hold multiplexers, which read a register through its matched
# name, so that two steps of equiv_simple reach from one register to the next.
dffunmap
async2sync
opt_clean

# The proof covers func and mbist, where the TAP holds test_mode at 0. Each side
# must show that every gate's test enable is 0 then, or the model of a gate as a
# load enable alone would not hold.
foreach side {gold gate} {
  select -set cone $side/w:clock_gate_test_enable {%ci*:-$dff}
  sat -ignore_unknown_cells -set $test_mode 0 -prove clock_gate_test_enable 0 -verify @cone
  setattr -unset keep $side/w:clock_gate_test_enable
  yosys rename -hide $side/w:clock_gate_test_enable
}

# The wrappers' own test enable wires differ by design (test_mode in release 1.0,
# the scan enable now) and are 0 on both sides by the proof above.
foreach side {gold gate} {
  yosys rename -hide $side/w:*.test_enable
}
opt_clean

equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
tee -q -o $out_dir/status_simple.rpt equiv_status
equiv_induct -ignore-unknown-cells
tee -o $out_dir/status.rpt equiv_status
equiv_status -assert

# figures of the proof
set report_file [open $out_dir/status.rpt]
set report_text [read $report_file]
close $report_file
set simple_file [open $out_dir/status_simple.rpt]
set simple_text [read $simple_file]
close $simple_file
regexp {Found (\d+) \$equiv cells} $report_text -> total
regexp {(\d+) are proven} $simple_text -> by_simple
if {$total == 0} {
  error "no \$equiv cell: gold and gate share no signal name"
}
set summary [open $out_dir/summary.txt w]
puts $summary "equiv_cells $total"
puts $summary "proven_by_equiv_simple $by_simple"
puts $summary "proven_by_equiv_induct [expr {$total - $by_simple}]"
close $summary
log "gating equivalence: $total \$equiv cells proven, $by_simple by equiv_simple"
