source flow/settings.tcl
set_thread_count $thread_count
foreach lib [concat $slow_libs $fast_libs $memory_libs] {
  read_liberty $lib
}
read_db $build_dir/leakage.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source $platform_dir/setRC.tcl
read_spef $build_dir/route.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/scene_report.tcl
source flow/report.tcl

# FILL
# Plain fillers only: decap cells put in after routing can break the spacing to wires on M1
filler_placement $fill_cells
global_connect
check_placement

# TAPS
# Each cell must lie within the tap reach of a tap in its own row
set taps {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  lassign [$inst getLocation] x y
  set centre [expr {$x + [$master getWidth] / 2}]
  if {[$master getName] eq $tap_cell} {
    dict lappend taps $y $centre
  } else {
    lappend cells [list [$inst getName] $y $centre]
  }
}
set untapped 0
foreach cell $cells {
  lassign $cell name y centre
  set nearest inf
  foreach tap [expr {[dict exists $taps $y] ? [dict get $taps $y] : {}}] {
    set nearest [expr {min($nearest, abs($tap - $centre))}]
  }
  if {$nearest > $tap_reach * $dbu} {
    incr untapped
    if {$untapped <= 10} {
      puts "Cell $name is [expr {$nearest / $dbu}] um from the nearest tap in its row"
    }
  }
}
if {$untapped} {
  error "$untapped cells lie beyond $tap_reach um of a tap in their row"
}
puts "Taps: every one of [llength $cells] cells lies within $tap_reach um of a tap in its row"

# CHECKS
set antenna_count [check_antennas -report_file $build_dir/antenna_final.rpt]
puts "Antenna violations: $antenna_count"

# SAVE
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/final.v
