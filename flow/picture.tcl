source flow/settings.tcl

if {![gui::enabled]} {
  error "the pictures need the viewer started with -gui"
}

# The final database comes from a newer release than the viewer reads, so the pictures read the DEF beside it
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
read_def $build_dir/final.def

proc save_picture {path area width} {
  file delete $path
  save_image -area $area -width $width $path
  if {![file exists $path]} {
    error "no picture written to $path"
  }
}

# DIE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_centre [expr {($die_left + $die_right) / 2}]

# The viewer draws the pin markers outside the die, two hundredths of its long side deep
set marker_depth [expr {0.02 * max($die_right - $die_left, $die_top - $die_bottom)}]
set label_gap [expr {$marker_depth + 2.0}]
set label_size 10

# ROUTED PICTURE
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
set routed_area [list [expr {$die_left - $marker_depth}] [expr {$die_bottom - $marker_depth}] \
  [expr {$die_right + $marker_depth}] [expr {$die_top + $marker_depth}]]
save_picture $build_dir/layout_routed.png $routed_area 480

# MEMORIES
set memory_masters {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$instance getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set name [lindex [split [$instance getName] .] end-1]
  if {$right < $die_centre} {
    set position [list [expr {$left + 1.0}] $middle]
    set anchor "left center"
  } elseif {$left > $die_centre} {
    set position [list [expr {$right - 1.0}] $middle]
    set anchor "right center"
  } else {
    set position [list [expr {($left + $right) / 2}] $middle]
    set anchor center
  }
  add_label -position $position -anchor $anchor -color white -size $label_size $name
  gui::highlight_inst [$instance getName] 2
  lappend memory_masters $master
}

# PIN WINDOWS
# Each level's labels by edge: the text, the ports it names and its line, counted outward from the markers. A
# label stands at the middle of its ports, and labels of pins a few um apart take lines of their own.
set pin_labels {
  canceller {
    west {{tx, ring} * 0}
    east {{dl, clean} * 0}
    south {{clk, rst_n, scan} * 0}
  }
  canceller_wide {
    north {{clean, dl} * 0}
    south {
      {ring in} {ring_clk ring_rst_n node_id* ring_in_*} 0
      tx {tx_*} 0
      {ring out} {ring_out_*} 0
      {scan in} {scan_in* test_mode scan_en} 1
      {scan out} {scan_out*} 1
      {clk, rst_n} {clk rst_n} 2
    }
  }
}
if {![dict exists $pin_labels $level]} {
  error "no pin labels for level $level"
}

# The floorplan picture is picture_width pixels across the die and the side margins, and a line of labels takes
# about 16 pixels
set picture_width 600
set side_margin 24.0
set line_step [expr {16.0 * ($die_right - $die_left + 2 * $side_margin) / $picture_width}]

set label_lines {}
dict for {edge labels} [dict get $pin_labels $level] {
  dict set label_lines $edge [expr {1 + [tcl::mathfunc::max {*}[lmap {text patterns line} $labels { set line }]]}]
  foreach {text patterns line} $labels {
    # Label extent from its pins
    set low {}
    set high {}
    foreach port [$block getBTerms] {
      if {[$port getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$port getBBox]
      switch $edge {
        west { set on_edge [expr {[$box xMin] == [$die xMin]}] }
        east { set on_edge [expr {[$box xMax] == [$die xMax]}] }
        south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
        north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
      }
      set named 0
      foreach pattern $patterns {
        if {[string match $pattern [$port getName]]} {
          set named 1
        }
      }
      if {!$on_edge || !$named} {
        continue
      }
      if {$edge in {south north}} {
        lappend low [$box xMin]
        lappend high [$box xMax]
      } else {
        lappend low [$box yMin]
        lappend high [$box yMax]
      }
    }
    if {$low eq ""} {
      error "no pins of the label \"$text\" on the $edge edge"
    }
    set centre [expr {([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2.0 / $dbu}]

    # Label beyond the markers
    set offset [expr {$label_gap + $line * $line_step}]
    switch $edge {
      west {
        set position [list [expr {$die_left - $offset}] $centre]
        set anchor "right center"
      }
      east {
        set position [list [expr {$die_right + $offset}] $centre]
        set anchor "left center"
      }
      south {
        set position [list $centre [expr {$die_bottom - $offset}]]
        set anchor "top center"
      }
      north {
        set position [list $centre [expr {$die_top + $offset}]]
        set anchor "bottom center"
      }
    }
    add_label -position $position -anchor $anchor -color yellow -size $label_size $text
  }
}

# FLOORPLAN PICTURE
# The cells are drawn as a placement density map cut at one level, since their outlines fill the file with noise.
# The map counts every placed instance but pads and covers, so the memories become covers for the picture only.
foreach master [lsort -unique $memory_masters] {
  $master setType COVER
}

# Display without routing
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/Welltap" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true

# A bin of four rows fills in steps of 1.25 percent, so a cut between two steps draws every bin a fifth full or
# more in the top colour and leaves none on the bottom one
set bin [expr {4 * $row_height}]
foreach {option value} [list Taps 0 Filler 0 IO 0 GridX $bin GridY $bin ShowLegend 0 DisplayMin 19 DisplayMax 19.5 \
  ShowMin 0 Alpha 255] {
  gui::set_heatmap Placement $option $value
}
gui::set_heatmap Placement rebuild

# Room for the window labels
proc label_room {edge} {
  global label_lines label_gap line_step
  if {![dict exists $label_lines $edge]} {
    return 2.0
  }
  expr {2 * $label_gap + 2.0 + ([dict get $label_lines $edge] - 1) * $line_step}
}
set floorplan_area [list [expr {$die_left - $side_margin}] [expr {$die_bottom - [label_room south]}] \
  [expr {$die_right + $side_margin}] [expr {$die_top + [label_room north]}]]
save_picture $build_dir/layout.png $floorplan_area $picture_width
