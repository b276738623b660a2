source flow/settings.tcl
set_thread_count $thread_count
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/$design.v"}]

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $memory_libs] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc constraints/canceller_func.sdc
source $platform_dir/setRC.tcl

# CORE SIZE
# The core is the frozen outline of the settings; the utilization it gives the netlist is reported, and the
# floorplan check holds it to the starting utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "Core %.3f x %.3f um holds %.0f um2 of cells and %.0f um2 of memories at %.1f%% utilization" \
  $core_width $core_height $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Memory pins sit on M4 tracks when the macro's y is a multiple of the M4 pitch, so a macro under the north
# edge stands up to one pitch below it
proc on_pin_track {y} {
  global macro_pin_pitch
  expr {$macro_pin_pitch * floor($y / $macro_pin_pitch + 1e-6)}
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

set core_left $core_margin_x
set core_right [expr {$core_margin_x + $core_width}]
set core_bottom $core_margin_y
set core_top [expr {$core_margin_y + $core_height}]

# A memory's lowest pins sit one M4 pitch above its edge, where the router can't reach them within the M4
# spacing of a memory's obstruction right below. Stacked memories therefore stand apart by at least four M4
# pitches, rounded up to whole rows.
set stack_gap [expr {$row_height * ceil(4 * $macro_pin_pitch / $row_height)}]

# Each column stands flush on its core edge with the pins toward the centre: the west column mirrored, the east
# one as drawn. The capture memory takes the south corner, the factor banks stack down from the north corner,
# and the gap between them is the pin window.
foreach {column orientation} [list $west_column MY $east_column R0] {
  set below [lrange $column 0 [expr {[lsearch $column window] - 1}]]
  set above [lrange $column [expr {[lsearch $column window] + 1}] end]

  set y $core_bottom
  foreach name $below {
    set inst [find_macro *$name.*]
    lassign [macro_size $inst] width height
    set x [expr {$orientation eq "MY" ? $core_left : $core_right - $width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set y [expr {$y + $height}]
  }
  set window_bottom($orientation) $y

  set y $core_top
  set gap 0.0
  foreach name [lreverse $above] {
    set inst [find_macro *$name.*]
    lassign [macro_size $inst] width height
    set y [on_pin_track [expr {$y - $gap - $height}]]
    set x [expr {$orientation eq "MY" ? $core_left : $core_right - $width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set gap $stack_gap
  }
  set window_top($orientation) $y
}

# The row memory sits flush on the north edge in the middle, with its pins toward the solver below and west of it
set inst [find_macro *$north_centre.*]
lassign [macro_size $inst] width height
set x [expr {$site_width * round(($core_left + $core_right - $width) / 2 / $site_width)}]
place_macro -macro_name [$inst getName] -location [list $x [on_pin_track [expr {$core_top - $height}]]] -orientation R0 -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# KEEP-OUTS
# A blockage of the halo's width around each memory keeps cells off its pins and edges from global placement on,
# and the rows are cut to the same halo below
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set region [list \
    [expr {max($core_left, double([$box xMin]) / $dbu - $macro_halo)}] \
    [expr {max($core_bottom, double([$box yMin]) / $dbu - $macro_halo)}] \
    [expr {min($core_right, double([$box xMax]) / $dbu + $macro_halo)}] \
    [expr {min($core_top, double([$box yMax]) / $dbu + $macro_halo)}]]
  create_blockage -region $region -inst [$inst getName]
}

# ROWS AND TAPS
# Macros sit on the core's corners and edges, so the rows are cut only by the halo and no short row is left
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  }
  return $names
}

# Each long edge keeps its interfaces in a window centred between its memories, one share of it for each group
foreach {edge groups orientation} [list left $west_ports MY right $east_ports R0] {
  set middle [expr {($window_bottom($orientation) + $window_top($orientation)) / 2}]
  set share [expr {$pin_window / [llength $groups]}]
  set low [expr {$middle - $pin_window / 2}]
  foreach group $groups {
    set_io_pin_constraint -region $edge:$low-[expr {$low + $share}] -group -order -pin_names [port_names $group]
    set low [expr {$low + $share}]
  }
}

# The compute clock and reset enter at the middle of the south edge, where the tree is rooted, with the scan
# inputs and test controls to the west of them and the scan outputs to the east
lassign $south_ports test_in centre test_out
set middle [expr {$site_width * round($die_width / 2 / $site_width)}]
set x $middle
foreach port [port_names $centre] {
  place_pin -pin_name $port -layer $vertical_pin_layer -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + 1.0}]
}
set_io_pin_constraint -region bottom:[expr {$middle - $south_pin_span}]-[expr {$middle - 1}] -group -order \
  -pin_names [port_names $test_in]
set_io_pin_constraint -region bottom:[expr {$x + 1}]-[expr {$x + $south_pin_span}] -group -order \
  -pin_names [port_names $test_out]

place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer

# SAVE
file mkdir $build_dir
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
