source flow/settings.tcl
set_thread_count $thread_count
foreach lib [concat $slow_libs $fast_libs $memory_libs] {
  read_liberty $lib
}
read_db $build_dir/detail_place.odb
source flow/scenes.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MEMORY CLOCK GATES
# Each memory's clock pin is driven by a gate of its own. The tree builder would clock those gates on a tree of
# their own, well ahead of the flops, so the gates' clock pins are taken off before the tree is built and hung on
# the register tree afterwards. The placer leaves a gate where its enable pulls it, up to 25 um from the pin, so
# each gate is sized to drive that wire.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {!([$iterm isClocked] || [string match *clk [[$iterm getMTerm] getName]])} {
      continue
    }
    set gate ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq ""} {
      error "memory pin [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    lappend memory_clocks $gate_clock [$gate_clock getNet]
    $gate_clock disconnect
    $gate swapMaster [[ord::get_db] findMaster $memory_gate_cell]
  }
}
detailed_placement

# PORT BUFFERS
# Synthesis left a few inputs that feed gates straight from the pin, so each gets a buffer of its own beside it.
# The reset pins' synchronizer stages are plain flops, and they count as such gates too.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk ring_clk}} {
    continue
  }
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|SDFH)} [[[$iterm getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {$unbuffered} {
    set box [$bterm getBBox]
    set x [expr {min(max([$box xCenter], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax]) / double($dbu)}]
    set y [expr {min(max([$box yCenter], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax]) / double($dbu)}]
    set port_net [get_nets -of_objects [get_ports [$bterm getName]]]
    set buffer [insert_buffer -net $port_net -buffer_cell $repair_buffer -location [list $x $y] \
      -buffer_name port_buffer -net_name port_net]

    # Repair later rebuffers these nets and would put gates back on the pin, so the buffer and the pin's net
    # are left alone from here on
    set_dont_touch $buffer
    set_dont_touch $port_net
    puts "Port [$bterm getName] gets a buffer"
  }
}

# CLOCK ROOT
set die [$block getDieArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]]
set root [insert_buffer -net clk -buffer_cell $clock_root_cell -location $centre \
  -buffer_name clock_root -net_name clock_root]
set_dont_touch $root

# TREE
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_cell -sink_clustering_buffer $clock_leaf_cell \
  {*}$cts_args

# Each memory gate hangs on the net that feeds the leaf buffer nearest it, in that buffer's place, so the memory
# is clocked with the registers of that leaf
proc leaf_nets {net} {
  set leaves {}
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CKBUF)} $master]} {
      lappend leaves {*}[leaf_nets [[$inst findITerm Y] getNet]]
    } elseif {[$iterm isClocked] && [regexp {^(SDFH|DFF)} $master]} {
      set drives_register 1
    }
  }
  if {$drives_register} {
    lappend leaves $net
  }
  return $leaves
}

foreach {gate_clock net} $memory_clocks {
  set gate [$gate_clock getInst]
  lassign [$gate getLocation] x y
  set best ""
  set best_distance inf
  foreach leaf [leaf_nets $net] {
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
          set best [$driver getInst]
          set best_distance $distance
        }
      }
    }
  }
  set feed [$best findITerm A]
  if {$feed eq "NULL"} {
    set feed [$best findITerm GCLK]
  }
  $gate_clock connect [$feed getNet]
  puts [format "Memory gate %s clocked beside leaf buffer %s, %.1f um away" [$gate getName] [$best getName] \
    [expr {$best_distance / $dbu}]]
}

# REPAIR
# Port delays follow the built tree from here on
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_skew > $build_dir/cts_skew_before.rpt
repair_design
repair_timing -setup -hold -hold_margin $hold_margin

# SPARES
source flow/spare_packing.tcl

# DETAILED PLACEMENT
detailed_placement
check_placement
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

estimate_parasitics -placement
report_clock_skew > $build_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 40 -format end > $build_dir/cts_ends.rpt
report_checks -path_delay min -group_path_count 40 -format end > $build_dir/cts_hold_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $build_dir/cts_paths.rpt
source flow/scene_report.tcl
source flow/report.tcl

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
