source flow/settings.tcl

# SESSION
foreach variable {PATHS_DB PATHS_OUT PATHS_SUMMARY} {
  if {![info exists ::env($variable)]} {
    puts "LVT FAIL $variable is not set"
    exit 1
  }
}
set database $::env(PATHS_DB)
set output $::env(PATHS_OUT)
set summary $::env(PATHS_SUMMARY)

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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BLOCKS
# The block of a cell is its name up to the second level of hierarchy, with '.' and '/' alike
proc prefix {name} {
  set parts [split [string map {\\ {}} $name] ./]
  if {[llength $parts] < 2} {
    return ""
  }
  return [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
}

# Synthesis and the repairs name most combinational cells without hierarchy. Such a cell is given the block that
# holds most of the named cells its fanout reaches, through at most 200 unnamed cells.
proc fanout_prefix {inst} {
  set counts {}
  set queue [list $inst]
  set seen [dict create [$inst getId] 1]
  for {set index 0} {$index < [llength $queue] && $index < 200} {incr index} {
    foreach iterm [[lindex $queue $index] getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        dict incr counts port
      }
      foreach load [$net getITerms] {
        set next [$load getInst]
        if {![$load isInputSignal] || [dict exists $seen [$next getId]]} {
          continue
        }
        dict set seen [$next getId] 1
        set name [prefix [$next getName]]
        if {$name eq ""} {
          lappend queue $next
        } else {
          dict incr counts $name
        }
      }
    }
  }
  set best -
  set most 0
  dict for {name count} $counts {
    if {$count > $most} {
      set best $name
      set most $count
    }
  }
  return $best
}

# NON-RVT CELLS
# Taps, fill and decap are physical only and stay out
set rows {}
set named {}
set by_fanout {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|SL)$} $master -> flavour]} {
    continue
  }
  if {[string match FILLER* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set own [prefix $name]
  if {$own eq ""} {
    set own -
    set reached [fanout_prefix $inst]
    dict incr by_fanout $reached
  } else {
    set reached -
    dict incr named $own
  }
  lassign [$inst getLocation] x y
  lappend rows [list $name $master $flavour $own $reached [format %.3f [expr {double($x) / $dbu}]] \
    [format %.3f [expr {double($y) / $dbu}]]]
}

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join {name master vt prefix fanout_prefix x_um y_um} \t]
foreach row [lsort -index 0 $rows] {
  puts $channel [join $row \t]
}
close $channel

# SUMMARY
file mkdir [file dirname $summary]
set channel [open $summary w]
puts $channel [join {prefix named by_fanout total} \t]
foreach name [lsort -unique [concat [dict keys $named] [dict keys $by_fanout]]] {
  set own [expr {[dict exists $named $name] ? [dict get $named $name] : 0}]
  set reached [expr {[dict exists $by_fanout $name] ? [dict get $by_fanout $name] : 0}]
  set line [join [list $name $own $reached [expr {$own + $reached}]] \t]
  puts $channel $line
  puts "LVT $line"
}
close $channel
puts "LVT cells [llength $rows]"
