source flow/settings.tcl

# SESSION
foreach variable {PATHS_CORNER PATHS_MODE PATHS_DB PATHS_SPEF PATHS_OUT} {
  if {![info exists ::env($variable)]} {
    puts "PATHS FAIL $variable is not set"
    exit 1
  }
}
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set database $::env(PATHS_DB)
set spef $::env(PATHS_SPEF)
set output $::env(PATHS_OUT)
if {$corner ni {SS FF} || $mode ni {func shift}} {
  puts "PATHS FAIL corner $corner and mode $mode, expected SS or FF and func or shift"
  exit 1
}
# Setup is timed at the slow corner only, hold at both
set checks [dict get {SS {setup max hold min} FF {hold min}} $corner]
set started [clock seconds]
file delete $output

# LAYOUT
if {[string match *.def $database]} {
  read_lef $tech_lef
  foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef $memory_lefs {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}

# LIBRARIES
# Each Vt flavour in the layout gets the corner's Liberty, with RVT first so that it sets the units
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr used $flavour
  }
}
set rvt_libs [lsearch -all -inline [expr {$corner eq "SS" ? $slow_libs : $fast_libs}] *_RVT_*]
set corner_libs {}
foreach {flavour vt} {R RVT L LVT SL SLVT} {
  if {$flavour eq "R" || [dict exists $used $flavour]} {
    lappend corner_libs {*}[lmap lib $rvt_libs { string map [list _RVT_ _${vt}_] $lib }]
  }
}
suppress_message STA 1212
foreach lib [concat $corner_libs $memory_libs] {
  if {![file exists $lib]} {
    puts "PATHS FAIL no Liberty $lib"
    exit 1
  }
  read_liberty $lib
}
puts "PATHS flavours [lsort [dict keys $used]]"

# PARASITICS
# A placed layout before the tree has no SPEF: PATHS_SPEF=placement estimates the wires from the placement and
# keeps the clocks ideal, as the flow judges placement
set placed_only [expr {$spef eq "placement"}]
if {$placed_only} {
  source $platform_dir/setRC.tcl
} else {
  # The extraction may write another hierarchy divider than the timer's, so the SPEF is read with its own
  set channel [open $spef]
  set divider ""
  while {$divider eq "" && [gets $channel line] >= 0} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $channel
  if {$divider eq ""} {
    puts "PATHS FAIL no DIVIDER in $spef"
    exit 1
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  # A driver without parasitics is fine on a dangling output only. Anywhere else the SPEF and the layout disagree.
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set loaded_drivers 0
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set net [[sta::find_pin $name] net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr loaded_drivers
    }
  }
  if {![regexp {Found \d+ unannotated} $report] || $loaded_drivers > 0} {
    puts "PATHS FAIL $loaded_drivers driven nets have no parasitics in $spef"
    exit 1
  }
}

# CONSTRAINTS
# The SDC sets names of its own at the top level, memories among them
set memory_masters $memories
# A clock gate whose test enable is held at 1 passes no clock edge in the timer, which would leave the gated flops
# out of shift timing. So the gates' own test enable pins are held at 0 before the SDC asks for clock arrivals,
# against the value that reaches them, which the timer would warn about at each gate. This changes none of the
# gates' delays, and every flop still sees scan enable at 1.
if {$mode eq "shift"} {
  suppress_message STA 1521
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set_case_analysis 0 [sta::find_pin [get_full_name $gate]/SE]
  }
}
set ::clock_tree_built [expr {!$placed_only}]
read_sdc constraints/canceller_$mode.sdc
if {$placed_only} {
  estimate_parasitics -placement
}
# Recovery, removal and inferred clock gating checks are timed, as at sign-off
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# The timer repeats at every search that the two clocks share no period, and the SDC bounds the crossings
suppress_message STA 1010
puts "PATHS loaded in [expr {[clock seconds] - $started}] s"

# GROUPS
proc matching_cells {patterns} {
  set found [get_cells -quiet $patterns]
  if {![llength $found]} {
    puts "PATHS FAIL no cell matches $patterns"
    exit 1
  }
  return $found
}

proc matching_ports {patterns} {
  set found [get_ports -quiet $patterns]
  if {![llength $found]} {
    puts "PATHS FAIL no port matches $patterns"
    exit 1
  }
  return $found
}

