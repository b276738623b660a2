source flow/settings.tcl
set_thread_count $thread_count
foreach lib [concat $slow_libs $memory_libs] {
  read_liberty $lib
}
read_db $build_dir/global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
  regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_flop {inst} {
  regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through the tree's buffers and the clock gates
proc clock_port {net} {
  while 1 {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source [driver $net]
    if {$source eq ""} {
      return ""
    }
    set inst [$source getInst]
    set input [expr {[is_buffer $inst] ? "A" : "CLK"}]
    set net [[$inst findITerm $input] getNet]
  }
}

# The flop behind a data pin, through buffers and inverters
proc data_source {net} {
  set source ""
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "" || ![is_buffer [$source getInst]]} {
      break
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  if {$net eq "NULL" || $source eq ""} {
    return ""
  }
  return [$source getInst]
}

# DOMAINS
set domain {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    dict set domain $inst [clock_port [[$inst findITerm CLK] getNet]]
  }
}

# A flop whose data comes from a flop of the other clock is a synchronizer's first stage, and no chain may end there
set first_stages {}
dict for {inst clock} $domain {
  set source [data_source [[$inst findITerm D] getNet]]
  if {$source ne "" && [dict exists $domain $source] && [dict get $domain $source] ne $clock} {
    lappend first_stages $inst
  }
}

# ORDER
# Flops are taken in stripes from north to south, west to east and back, so that a chain runs between
# neighbours and ends toward the scan pins on the south edge
proc snake {flops} {
  global dbu scan_stripe_height
  set stripe [expr {round($scan_stripe_height * $dbu)}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {-($y / $stripe)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# STITCH
set buffer_master [$db findMaster $repair_buffer]
set stitched {}
foreach {clock chains} $scan_chains {
  set flops {}
  dict for {inst flop_clock} $domain {
    if {$flop_clock eq $clock && [is_scan_flop $inst]} {
      lappend flops $inst
    }
  }
  set ordered [snake $flops]
  set count [llength $chains]
  set total [llength $ordered]

  # Chains of one clock differ by one flop at most
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set length [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    set chain [lrange $ordered $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]
    set port [lindex $chains $index]

    if {[lindex $chain end] in $first_stages} {
      set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }

    set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The scan output takes the port's own buffer, which synthesis left on a tie cell
    set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    set out_driver [driver $out_net]
    set last [lindex $chain end]
    if {$out_driver ne "" && [is_buffer [$out_driver getInst]]} {
      [[$out_driver getInst] findITerm A] connect $previous
    } else {
      if {$out_driver ne ""} {
        $out_driver disconnect
      }
      set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$port]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
      $buffer setLocation {*}[$last getLocation]
      $buffer setPlacementStatus PLACED
    }
    lappend stitched $clock $port [llength $chain] [$last getName]
  }
}

# Tie cells that drove the scan outputs before the chains existed
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
}

foreach {clock port length last} $stitched {
  puts [format "Chain %2d on %-8s %5d flops, ends at %s" $port $clock $length $last]
}

# The port buffers moved and new ones came in, so the placement is made legal before timing repair
detailed_placement

write_db $build_dir/scan_stitch.odb
write_def $build_dir/scan_stitch.def
