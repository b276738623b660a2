# MODES AND CORNERS
# Repairs see both modes at the slow and the fast corner, with the memories' typical view in each. A clock gate
# whose test enable is held at 1 passes no edge in the timer, which would leave the gated flops out of shift
# timing, so the flow leaves scan enable free in shift mode and hold repair sees every scan path.
proc read_modes {} {
  read_sdc -mode func constraints/canceller_func.sdc
  read_sdc -mode shift constraints/canceller_shift.sdc
  set_mode shift
  unset_case_analysis [get_ports scan_en]
  # Scan enable itself is a constant in each of sign-off's modes, so its own paths are not timed here
  set_false_path -from [get_ports scan_en]
  set_mode func
}

read_modes
define_scene func_slow -mode func -liberty [concat $slow_libs $memory_libs]
define_scene func_fast -mode func -liberty [concat $fast_libs $memory_libs]
define_scene shift_slow -mode shift -liberty [concat $slow_libs $memory_libs]
define_scene shift_fast -mode shift -liberty [concat $fast_libs $memory_libs]
set_mode func
