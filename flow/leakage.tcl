source flow/settings.tcl
set_thread_count $thread_count
foreach lib [concat $slow_libs $fast_libs $memory_libs] {
  read_liberty $lib
}
read_db $build_dir/route.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source $platform_dir/setRC.tcl
read_spef $build_dir/route.spef
set block [ord::get_db_block]
set db [ord::get_db]

# BEFORE
source flow/scene_report.tcl
source flow/report.tcl

proc scene_slacks {} {
  set slacks {}
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach side {max min} {
      dict set slacks $scene/$side [list [sta::worst_slack -$side -scene $scene] \
        [sta::total_negative_slack -$side -scene $scene]]
    }
  }
  return $slacks
}
set slacks_before [scene_slacks]

# Setup slack at the outputs of a cell. Each scene is checked again after the swaps, since a pin's slack may
# not show every mode.
proc cell_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc is_dont_use {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# CANDIDATES
# Clock network cells, cells under dont_touch and cells whose twin is barred stay as they are
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$inst isDoNotTouch]} {
    continue
  }
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $name -> base flavour]} {
    continue
  }
  set position [lsearch -exact $recovery_order $flavour]
  if {$position < 0 || $position == [llength $recovery_order] - 1} {
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" || [$iterm isClocked]} {
      set clocked 1
    }
  }
  if {$clocked} {
    continue
  }
  set slack [cell_slack $inst]
  if {$slack < $recovery_margin} {
    continue
  }
  lappend candidates [list $slack $inst [lrange $recovery_order [expr {$position + 1}] end] $base]
}
puts "Leakage recovery: [llength $candidates] cells with more than $recovery_margin ps of setup slack"

# SWAP
# Cells are taken from the most slack down. Each goes to the highest Vt at which its own slack stays above the
# margin, and otherwise back to its own master.
set swapped {}
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slack inst flavours base
  set original [$inst getMaster]
  set kept $original
  foreach flavour [lreverse $flavours] {
    set twin [$db findMaster $base$flavour]
    if {$twin eq "NULL" || [is_dont_use [$twin getName]]} {
      continue
    }
    $inst swapMaster $twin
    if {[cell_slack $inst] >= $recovery_margin} {
      set kept $twin
      break
    }
    $inst swapMaster $original
  }
  if {$kept ne $original} {
    dict incr swapped "[$original getName] -> [$kept getName]"
  }
}
set swap_count 0
dict for {swap count} $swapped {
  incr swap_count $count
}
puts "Leakage recovery: $swap_count cells to a higher Vt"

# AFTER
# Every mode and corner must keep its setup and hold met, and no worse than before where it missed
source flow/scene_report.tcl
source flow/report.tcl
set slacks_after [scene_slacks]
set failed 0
dict for {key figures} $slacks_after {
  lassign $figures wns tns
  lassign [dict get $slacks_before $key] wns_before tns_before
  if {$wns < min(0.0, $wns_before) || $tns < min(0.0, $tns_before)} {
    puts [format "Leakage recovery gave back timing at %s: WNS %.1f ps (was %.1f), TNS %.1f ps (was %.1f)" \
      $key $wns $wns_before $tns $tns_before]
    set failed 1
  }
}
if {$failed} {
  error "leakage recovery broke timing"
}

write_db $build_dir/leakage.odb
