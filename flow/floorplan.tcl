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

# Memory pins sit on M4 tracks when the macro's y is a multiple of the M4 pitch, so a macro on the north edge
# stands up to one pitch below it and one on the south edge up to one pitch above it
proc on_pin_track {y} {
  global macro_pin_pitch
  expr {$macro_pin_pitch * floor($y / $macro_pin_pitch + 1e-6)}
}

proc above_pin_track {y} {
  global macro_pin_pitch
  set track [on_pin_track $y]
  expr {$track < $y - 1e-6 ? $track + $macro_pin_pitch : $y}
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc macro_box {name} {
  set box [[find_macro *$name.*] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

set core_left $core_margin_x
set core_right [expr {$core_margin_x + $core_width}]
set core_bottom $core_margin_y
set core_top [expr {$core_margin_y + $core_height}]

# A memory's lowest pins sit one M4 pitch above its edge, where the router can't reach them within the M4
# spacing of a memory's obstruction right below. Stacked memories therefore stand apart by at least four M4
# pitches, rounded up to whole rows.
set stack_gap [expr {$row_height * ceil(4 * $macro_pin_pitch / $row_height)}]

# Each memory takes the place that the level's settings give it, in their order
foreach {name orientation x_place y_place} $macro_places {
  set inst [find_macro *$name.*]
  lassign [macro_size $inst] width height
  switch -- $x_place {
    west { set x $core_left }
    east { set x [expr {$core_right - $width}] }
    centre { set x [expr {$site_width * round(($core_left + $core_right - $width) / 2 / $site_width)}] }
    default { set x [expr {$core_left + $site_width * round($x_place / $site_width)}] }
  }
  switch -- [lindex $y_place 0] {
    south { set y [above_pin_track $core_bottom] }
    north { set y [on_pin_track [expr {$core_top - $height}]] }
    below {
      set y [on_pin_track [expr {[lindex [macro_box [lindex $y_place 1]] 1] - $stack_gap - $height}]]
    }
    between {
      set low [lindex [macro_box [lindex $y_place 1]] 3]
      set high [lindex [macro_box [lindex $y_place 2]] 1]
      set y [on_pin_track [expr {($low + $high - $height) / 2}]]
    }
    default { error "memory $name: no y place $y_place" }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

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

# The level's pin plan, edge by edge. Places along the west and east edges count from the die's south end, along
# the south and north edges from its west end.
proc between {first second} {
  upvar 1 edge edge
  lassign [macro_box $first] x0 y0 x1 y1
  lassign [macro_box $second] u0 v0 u1 v1
  if {$edge in {west east}} {
    expr {$y1 < $v0 ? ($y1 + $v0) / 2 : ($v1 + $y0) / 2}
  } else {
    expr {$x1 < $u0 ? ($x1 + $u0) / 2 : ($u1 + $x0) / 2}
  }
}

set middle [expr {$site_width * round($die_width / 2 / $site_width)}]
set row_end $middle
set sides {west left east right south bottom north top}
foreach entry $pin_plan {
  set kind [lindex $entry 0]
  set edge [lindex $entry 1]
  set side [dict get $sides $edge]
  switch -- $kind {
    window {
      lassign $entry kind edge centre span groups
      set centre [expr $centre]
      set span [expr $span]
      set share [expr {$span / [llength $groups]}]
      set low [expr {$centre - $span / 2}]
      foreach group $groups {
        set_io_pin_constraint -region $side:$low-[expr {$low + $share}] -group -order -pin_names [port_names $group]
        set low [expr {$low + $share}]
      }
    }
    row {
      lassign $entry kind edge start step group
      set at [expr $start]
      foreach port [port_names $group] {
        switch -- $edge {
          west { set location [list 0 $at] }
          east { set location [list $die_width $at] }
          south { set location [list $at 0] }
          north { set location [list $at $die_height] }
        }
        set layer [expr {$edge in {west east} ? $horizontal_pin_layer : $vertical_pin_layer}]
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $step}]
      }
      set row_end $at
    }
    region {
      lassign $entry kind edge from to group
      set_io_pin_constraint -region $side:[expr $from]-[expr $to] -group -order -pin_names [port_names $group]
    }
    default { error "pin plan: no entry kind $kind" }
  }
}

place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer

# SAVE
file mkdir $build_dir
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
