# SLACK BY SCENE
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts [format "Scene %-10s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %7.1f ps, TNS %9.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}

# PORT REGISTERS
# Clock arrival of each port register, midway between early and late, against the mean over all registers of its
# clock, at each corner of the functional mode
proc through_buffers {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$direction eq "in" && [$iterm isInputSignal] || $direction eq "out" && [$iterm isOutputSignal]} {
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set pin [expr {$direction eq "in" ? "Y" : "A"}]
        lappend found {*}[through_buffers [[$inst findITerm $pin] getNet] $direction]
      } elseif {[regexp {^(SDFH|DFF)} $master]} {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

set port_groups {
  clk {dl_valid dl_data* tx_valid tx_data*} {clean_valid clean_data*}
  ring_clk {ring_in_valid ring_in_data*} {ring_out_valid ring_out_data*}
}
set clock_lines {}
foreach {clock inputs outputs} $port_groups {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach {patterns direction} [list $inputs in $outputs out] {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend registers {*}[through_buffers [$bterm getNet] $direction]
        }
      }
    }
  }
  set registers [lsort -unique $registers]
  foreach scene {func_slow func_fast} {
    set mean [mean_clock_arrival $clock $scene]
    set worst 0.0
    set worst_name ""
    foreach register $registers {
      set arrival 0.0
      foreach side {max min} {
        set path [lindex [find_timing_paths -from [get_clocks $clock] -to [get_pins $register/D] -path_delay $side -scenes $scene] 0]
        set latency [expr {[$path target_clk_arrival] - [$path target_clk_time]}]
        set arrival [expr {$arrival + [sta::time_sta_ui $latency] / 2}]
      }
      if {abs($arrival - $mean) > abs($worst)} {
        set worst [expr {$arrival - $mean}]
        set worst_name $register
      }
    }
    lappend clock_lines [format "Clock %s at %s: mean arrival %.1f ps, %d port registers, worst %+.1f ps at %s" \
      $clock $scene $mean [llength $registers] $worst $worst_name]
  }
}
foreach line $clock_lines {
  puts $line
}
