source flow/settings.tcl
set_thread_count $thread_count
foreach lib [concat $slow_libs $memory_libs] {
  read_liberty $lib
}
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# The flow runs no scan insertion, so this stage swaps the flops for their scan twins, and scan_stitch.tcl
# links the chains once the flops have places.

proc is_buffer {inst} {
  regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

# Input pins that a net reaches directly or through buffers and inverters
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[loads_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc flops_at_data_pins {iterms} {
  set flops {}
  foreach iterm $iterms {
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend flops [$iterm getInst]
    }
  }
  return $flops
}

# RESET SYNCHRONIZERS
# Their stages stay plain flops, so that the reset pins meet no scan path
set first_stages {}
foreach port $scan_reset_ports {
  set net [[$block findBTerm $port] getNet]
  lappend first_stages {*}[flops_at_data_pins [loads_through_buffers $net]]
}
set second_stages {}
foreach inst $first_stages {
  set net [[$inst findITerm QN] getNet]
  lappend second_stages {*}[flops_at_data_pins [loads_through_buffers $net]]
}
set kept [lsort -unique [concat $first_stages $second_stages]]
puts "Reset synchronizer stages kept plain: [lmap inst $kept { $inst getName }]"
if {[llength $first_stages] < [llength $scan_reset_ports] || [llength $second_stages] != [llength $first_stages]} {
  error "expected two stages behind each reset pin, found [llength $first_stages] first and [llength $second_stages] second stages"
}

# SWAP
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^([A-Z]+x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> base flavour]} {
    continue
  }
  if {![dict exists $scan_flop_map $base] || $inst in $kept} {
    continue
  }
  set twin [$db findMaster [dict get $scan_flop_map $base]_$flavour]

  # The scan twin has two pins more, so it replaces the flop under the same name rather than by swapMaster
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && $inst ni $kept} {
    puts "Flop without a scan twin: [$inst getName] ([[$inst getMaster] getName])"
    incr left
  }
}
if {$left} {
  error "$left flops have no scan twin"
}

write_db $build_dir/scan_swap.odb
