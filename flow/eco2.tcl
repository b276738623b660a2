source flow/settings.tcl
set_thread_count $thread_count
foreach lib [concat $slow_libs $fast_libs $memory_libs] {
  read_liberty $lib
}
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
source flow/scenes.tcl
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set block [ord::get_db_block]

# START
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

proc read_rows {path} {
  set rows {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend rows [regexp -all -inline {\S+} $line]
  }
  close $handle
  return $rows
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $name
  }
  return $net
}

# USED SPARES
# A spare's input leaves its own tie net. A tie whose net keeps no load stays in place on that net, since a cell
# with no net at all would read as removed in the netlist.
set touched {}
set new_nets {}
set freed_ties {}
set spares [read_rows $::env(ECO_SPARES)]
foreach row $spares {
  set pairs [lassign $row name function]
  if {![string match spare_* $name]} {
    error "$name in the spare list is not a spare cell"
  }
  set inst [find_inst $name]
  foreach pair $pairs {
    lassign [split $pair =] pin net_name
    set iterm [find_iterm $inst $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$iterm isOutputSignal]} {
        error "$name/$pin already drives [$old getName]"
      }
      set tie [lsearch -inline -glob [lmap other [$old getITerms] { [[$other getInst] getMaster] getName }] TIE*]
      if {$tie eq ""} {
        error "$name/$pin is on [$old getName], which is not a tie net"
      }
      $iterm disconnect
      dict set freed_ties [$old getName] 1
    }
    $iterm connect [net_of $net_name]
    dict set touched $net_name 1
  }
}
set tie_count 0
foreach name [dict keys $freed_ties] {
  if {[llength [[$block findNet $name] getITerms]] == 1} {
    incr tie_count
  }
}

# CUT AND STITCH
foreach row [read_rows $::env(ECO_PINS)] {
  lassign $row name pin from to
  set iterm [find_iterm [find_inst $name] $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne $from} {
    error "$name/$pin is not on $from"
  }
  $iterm disconnect
  $iterm connect [net_of $to]
  dict set touched $from 1
  dict set touched $to 1
}

# Each net that the change joins has one driver and at least one load
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "net $name has $drivers drivers and $loads loads after the change"
  }
}
puts "ECO: [llength $spares] spares used, [llength $new_nets] nets created, [dict size $touched] nets changed,\
$tie_count tie nets left without a load"

# NEW ARCS
# The flop's D and scan arcs and the cut are timed at both corners before routing, on estimated wires
proc report_arcs {tag} {
  set pins {}
  foreach row $::spares {
    set pairs [lassign $row name function]
    foreach pair $pairs {
      lassign [split $pair =] pin
      if {$pin ne "CLK" && [[$::block findInst $name] findITerm $pin] ne "NULL" && \
          [[[$::block findInst $name] findITerm $pin] isInputSignal]} {
        lappend pins [get_pins $name/$pin]
      }
    }
  }
  foreach row [read_rows $::env(ECO_PINS)] {
    lassign $row name pin
    if {[[[$::block findInst $name] getMaster] isSequential]} {
      lappend pins [get_pins [string map {\\ {}} $name]/$pin]
    }
  }
  set report [open $::build_dir/arcs_$tag.rpt w]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -through [get_nets tx_write_replaceable] -path_delay $side -scenes $scene] 0]
      set line [format "%-6s %-10s %-3s %-48s %8.1f ps from %s" $tag $scene $side "cut to [get_full_name [$path endpoint]]" \
        [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]]]
      puts $report $line
      puts $line
    }
    foreach pin $pins {
      foreach side {max min} {
        set path [lindex [find_timing_paths -to $pin -path_delay $side -scenes $scene] 0]
        if {$path eq ""} {
          continue
        }
        set slack [sta::time_sta_ui [$path slack]]
        set line [format "%-6s %-10s %-3s %-48s %8.1f ps from %s" $tag $scene $side [get_full_name $pin] $slack \
          [get_full_name [$path startpoint]]]
        puts $report $line
        puts $line
      }
    }
  }
  close $report
}

estimate_parasitics -placement
report_arcs placed
if {[info exists ::env(ECO_TRIAL)]} {
  write_db $build_dir/trial.odb
  exit
}

# ROUTE
# Only the changed nets and the tie nets that lost a load drop their wires. The router still rips up neighbours
# where it needs their tracks.
global_route -start_incremental
foreach name [concat [dict keys $touched] [dict keys $freed_ties]] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# ROUTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_arcs routed
report_checks -path_delay max -group_path_count 40 -format end > $build_dir/eco_ends.rpt
report_checks -path_delay min -group_path_count 40 -format end > $build_dir/eco_hold_ends.rpt
report_checks -path_delay max -through [get_nets [dict keys $touched]] -group_path_count 10 \
  -fields {fanout cap slew} > $build_dir/eco_paths.rpt
report_checks -path_delay min -through [get_nets [dict keys $touched]] -group_path_count 10 \
  -fields {fanout cap slew} > $build_dir/eco_hold_paths.rpt
source flow/scene_report.tcl
source flow/report.tcl

# CHECKS
set report [open $build_dir/route_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "Router DRC violations: $drc_count"
set antenna_count [check_antennas -report_file $build_dir/antenna_final.rpt]
puts "Antenna violations: $antenna_count"
check_placement

# Metal-only: every start cell keeps its master, place, orientation and status, and none is added
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $now} {
    incr changed
    puts "ECO: $name changed from [expr {[dict exists $start_cells $name] ? [dict get $start_cells $name] : {nothing}}]"
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "$changed cells were added, removed, moved or resized"
}
puts "ECO: no cell added, removed, moved or resized"

# SAVE
set changes [open $build_dir/changes.rpt w]
foreach name [lsort [dict keys $touched]] {
  puts $changes "changed $name"
}
close $changes
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/final.v
