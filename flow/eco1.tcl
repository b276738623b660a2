source flow/settings.tcl
set_thread_count $thread_count
foreach lib [concat $slow_libs $fast_libs $memory_libs] {
  read_liberty $lib
}
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
source flow/scenes.tcl
source $platform_dir/setRC.tcl
read_spef $::env(ECO_START_SPEF)
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# BEFORE
source flow/scene_report.tcl

# START
# Every start cell and net is recorded with its placement status and dont_touch flag, so that the stage can hold
# them and give them back as they were
set start_status {}
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch] [$inst getLocation] \
    [$inst getOrient]]
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] [$net isDoNotTouch]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# EDITS
# Each line of the edit file creates a cell, joins one of its pins to a new net, an instance pin's net or a port's
# net, or moves a register's D pin to a new cone
proc edit_net {kind args} {
  global block
  switch $kind {
    net {
      set name [lindex $args 0]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    pin {
      lassign $args name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "the layout has no instance $name"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "the pin $name/$pin has no net"
      }
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} {
        error "the layout has no port [lindex $args 0]"
      }
      set net [$bterm getNet]
    }
    default {
      error "unknown net reference $kind"
    }
  }
  return $net
}

global_route -start_incremental

set edits [open $build_dir/edits.txt]
set added {}
set old_nets {}
foreach line [split [read $edits] "\n"] {
  if {$line eq ""} {
    continue
  }
  set arguments [lassign $line action]
  switch $action {
    cell {
      lassign $arguments name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no master $master_name"
      }
      odb::dbInst_create $block $master $name
      dict set added $name $master_name
    }
    connect {
      set arguments [lassign $arguments name pin]
      set net [edit_net {*}$arguments]
      [[$block findInst $name] findITerm $pin] connect $net
      touch $net
    }
    reconnect {
      set arguments [lassign $arguments name pin]
      set iterm [[$block findInst $name] findITerm $pin]
      set old [$iterm getNet]
      touch $old
      lappend old_nets $old
      $iterm disconnect
      set net [edit_net {*}$arguments]
      $iterm connect $net
      touch $net
    }
    default {
      error "unknown edit $action"
    }
  }
}
close $edits
global_connect
puts "ECO: [dict size $added] cells added"

# SWEEP
# Gates that drive nothing any more go, back from the old D nets, up to registers, ports, macros, clock cells and
# cells under dont_touch
proc is_kept {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$inst isDoNotTouch]
      || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    return 1
  }
  if {[$master isSequential] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc is_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

set removed {}
set work {}
foreach net $old_nets {
  if {[is_unread $net]} {
    lappend work [net_driver $net]
  }
}
while {[llength $work] > 0} {
  set work [lassign $work name]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [is_kept $inst]} {
    continue
  }
  set outputs {}
  set inputs {}
  set dead 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
      if {![is_unread $net]} {
        set dead 0
      }
    } else {
      lappend inputs $net
    }
  }
  if {!$dead} {
    continue
  }
  dict set removed [$inst getName] [[$inst getMaster] getName]
  odb::dbInst_destroy $inst
  foreach net $outputs {
    dict unset touched [$net getName]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach net [lsort -unique $inputs] {
    touch $net
    if {[is_unread $net]} {
      lappend work [net_driver $net]
    }
  }
}
foreach name [dict keys $touched] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched $name
  }
}
puts "ECO: [dict size $removed] cells removed"

