# LEVEL canceller_wide
# The derivative for a slot whose long edges run east and west: the same netlist on release 3.0's core turned,
# one high for two wide, with the rows along the long edge. Its east and west edges face the neighbouring
# instances and carry no pins.
set level_build_dir build/flow-wide

# OUTLINE
# Release 3.0's core turned, 4,380 sites by 438 rows, at the same 54% of the same netlist. The margins turn with
# it, so the die is release 3.0's, 240.84 x 120.42 um. The south margin of 1.08 um is 22.5 M4 pitches, so a
# memory on the south edge stands half a pitch above it, with its pins on the M4 tracks.
set core_width 236.52
set core_height 118.26
set core_utilization 0.54
set long_edges {south north}
set core_margin_x 2.16
set core_margin_y 1.08

# MACROS
# Instance, orientation, x and y, as for canceller. The real-time path runs from the transmit window on the south
# edge to the downlink window on the north edge through the centre. Capture and its memories take the west end:
# u_capture_ram_b flush with the west edge and u_capture_ram_a against the north edge a channel further east, both
# facing east. The solver takes the east end: two factor memories and the row memory stacked on the east edge
# facing west, the third factor memory against the north edge facing them across the solver. The row memory stands
# in the middle between the two on the east edge, whose gaps are then narrower than two halos and hold no rows. The
# delay memory stands on the south edge west of the south pins and faces them.
# Between memories every row is at least 14 um long, since a shorter one gets no tap, and no grid point of the
# spares is lost to two memories' halos at once: u_capture_ram_a's halo takes one column of the spare grid and the
# delay memory's another, with a column in the channel and one in the gap between them (scripts/spare_places.py
# then leaves no row site beyond 10.4 um of a cluster).
set macro_places {
  u_capture_ram_b MY west south
  u_capture_ram_a MY 38.84 north
  u_delay_ram MY 75.0 south
  u_factor_ram_0 MY 150.0 north
  u_factor_ram_1 R0 east south
  u_factor_ram_2 R0 east north
  u_row_ram R0 east {between u_factor_ram_1 u_factor_ram_2}
}

# PINS
# North: the downlink and cleaned samples in one window over the filter, at the middle. South: the transmit
# window at the middle, the compute clock and reset beside it to the west with the scan inputs and test
# controls beyond them, the scan outputs to the east; the ring's input with its clock, reset and node number at
# the west end, east of the capture memory on the corner, and its output at the east end, west of the factor
# memory on the corner. The cleaned samples take the west half of the north window and the downlink the east half.
# With the opposite order the tree builder settled in its small-leaf state, 978 buffers on clk against 586 (run
# record r30-wide-tree); the state follows small changes of the placement, and no option of the builder was found
# that sets it.
set pin_window 20.0
set south_pin_span 19.0
set pin_plan {
  {window north {$middle} $pin_window {
    {clean_valid clean_data*}
    {dl_valid dl_data*}
  }}
  {window south {$middle} $pin_window {
    {tx_valid tx_data*}
  }}
  {row south {$middle - $pin_window / 2 - 2} 1.0 {clk rst_n}}
  {region south {$middle - $pin_window / 2 - 3 - $south_pin_span} {$middle - $pin_window / 2 - 3}
    {scan_in* test_mode scan_en}}
  {region south {$middle + $pin_window / 2 + 1} {$middle + $pin_window / 2 + 1 + $south_pin_span} {scan_out*}}
  {region south 22.0 34.0 {ring_clk ring_rst_n node_id* ring_in_valid ring_in_data*}}
  {region south 206.0 218.0 {ring_out_valid ring_out_data*}}
}

# POWER GRID OFFSETS
# As canceller's, from the core's corner
set grid_offsets {M5 0.3 M6 0.513 M7 2.0 M8 4.0}

# SPARE GRID
set spare_pitch 15.0
set spare_offset 5.5
set spare_move 4.0
