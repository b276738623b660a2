source flow/settings.tcl
set_thread_count $thread_count
foreach lib [concat $slow_libs $memory_libs] {
  read_liberty $lib
}
read_db $build_dir/scan_swap.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 feed the rows, straps on M5 to M7 spread the current, and the M8 straps are the block's
# supply pins, which the chip's M9 grid crosses
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8} {
  set strap [set [string tolower $layer]_strap]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $grid_offsets $layer] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default via arrays between M6 and M7 and between M7 and M8 are closer than the cut spacing rules allow
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078

# MACRO GRIDS
# The memories' supply pins are M4 bars across the whole macro. Each memory gets M5 straps of its own across
# them, centred between its edges with the pin clearance kept on both sides, so one grid serves either
# orientation. Memories of one width share a grid. The grids take no halo, because with one the core's straps
# stopped short of the rows beside a memory and left their rails without a via up.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_width [dict get $memory_strap width]
set strap_spacing [dict get $memory_strap spacing]
set strap_pitch [dict get $memory_strap pitch]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set masters_by_width {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend masters_by_width [$master getWidth] [$master getName]
  }
}
dict for {width names} $masters_by_width {
  set width [expr {double($width) / $dbu}]
  set span [expr {$width - 2 * $memory_pin_clearance - $pair_width}]
  set count [expr {int(floor($span / $strap_pitch + 1e-6)) + 1}]
  set offset [expr {($width - ($count - 1) * $strap_pitch - $pair_width) / 2}]
  set grid memories_[string map {. _} [format %.3f $width]]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells [lsort -unique $names] -halo {0 0}
  add_pdn_stripe -grid $grid -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset [format %.3f $offset] -number_of_straps $count
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  puts [format "Memories %s: %d M5 strap pairs, %.2f um apart from %.3f um" [lsort -unique $names] $count \
    $strap_pitch $offset]
}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
