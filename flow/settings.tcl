# DESIGN
# One flow builds each level of the macro from the same netlist. A level's outline, pins, macro places, grid
# offsets, spare grid and build folder are its own settings in flow/levels/LEVEL.tcl, which this file reads.
set design canceller
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "canceller"}]
set taps [expr {[info exists ::env(M)] ? $::env(M) : 2}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# LIBRARIES
# RVT comes first, so it sets the units and gives the flops and clock buffers
set flavours {R L}
set slow_libs {}
set cell_lefs {}
foreach flavour $flavours {
  set vt ${flavour}VT
  foreach group {SEQ INVBUF AO OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# The fast corner takes the files of the same release as the slow one
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]

set memories {fakeram7_256x32 fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
set memory_libs [lmap memory $memories { string cat $platform_dir/lib/NLDM/$memory.lib }]
set memory_lefs [lmap memory $memories { string cat $platform_dir/lef/$memory.lef }]

# CELLS
# Flops without a scan twin and latches stay out everywhere, and flops stay RVT. Synthesis maps no scan flop,
# since the layout swaps them in after the floorplan.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}
foreach flavour [lrange $flavours 1 end] {
  lappend dont_use_cells DFFHQN*_ASAP7_75t_$flavour SDFH*_ASAP7_75t_$flavour
}
set synthesis_dont_use [concat $dont_use_cells SDF*]

# FLOORPLAN
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set macro_halo 2.0
set macro_pin_pitch 0.048

set horizontal_pin_layer M4
set vertical_pin_layer M5

set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
set rail_width 0.018
# Strap widths, spacings and pitches; each level gives their offsets
set m5_strap {width 0.12 spacing 0.072 pitch 5.4}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4}
set m7_strap {width 0.544 spacing 0.256 pitch 10.8}
set m8_strap {width 1.6 spacing 1.2 pitch 21.6}

# Each memory gets M5 straps of its own across its M4 supply bars, held clear of its signal pins on one edge
set memory_strap {width 0.12 spacing 0.072 pitch 1.08}
set memory_pin_clearance 0.5

# SCAN
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_reset_ports {rst_n ring_rst_n}
set scan_chains {
  clk {0 1 2 3 4 5 6 7 8 9 10}
  ring_clk {11}
}
set scan_enable_port scan_en
set scan_stripe_height 5.4

# PLACEMENT
set place_density 0.62
set min_routing_layer M2
set max_routing_layer M7
set repair_buffer BUFx2_ASAP7_75t_R

# CLOCK TREE
# The trunk comes up from the south pin to a root buffer at the die's centre, and the tree is estimated on M5
set clock_root_cell BUFx24_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
# The leaves of the tree, which drive the registers, are all BUFx16f. Left to pick them by load, the tree builder
# took BUFx8 for most leaves where the rows had room, with clusters of half release 2.0's size and 1,121 buffers on
# clk against release 2.0's 704 (run record r25-tree)
set clock_leaf_cell BUFx16f_ASAP7_75t_R
# A memory's clock pin takes 25 fF
set memory_gate_cell ICGx4_ASAP7_75t_R
set clock_wire_layer M5
set clock_trunk_layers M5-M7
set hold_margin 15

# SPARE CELLS
# Each level gives its spare grid. After the clock tree the spares are packed on free sites at their cluster's
# place (flow/spare_packing.tcl), and the reach that the spare check holds is 11 um.
set spare_reach 11.0
set spare_cells {
  inv INVx1_ASAP7_75t_R 2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  buf BUFx2_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_R 1
  gate ICGx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R

# ROUTING
# Global routing keeps a quarter of each layer's tracks in hand for the detailed router
set routing_adjustment 0.25
set route_slack_limit 20

# FINISH
# Each flavour needs its own fillers, since the filler beside a cell must carry its implant
set fill_cells [concat {*}[lmap flavour $flavours { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
set tap_reach 30.0

# LEAKAGE RECOVERY
# A cell goes to a higher Vt only where its outputs keep this much setup slack. Sign-off's slack at SS came 3.2 ps
# above the flow's on release 3.0's layout (+23.2 ps at a margin of 20), so 25 keeps release 2.1's +24.4 ps
set recovery_margin 25
set recovery_order {L R}

# LEVEL
if {![file exists flow/levels/$level.tcl]} {
  error "no settings for level $level in flow/levels"
}
source flow/levels/$level.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : $level_build_dir}]
