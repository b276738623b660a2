# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Test mode hands each reset to its pin, as on the tester
set_case_analysis 1 [get_ports test_mode]
# Scan enable selects the scan input of every flop and holds every clock gate open, so the chains shift
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they carry 10% either way
set memories [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# SCAN CHAINS
# Chains 0 to 10 shift on clk and chain 11 on ring_clk
set compute_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$compute -max 5000 $compute_scan_in
set_input_delay {*}$compute -min 0 $compute_scan_in
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[11]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[11]}]

set compute_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$compute -max 5000 $compute_scan_out
set_output_delay {*}$compute -min 0 $compute_scan_out
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[11]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[11]}]

# COMPUTE PORTS
set compute_in [get_ports {test_mode scan_en dl_valid dl_data[*] tx_valid tx_data[*]}]
set_input_delay {*}$compute -max 5000 $compute_in
set_input_delay {*}$compute -min 0 $compute_in

set compute_out [get_ports {clean_valid clean_data[*]}]
set_output_delay {*}$compute -max 5000 $compute_out
set_output_delay {*}$compute -min 0 $compute_out

# RING PORTS
set ring_in [get_ports {ring_in_valid ring_in_data[*] node_id[*]}]
set_input_delay {*}$ring -max 5000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in

set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# RESETS
# A zero delay on its own clock starts each reset pin's paths, and the bound below times them
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# The reset pins are asynchronous and enter through two-stage synchronizers, so the wire to the first stages is
# bounded to one compute period
set_max_delay 904 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronizers resolve the release, so the reset pins have no hold check
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CROSSINGS
# Each chain stays in one clock, and functional paths between the clocks keep the bound of the functional mode
set_max_delay 904 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Paths from ring_clk to clk are bounded the same way, for the same reason
set_max_delay 904 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The receiving synchronizer or qualifier resolves any arrival, so crossings from clk have no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Crossings from ring_clk have no hold check for the same reason
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
