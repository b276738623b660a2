source flow/settings.tcl

# INPUT
set input $::env(VT_INPUT)
set slvt_max_pct [expr {[info exists ::env(VT_SLVT_MAX_PCT)] ? $::env(VT_SLVT_MAX_PCT) : 25.0}]
set rvt_min_pct [expr {[info exists ::env(VT_RVT_MIN_PCT)] ? $::env(VT_RVT_MIN_PCT) : 30.0}]

# TYPICAL LIBRARIES
# RVT is read first, so it sets the units
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF AO OA SIMPLE} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach lib $memory_libs {
  read_liberty $lib
}

read_lef $tech_lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $memory_lefs {
  read_lef $lef
}

if {[string match *.def $input]} {
  read_def $input
} else {
  read_verilog $input
  link_design $design
}

# VT SHARES
# Taps, fill and decap are physical only and stay out of the count, as do the macros
set block [ord::get_db_block]
set counts {R 0 L 0 SL 0}
set cells 0
set excluded 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    incr excluded
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  }
}
if {$cells == 0} {
  puts "VT FAIL no standard cells in $input"
  exit 1
}

puts "VT cells $cells"
puts "VT excluded_taps_fill_decap $excluded"
puts "VT excluded_macros $macros"
set shares {}
foreach {flavour key} {R rvt_pct L lvt_pct SL slvt_pct} {
  dict set shares $key [expr {100.0 * [dict get $counts $flavour] / $cells}]
  puts [format "VT %s %.1f" $key [dict get $shares $key]]
}

# TYPICAL LEAKAGE
# The fourth column of report_power is leakage, in watts
close [file tempfile report_file]
report_power -digits 6 > $report_file
set channel [open $report_file]
set report [read $channel]
close $channel
file delete $report_file

set leakage ""
set macro_leakage ""
foreach line [split $report "\n"] {
  switch -- [lindex $line 0] {
    Total { set leakage [lindex $line 3] }
    Macro { set macro_leakage [lindex $line 3] }
  }
}
if {![string is double -strict $leakage] || ![string is double -strict $macro_leakage] || $leakage <= 0.0} {
  puts "LEAKAGE FAIL no leakage figure for $input"
  exit 1
}
# The memories' share comes from their abstract Liberty and is an estimate
puts [format "LEAKAGE tt_mw %.5f" [expr {$leakage * 1e3}]]
puts [format "LEAKAGE cells_tt_mw %.5f" [expr {($leakage - $macro_leakage) * 1e3}]]

# LIMITS
set failed 0
if {[dict get $shares slvt_pct] > $slvt_max_pct} {
  puts [format "VT FAIL SLVT %.1f%% is above %.1f%%" [dict get $shares slvt_pct] $slvt_max_pct]
  set failed 1
}
if {[dict get $shares rvt_pct] < $rvt_min_pct} {
  puts [format "VT FAIL RVT %.1f%% is below %.1f%%" [dict get $shares rvt_pct] $rvt_min_pct]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "VT PASS"
