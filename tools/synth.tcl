source flow/settings.tcl
set out_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
set rtl_files [expr {[info exists ::env(RTL_FILES)] ? $::env(RTL_FILES) : [lsort [glob rtl/*.sv]]}]
file mkdir $out_dir
set_thread_count $thread_count

# LIBRARIES
# The slow corner times synthesis, and the memories come last so that the cells give the units
read_lef $tech_lef {*}$cell_lefs {*}$memory_lefs
read_liberty {*}$slow_libs
read_liberty {*}$memory_libs
set_dont_use $synthesis_dont_use

# DESIGN
# The reset synchronizers stay modules of their own, so that their stages and the kit cells of the test-mode
# bypass are not merged into the reset logic of the registers they drive
set_keep_hierarchy reset_sync
read_rtl -top $design -parameter M=$taps {*}$rtl_files

# Registers keep their names and polarity, so that equivalence and the RTL check pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/canceller_func.sdc

# SYNTHESIS
synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$design.v
