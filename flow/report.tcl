# STAGE REPORT
set report_block [ord::get_db_block]
set report_dbu [$report_block getDbUnitsPerMicron]
set flavour_count {R 0 L 0 SL 0}
set cell_count 0
set cell_area 0.0
foreach inst [$report_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $report_dbu / $report_dbu}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavour_count $flavour
  }
}
puts [format "Cells %d, area %.1f um2" $cell_count $cell_area]
dict for {flavour count} $flavour_count {
  puts [format "Vt %-3s %6d cells %5.1f%%" ${flavour}VT $count [expr {100.0 * $count / $cell_count}]]
}
puts "Setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"
puts "Hold WNS [format %.1f [sta::worst_slack -min]] ps"