# Each group is the worst of its queries. Synthesis gave the combinational cells no hierarchical names, so a block
# is found by its registers and memories, and a path belongs to it when it starts or ends there.
if {$mode eq "func"} {
  set macros {}
  foreach memory $memory_masters {
    lappend macros {*}[get_cells -quiet -filter "ref_name == $memory" *]
  }
  if {![llength $macros]} {
    puts "PATHS FAIL no memory macro in $database"
    exit 1
  }
  set filter [matching_cells u_filter.*]
  set basis [matching_cells {u_basis_generator.* u_nco2.* u_nco3.*}]
  set rotation [matching_cells {u_solver.u_rotation.* u_solver.u_angle.*}]
  set factor [matching_cells u_solver.u_factor_ram_*.u_macro]
  set crossings [matching_cells {u_ring.u_*reset_sync*second_stage* u_ring.u_config.* u_ring.u_status.*}]

  # The lanes' own multiply-accumulate paths run between the lanes' flops, apart from the paths into the gates
  set lane_registers [get_cells -quiet -filter "ref_name =~ SDFH*" u_filter.u_lane_*]
  if {![llength $lane_registers]} {
    puts "PATHS FAIL no flop of the filter lanes in $database"
    exit 1
  }
  set gate_enables {}
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    lappend gate_enables [sta::find_pin [get_full_name $gate]/ENA]
  }
  if {![llength $gate_enables]} {
    puts "PATHS FAIL no clock gate in $database"
    exit 1
  }
  set groups [list \
    downlink_in [list [list -from [matching_ports {dl_valid dl_data[*]}]]] \
    clean_out [list [list -to [matching_ports {clean_valid clean_data[*]}]]] \
    transmit_in [list [list -from [matching_ports {tx_valid tx_data[*]}]]] \
    filter [list [list -from $filter] [list -to $filter]] \
    filter_lanes [list [list -from $lane_registers -to $lane_registers]] \
    gate_enables [list [list -to $gate_enables]] \
    basis_nco [list [list -from $basis] [list -to $basis]] \
    rotation [list [list -from $rotation] [list -to $rotation]] \
    factor_memory_loop [list [list -from $factor] [list -to $factor]] \
    memory_pins [list [list -from $macros] [list -to $macros]] \
    resets_crossings [list [list -from $crossings]] \
    all [list {}]]
} else {
  set groups [list shift [list {}]]
}

# DATA PATH
# The pins run back from the endpoint through the launch into the clock tree, so the walk stops at the first
# clock pin or at the input port that starts the path. Neither the launching nor the capturing cell is counted.
proc data_cells {end} {
  set cells {}
  set previous ""
  foreach pin [[$end path] pins] {
    if {[sta::is_clock $pin]} {
      break
    }
    set name [expr {[$pin is_top_level_port] ? "" : [get_full_name [$pin instance]]}]
    if {![llength $cells] || $name ne $previous} {
      lappend cells [expr {$name eq "" ? "" : [$pin instance]}]
      set previous $name
    }
    if {[llength $cells] > 1 && [$pin is_top_level_port]} {
      break
    }
  }
  return [lreverse [lrange $cells 1 end-1]]
}

# The record of a path is taken at once, since the timer drops its paths at the next search. Buffers count in the
# depth and again on their own, and inverters count as logic.
proc worst {side queries} {
  set best {}
  foreach query $queries {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$query]
    foreach end $ends {
      set slack [get_property $end slack]
      if {[llength $best] && $slack >= [dict get $best slack]} {
        continue
      }
      set counts {R 0 L 0 SL 0}
      set buffers 0
      set cells [data_cells $end]
      foreach cell $cells {
        set master [get_property $cell ref_name]
        if {[regexp {^(BUF|HB)} $master]} {
          incr buffers
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
          dict incr counts $flavour
        }
      }
      set best [dict create slack $slack \
        start [get_full_name [get_property $end startpoint]] end [get_full_name [get_property $end endpoint]] \
        depth [llength $cells] buffers $buffers {*}$counts]
    }
  }
  return $best
}

# REPORT
set lines {}
foreach {group queries} $groups {
  foreach {check side} $checks {
    set path [worst $side $queries]
    if {![llength $path]} {
      puts "PATHS FAIL group $group has no $check path at $corner in $mode mode"
      exit 1
    }
    set line [join [list $group $corner $mode $check [format %.1f [dict get $path slack]] [dict get $path start] \
      [dict get $path end] [dict get $path depth] [dict get $path buffers] [dict get $path R] [dict get $path L] \
      [dict get $path SL]] \t]
    lappend lines $line
    puts "PATHS $line"
  }
}

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join {group corner mode check slack_ps startpoint endpoint depth_cells buffers vt_R vt_L vt_SL} \t]
foreach line $lines {
  puts $channel $line
}
close $channel
puts "PATHS done in [expr {[clock seconds] - $started}] s"
