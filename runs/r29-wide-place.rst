r29-wide-place: the derivative's floorplan, judged at placement
===============================================================

The derivative ``canceller_wide`` takes release 3.0's netlist on the core turned: 236.52 x 118.26 um (4,380 sites by
438 rows) with margins of 2.16 um east and west and 1.08 um north and south, a die of 240.84 x 120.42 um
(29,001.95 um2). The netlist fills 53.8% of the core at the floorplan, as on canceller.

Memories and pins
-----------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Place (lower left, um)
     - Faces
   * - ``u_capture_ram_b``
     - (2.160, 1.104), on the west and south edges
     - east
   * - ``u_capture_ram_a``
     - (40.986, 35.328), on the north edge
     - east
   * - ``u_delay_ram``
     - (77.166, 1.104), on the south edge
     - east
   * - ``u_factor_ram_0``
     - (152.172, 77.328), on the north edge
     - east
   * - ``u_factor_ram_1``, ``u_row_ram``, ``u_factor_ram_2``
     - on the east edge, from the south: (221.960, 1.104), (230.320, 46.176), (221.960, 77.328)
     - west

The memories on the south edge stand at y = 1.104 um, half an M4 pitch above the core edge, so their pins lie on
the M4 tracks. North: ``clean_*`` then ``dl_*`` in a 20 um window at the middle. South, from the west:
``ring_in_*`` with ``ring_clk``, ``ring_rst_n`` and ``node_id*`` at 22 to 34 um, the scan inputs and test controls
at 88.4 to 107.4 um, ``clk`` and ``rst_n`` at 108.4 and 109.4 um, ``tx_*`` in a 20 um window at the middle, the scan
outputs at 131.4 to 150.4 um, ``ring_out_*`` at 206 to 218 um. The east and west edges hold no pins.

How the floorplan was set
-------------------------

Three floorplans were placed. Each fault was found by the flow's own checks before the tree.

1. The first stacked the row memory under ``u_factor_ram_2`` on the east edge. The spare places step stopped:
   a two-row pocket between the row memory and ``u_factor_ram_1`` lay 17.9 um from the nearest cluster. The row
   memory now stands in the middle between the two factor memories, and both gaps are narrower than two halos, so
   they hold no rows. ``u_factor_ram_0`` moved 2 um west so that a column of the spare grid falls east of its halo.
2. The second placed, with setup at +89.8 ps before the tree and no overflow, but the floorplan check failed it on
   245 rows shorter than 14 um (which get no tap): 200 rows of 10 um in the channel between the capture memories and
   45 rows between ``u_capture_ram_a`` and the delay memory. ``u_capture_ram_a`` moved 8.0 um east and the delay
   memory 13 um east, and the scan input region shrank to 19 um to stay clear of the delay memory.
3. The third leaves no row under 14 um. Its spare places leave no row site farther than 10.36 um from a cluster,
   against the 10.5 um that the step allows, with 102 clusters. One spare grid column is lost to
   ``u_capture_ram_a``'s halo and one to the delay memory's, with a column in the channel and one between them.

The north window's order was set after the tree (r30-wide-tree): cleaned samples west, downlink east.

Placement
---------

``make LEVEL=canceller_wide placement-review`` and ``make LEVEL=canceller placement-review`` on the committed files
(4119187): global routing of the placed layout with the flow's layers and reserve, overflow allowed, and the worst
path of each group at SS with wires estimated from the placement and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - canceller
     - canceller_wide
   * - cells after detailed placement, area
     - 65,172, 11,266.4 um2
     - 64,934, 11,174.3 um2
   * - setup WNS, flow (``detail_place.log``)
     - +96.9 ps
     - +75.2 ps
   * - global routing overflow, every layer
     - 0
     - 0
   * - usage M2, M3, M4, M5, M6
     - 36.0, 37.6, 13.8, 6.6, 1.8%
     - 37.0, 36.7, 15.7, 4.7, 5.2%
   * - wirelength, global routing
     - 493,376 um
     - 498,480 um
   * - port register to pin, ``dl_data``, mean and worst
     - 6.3, 14.8 um
     - 5.0, 12.0 um
   * - port register to pin, ``clean_data``
     - 5.4, 9.9 um
     - 4.3, 6.7 um
   * - port register to pin, ``tx_data``
     - 17.2, 21.9 um
     - 11.4, 21.0 um

Worst setup path of each group at SS, ps (hold before the tree is left out, since the clocks are ideal):

.. list-table::
   :header-rows: 1

   * - Group
     - canceller
     - canceller_wide
     - canceller_wide's path
   * - downlink_in
     - +173.4
     - +175.9
     - ``dl_valid`` to ``u_downlink_port.strobe``
   * - clean_out
     - +153.2
     - +144.1
     - ``u_downlink_port.clean_valid`` to ``clean_valid``
   * - transmit_in
     - +394.0
     - +421.7
     - ``tx_data[18]`` to its port register
   * - filter and filter_lanes
     - +103.0
     - +77.4
     - lane 0's multiplier, ``stage_two`` to ``result``, 12 cells
   * - gate_enables
     - +343.0
     - +296.6
     - the angle unit's operation to a stage gate
   * - basis_nco
     - +102.2
     - +112.9
     - ``cfg_nco2_step`` to ``u_nco2.phase``
   * - rotation
     - +97.0
     - +78.2
     - the angle unit's divider
   * - factor_memory_loop
     - +569.1
     - +556.0
     - ``bank_ce`` to ``u_factor_ram_1``
   * - memory_pins
     - +503.4
     - +525.0
     - capture's write data to ``u_capture_ram_b``
   * - resets_crossings
     - +102.2
     - +112.9
     - as basis_nco

The density picture shows the filter and basis generator filling the middle, the solver between the east column
and ``u_factor_ram_0``, and small holes in the middle and north-west, with no crowding at the memory pins. The
congestion map shows no overflow, with M2 and M3 busiest along the middle band. The worst paths are the multipliers'
own stages, not wires across the die: the filter lanes lost 26 ps against canceller and remain the worst group.
Nothing in these figures called for a change before the tree.
