source flow/settings.tcl
set_thread_count $thread_count
foreach lib [concat $slow_libs $memory_libs] {
  read_liberty $lib
}
read_db $::env(ECO_START_DB)

# The frozen start and its netlist, from which the edits find the nets they join
write_def $build_dir/start.def
write_verilog $build_dir/start.v