# PLACE
# New cells are spread by a net model in which each net pulls its pins together with a weight of one over its
# other pins, start cells fixed. A reset or enable net with hundreds of loads then hardly pulls, and each cone
# gathers between the registers it reads and the ones it feeds. The cells are then legalised into free sites
# while every start cell is locked.
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc spread {names} {
  global block start_status
  set links {}
  set position {}
  foreach name $names {
    set inst [$block findInst $name]
    set fixed_x 0.0
    set fixed_y 0.0
    set fixed_weight 0.0
    set movable {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set others {}
      foreach other [$net getITerms] {
        set neighbour [[$other getInst] getName]
        if {$neighbour ne $name} {
          lappend others $neighbour
        }
      }
      if {[llength $others] == 0} {
        continue
      }
      set weight [expr {1.0 / [llength $others]}]
      foreach neighbour $others {
        if {[dict exists $start_status $neighbour]} {
          lassign [inst_centre [$block findInst $neighbour]] x y
          set fixed_x [expr {$fixed_x + $weight * $x}]
          set fixed_y [expr {$fixed_y + $weight * $y}]
          set fixed_weight [expr {$fixed_weight + $weight}]
        } else {
          lappend movable $neighbour $weight
        }
      }
    }
    dict set links $name [list $fixed_x $fixed_y $fixed_weight $movable]
    if {$fixed_weight > 0} {
      dict set position $name [list [expr {$fixed_x / $fixed_weight}] [expr {$fixed_y / $fixed_weight}]]
    }
  }
  if {[dict size $position] == 0} {
    error "the new cells join no placed cell"
  }
  set centre_x 0.0
  set centre_y 0.0
  dict for {name location} $position {
    set centre_x [expr {$centre_x + [lindex $location 0] / [dict size $position]}]
    set centre_y [expr {$centre_y + [lindex $location 1] / [dict size $position]}]
  }
  foreach name $names {
    if {![dict exists $position $name]} {
      dict set position $name [list $centre_x $centre_y]
    }
  }
  for {set pass 0} {$pass < 200} {incr pass} {
    foreach name $names {
      lassign [dict get $links $name] sum_x sum_y total movable
      foreach {neighbour weight} $movable {
        if {[dict exists $position $neighbour]} {
          lassign [dict get $position $neighbour] x y
          set sum_x [expr {$sum_x + $weight * $x}]
          set sum_y [expr {$sum_y + $weight * $y}]
          set total [expr {$total + $weight}]
        }
      }
      if {$total > 0} {
        dict set position $name [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
      }
    }
  }
  dict for {name location} $position {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    lassign $location x y
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
  }
}
spread [dict keys $added]

# LEAF BUFFERS
# A start net that the new cones read far from its driver gets a buffer of its own beside the driver, which
# then drives the new loads. The start net's own loads keep their timing: the reset net joined straight to its
# far new loads slowed the whole reset tree by 70 ps.
set leaf_distance [expr {20 * $dbu}]
set leaf_buffers 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $start_nets $name]} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[dict exists $added $inst_name]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0 || ![dict exists $start_status [$driver getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [inst_centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x / [llength $loads]}]
    set sum_y [expr {$sum_y + $y / [llength $loads]}]
  }
  lassign [inst_centre $driver] driver_x driver_y
  if {abs($sum_x - $driver_x) + abs($sum_y - $driver_y) <= $leaf_distance} {
    continue
  }
  set buffer_name eco1_leaf_buffer_[incr leaf_buffers]
  set buffer [odb::dbInst_create $block [$db findMaster $repair_buffer] $buffer_name]
  set buffered [odb::dbNet_create $block eco1_leaf_net_$leaf_buffers]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  dict set added $buffer_name $repair_buffer
  touch $buffered
  puts [format "ECO: %s buffers %d new loads of %s, %.1f um from its driver %s" $buffer_name [llength $loads] \
    $name [expr {(abs($sum_x - $driver_x) + abs($sum_y - $driver_y)) / $dbu}] [$driver getName]]
}
global_connect

proc hold_start {status} {
  dict for {name state} $::start_status {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [lindex $state 0] ni {NONE UNPLACED}} {
      $inst setPlacementStatus $status
    }
  }
}

proc release_start {} {
  dict for {name state} $::start_status {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [lindex $state 0] ni {NONE UNPLACED}} {
      $inst setPlacementStatus [lindex $state 0]
    }
  }
}

proc place_new {} {
  hold_start LOCKED
  detailed_placement
  release_start
  check_placement
}
place_new

# Each net whose pins changed loses its wire and is routed again
set rerouted {}
proc drop_wires {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set ::rerouted $name 1
  }
}
drop_wires [dict keys $touched]
global_route -end_incremental

