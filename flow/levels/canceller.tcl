# LEVEL canceller
# Release 3.0's macro, two high for one wide. Its outline, pins, supply pins and insertion delay are built into the
# first modem's chip, so these settings and its layout stay as released.
set level_build_dir build/flow

# OUTLINE
# The outline is frozen at the RTL freeze. It was sized for the synthesized cells and the memories at 54%, two high
# for one wide, in whole rows; integration builds on its pins and supply pins, so a later netlist keeps it.
# A netlist that no longer gives about this utilization on the frozen core fails the floorplan check.
set core_width 118.26
set core_height 236.52
set core_utilization 0.54
set long_edges {west east}
set core_margin_x 1.08
# The south margin is eight rows and a whole number of M4 pitches, so the pins of the south memories land on tracks
set core_margin_y 2.16

# MACROS
# Instance, orientation, x and y. The memories' pins face the centre: the west ones mirrored, the east ones as
# drawn. x is west or east (flush with that core edge), centre, or um from the core's west edge; y is south or
# north (flush with that core edge, on the nearest M4 track inside it), below another memory by the stack gap, or
# between two memories in the middle of the gap.
set macro_places {
  u_capture_ram_b MY west south
  u_factor_ram_0 MY west north
  u_delay_ram MY west {below u_factor_ram_0}
  u_capture_ram_a R0 east south
  u_factor_ram_2 R0 east north
  u_factor_ram_1 R0 east {below u_factor_ram_2}
  u_row_ram R0 centre north
}

# PINS
# Each entry places ports on one die edge (west, east, south, north):
#   window EDGE CENTRE SPAN GROUPS  the groups share a window of SPAN um around CENTRE, in order
#   row EDGE START STEP PORTS       each port in turn at START, START + STEP and on; row_end is the next place
#   region EDGE FROM TO PORTS       the ports anywhere from FROM to TO
# Places are expressions in um along the edge from the die's south or west end. middle is the die's middle on the
# site grid and [between A B] the middle of the gap between memories A and B along that edge.
set pin_window 20.0
set south_pin_span 30.0
set pin_plan {
  {window west {[between u_capture_ram_b u_delay_ram]} $pin_window {
    {tx_valid tx_data*}
    {ring_clk ring_rst_n node_id* ring_in_valid ring_in_data* ring_out_valid ring_out_data*}
  }}
  {window east {[between u_capture_ram_a u_factor_ram_1]} $pin_window {
    {dl_valid dl_data*}
    {clean_valid clean_data*}
  }}
  {row south {$middle} 1.0 {clk rst_n}}
  {region south {$middle - $south_pin_span} {$middle - 1} {scan_in* test_mode scan_en}}
  {region south {$row_end + 1} {$row_end + $south_pin_span} {scan_out*}}
}

# POWER GRID OFFSETS
# Strap offsets from the core's corner by layer; the M8 straps are the supply pins
set grid_offsets {M5 0.3 M6 0.513 M7 2.0 M8 4.0}

# SPARE GRID
# A cluster of spares stands at each point of a square grid over the core that falls on a row clear of the
# memories' halos, and keeps the name of its grid point. In the open area no row site lies farther from a grid
# point than half the grid's diagonal, 10.6 um. On the slivers beside the memories, where points fall in a halo,
# that grows to 12.6 um, so each cluster moves by up to spare_move from its grid point toward the sites farthest
# from any cluster (scripts/spare_places.py). The grid's offset from the core's corner keeps a column nearest the
# sliver east of the delay memory.
set spare_pitch 15.0
set spare_offset 5.5
set spare_move 4.0
