source flow/settings.tcl
set_thread_count $thread_count

if {![gui::enabled]} {
  error "the pictures need the viewer started with -gui"
}

# LAYOUT
# The placed database comes from a newer release than the viewer reads, so the review reads the DEF beside it
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
read_def $build_dir/detail_place.def
set review_dir $build_dir/review
file mkdir $review_dir

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu) - 2}] [expr {[$die yMin] / double($dbu) - 2}] \
  [expr {[$die xMax] / double($dbu) + 2}] [expr {[$die yMax] / double($dbu) + 2}]]

proc save_picture {path width} {
  global area
  file delete $path
  save_image -area $area -width $width $path
  if {![file exists $path]} {
    error "no picture written to $path"
  }
}

# GLOBAL ROUTE
# The same layers and reserve as the flow, with overflow allowed so that the map shows where it lies
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -allow_congestion -congestion_report_file $review_dir/congestion.rpt -verbose

# PICTURES
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX [expr {4 * $row_height}]
gui::set_heatmap Placement GridY [expr {4 * $row_height}]
gui::set_heatmap Placement rebuild
save_picture $review_dir/placement.png 900

gui::set_display_controls "Heat Maps/Placement Density" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
save_picture $review_dir/congestion.png 900