# ROUTE AND REPAIR
# Each round routes the changed nets, extracts and times the block. Start cells and the nets that the change
# left alone are then held under dont_touch, so that repair buffers and sizes only the new cells and the nets
# they join, and the round ends once repair changes nothing. The rest of the block met timing before the change.
proc hold_untouched {flag} {
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[dict exists $::start_nets $name] && ![dict exists $::touched $name]} {
      $net setDoNotTouch [expr {$flag || [dict get $::start_nets $name]}]
    }
  }
  dict for {name state} $::start_status {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch [expr {$flag || [lindex $state 1]}]
    }
  }
}

proc net_state {} {
  set state {}
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![dict exists $::start_nets $name] || [dict exists $::touched $name]} {
      dict set state $name [net_pins $net]
    }
  }
  return $state
}

proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_status $name]} {
      dict set state $name [[$inst getMaster] getName]
    }
  }
  return $state
}

set max_rounds 3
for {set round 1} {1} {incr round} {
  detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/final.spef
  read_spef $build_dir/final.spef
  puts "ECO: round $round routed"
  source flow/scene_report.tcl
  if {$round > $max_rounds} {
    break
  }

  set nets_before [net_state]
  set cells_before [cell_state]
  global_route -start_incremental
  hold_untouched 1
  repair_design
  repair_timing -setup -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
  hold_untouched 0
  set cells_after [cell_state]
  foreach {name master} $cells_after {
    dict set added $name $master
  }
  place_new
  set repaired {}
  dict for {name state} [net_state] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $state} {
      lappend repaired $name
      dict set touched $name 1
    }
  }
  drop_wires $repaired
  global_route -end_incremental
  puts "ECO: round $round repair changed [llength $repaired] nets, [dict size $cells_after] new cells"
  if {[llength $repaired] == 0 && $cells_after eq $cells_before} {
    break
  }
}
foreach name [dict keys $touched] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched $name
  }
}

# ROUTED TIMING
report_checks -path_delay max -group_path_count 40 -format end > $build_dir/eco_ends.rpt
report_checks -path_delay min -group_path_count 40 -format end > $build_dir/eco_hold_ends.rpt
report_checks -path_delay max -through [get_nets [dict keys $touched]] -group_path_count 10 \
  -fields {fanout cap slew} > $build_dir/eco_paths.rpt
report_checks -path_delay min -through [get_nets [dict keys $touched]] -group_path_count 10 \
  -fields {fanout cap slew} > $build_dir/eco_hold_paths.rpt
source flow/report.tcl

# CHECKS
set report [open $build_dir/route_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "Router DRC violations: $drc_count"
set antenna_count [check_antennas -report_file $build_dir/antenna_final.rpt]
puts "Antenna violations: $antenna_count"

# FILL
filler_placement $fill_cells
global_connect
check_placement

# CHANGES
set changes [open $build_dir/changes.rpt w]
set masters_added {}
set added_count 0
dict for {name master} $added {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set master [[$inst getMaster] getName]
    dict incr masters_added $master
    incr added_count
    puts $changes "added $name $master"
  }
}
set masters_removed {}
dict for {name master} $removed {
  dict incr masters_removed $master
  puts $changes "removed $name $master"
}
set resized 0
set moved 0
dict for {name master} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    puts $changes "resized $name $master [[$inst getMaster] getName]"
  }
  lassign [dict get $start_status $name] status dont_touch location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
    incr moved
    puts $changes "moved $name"
  }
}
foreach name [lsort [dict keys $rerouted]] {
  puts $changes "rerouted $name"
}
close $changes
if {$moved > 0} {
  error "$moved start cells moved or changed their placement status; see $build_dir/changes.rpt"
}
puts "ECO: $added_count cells added, [dict size $removed] removed, $resized start cells resized, \
[dict size $rerouted] nets rerouted"
dict for {master count} $masters_added {
  puts "ECO: added $count $master"
}
dict for {master count} $masters_removed {
  puts "ECO: removed $count $master"
}

# SAVE
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/final.v
