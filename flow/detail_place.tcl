source flow/settings.tcl
set_thread_count $thread_count
foreach lib [concat $slow_libs $memory_libs] {
  read_liberty $lib
}
read_db $build_dir/spares.odb
read_sdc constraints/canceller_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement

# The spares and their tie cells keep their legal sites from here on, since later placements and repairs leave
# FIRM cells where they are. They get no dont_touch, which would stop the clock tree builder at a spare flop.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 40 -format end > $build_dir/detail_place_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $build_dir/detail_place_paths.rpt
source flow/report.tcl

write_db $build_dir/detail_place.odb
write_def $build_dir/detail_place.def
