source flow/settings.tcl
set_thread_count $thread_count
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "scan_stitch"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
foreach lib [concat $slow_libs $memory_libs] {
  read_liberty $lib
}
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# CONSTRAINTS
# Every query in the constraints must find something, so each one is counted while the file is read
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query ::unchecked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::unchecked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::failures "constraint query matches nothing: QUERY $args"
    }
    return $found
  }]
}
read_sdc constraints/canceller_$mode.sdc
foreach query $queries {
  rename $query {}
  rename ::unchecked_$query $query
}

if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks]} {
  lappend failures "the $mode constraints leave endpoints or clocks untimed (check_setup above)"
}

# Every register takes a clock, except a spare whose clock pin is still on its tie cell
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]]} {
    continue
  }
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  set tied [expr {$net ne "NULL" && [lsearch -glob [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }] TIE*] >= 0}]
  if {![string match spare_* [$inst getName]] || !$tied} {
    incr unclocked
    puts "Unclocked register pin [get_full_name $pin]"
  }
}
if {$unclocked} {
  lappend failures "$unclocked register clock pins take no clock in the $mode constraints"
}

# MACROS
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % round($dbu * 0.001) || [$box yMin] % round($dbu * 0.001)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "[expr {$unconnected - 10}] more supply pins are unconnected"
}
# Before the stitched placement is made legal the cells are not yet on the rails, so only the grid itself is checked
set grid_option [expr {$stage in {scan_stitch detail_place} ? "" : "-floorplanning"}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_option} message]} {
    lappend failures "power grid of $net: $message"
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "Check of $stage in $mode mode failed"
  exit 1
}
puts "Check of $stage in $mode mode passed"
