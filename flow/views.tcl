source flow/settings.tcl
set_thread_count $thread_count
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set view_dir $build_dir/views
file mkdir $view_dir

# One corner a session: with both loaded, the fast model would take the slow corner's clock-to-output
foreach lib [concat [set ${corner}_libs] $memory_libs] {
  read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1

# The view files carry the level's name; the macro in each is the top module, canceller, so one library holds
# the views of one level only.
# The models count from the port itself, so the SDC's driving cells are left out, as the chip's own drivers
# stand in for them
set sdc [open constraints/${design}_$mode.sdc]
set lines [split [read $sdc] "\n"]
close $sdc
set view_sdc $view_dir/${level}_${mode}_views.sdc
set sdc [open $view_sdc w]
puts $sdc [join [lsearch -all -inline -not $lines {set_driving_cell *}] "\n"]
close $sdc
read_sdc $view_sdc

# CONSTRAINTS
# Each mode's constraints are written out resolved, the port budgets counted from the register that the slow
# corner's tree clocks nearest its mean arrival
if {$corner eq "slow"} {
  write_sdc $view_dir/${level}_$mode.sdc
}
if {$mode ne "func"} {
  exit
}

# PARASITICS
set suffix [dict get {slow ss fast ff} $corner]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${level}_$suffix.spef
read_spef $view_dir/${level}_$suffix.spef

# TIMING MODEL
write_timing_model -library_name ${level}_$suffix $view_dir/${level}_$suffix.lib

# ABSTRACT, NETLIST AND CONSTRAINTS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $view_dir/$level.v
}
