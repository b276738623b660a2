source flow/settings.tcl
set stage [expr {[info exists ::env(EQUIV_STAGE)] ? $::env(EQUIV_STAGE) : "scan_stitch"}]
set out_dir [expr {[info exists ::env(EQUIV_INPUTS)] ? $::env(EQUIV_INPUTS) : "build/equiv/inputs"}]
file mkdir $out_dir
read_db $build_dir/$stage.odb

# NETLISTS
# Taps have no function and no Liberty, so both netlists leave them out
write_verilog -remove_cells $tap_cell $out_dir/$stage.v

# The RTL ties the scan outputs low and the layout drives them from the chains, so the copy for the proof
# drops these ports and keeps the cells behind them
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {!$removed} {
  error "$stage.odb has no scan outputs"
}
write_verilog -remove_cells $tap_cell $out_dir/${stage}_functional.v
