source flow/settings.tcl
set_thread_count $thread_count
foreach lib [concat $slow_libs $fast_libs $memory_libs] {
  read_liberty $lib
}
read_db $build_dir/cts.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers

# GLOBAL ROUTE
# Without -allow_congestion an overflow stops the stage here, before detailed routing
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $build_dir/congestion.rpt

# REPAIR
estimate_parasitics -global_routing
source flow/scene_report.tcl
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 40 -format end > $build_dir/global_route_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $build_dir/global_route_paths.rpt
source flow/scene_report.tcl
source flow/report.tcl
write_db $build_dir/global_route.odb

# Detailed routing starts only from a global route whose setup is nearly met
set setup_slack [sta::worst_slack -max -scene func_slow]
if {$setup_slack < -$route_slack_limit} {
  error "setup slack at global route is [format %.1f $setup_slack] ps, beyond the limit of -$route_slack_limit ps"
}

# ANTENNAS
set antenna_count [check_antennas -report_file $build_dir/antenna_global.rpt]
puts "Antenna violations on the global routes: $antenna_count"

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

write_db $build_dir/route.odb
write_def $build_dir/route.def

# ROUTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_checks -path_delay max -group_path_count 40 -format end > $build_dir/route_ends.rpt
report_checks -path_delay min -group_path_count 40 -format end > $build_dir/route_hold_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $build_dir/route_paths.rpt
source flow/scene_report.tcl
source flow/report.tcl
