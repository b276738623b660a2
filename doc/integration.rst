Canceller integration notes
===========================

The canceller is a flat hard macro on ASAP7 that removes the uplink transmitter's harmonics from one downlink
antenna's samples.
The modem carries four instances, one for each downlink antenna, on one register ring.
The block is built with two memory taps (M = 2), as the Canceller specification gives in section Tap count.
The outline is a 2:1 rectangle with its long edges east and west, sized from the synthesized area and fixed at RTL
freeze.
At M = 3 placement the die is 121.23 x 242.46 um, and at M = 2 the figures follow the flow's floorplan stage.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - west
     - ``tx_valid``, ``tx_data[31:0]``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[15:0]``,
       ``ring_out_valid``, ``ring_out_data[15:0]``, ``node_id[1:0]``
     - 71
   * - east
     - ``dl_valid``, ``dl_data[31:0]``, ``clean_valid``, ``clean_data[31:0]``
     - 66
   * - south
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - 28

The signal pins on the east and west edges are on M4, in a window of about 20 um in the middle of each edge.
The signals and their protocol are given in the Canceller interface document.

Clocks and resets
-----------------

- ``clk`` runs at 1105.92 MHz (904 ps), and the transmit and downlink streams are in its domain, one sample every 18
  cycles.
- ``ring_clk`` runs at 100 MHz, asynchronous to ``clk``.
- In scan shift both clocks run at 10 ns with ``test_mode`` and ``scan_en`` at 1.
- ``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and must stay low for at least 50 ns.
  Each is synchronized inside the block in both domains, and either can be asserted alone.
- After ``rst_n`` the block ignores the streams and passes nothing out until its configuration has been loaded, within
  34 ns of the release.
- After ``ring_rst_n`` the registers return to their reset values, which turn the block to pass-through with
  adaptation off.
  Until those values arrive with the load that follows the release, the compute side runs on with its configuration.

Transmit lead
-------------

The transmit stream must lead the downlink by at least five samples at the block's pins.
DELAY is set to the lead in samples (5 to 255).
While the uplink is active ``tx_valid`` must come exactly every 18 cycles, because a gap of 19 cycles or more is taken
as an idle slot and a zero sample goes in.

Port budgets
------------

The downlink and cleaned ports take 65% of the period on the chip side, so each side of the boundary has a fixed
share.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chip side
     - Block side
   * - ``dl_valid``, ``dl_data``
     - 588 ps from the chip's launching register
     - 316 ps, 286 ps after uncertainty
   * - ``clean_valid``, ``clean_data``
     - 588 ps to the chip's capturing register
     - 316 ps, 286 ps after uncertainty
   * - ``tx_valid``, ``tx_data``
     - 400 ps
     - 504 ps
   * - ring ports
     - 5 ns
     - 5 ns

Inside the block the downlink port registers sit within a few microns of their pins, and the cleaned outputs are
driven straight from registers.
The block uses about 140 ps of its 286 ps on the input side and about 240 ps on the output side.
Both figures include the block's clock insertion delay from its ``clk`` pin.

Power feed
----------

The block's supply pins are M8 straps.
Its 3% static IR drop is judged from feed points where an assumed chip M9 grid crosses the M8 pins, and the chip's
own drop down to those points is the chip's budget.
The feed pitch is given in the power grid section below.
The macros are taken at 21 mW in all (4 mW for each 256x128, 3 mW for each 256x64, 2 mW for the 256x32 and the
register file).
The block uses signal layers M1 to M7 only, so the chip can route over it on M8 and above, away from the straps.

Power grid
~~~~~~~~~~

The supply pins are M8 straps 1.6 um wide that run east to west across the core, with a VDD and a VSS strap
every 21.6 um.
We take the chip's M9 straps of each rail every 21.6 um, VDD from x = 5.4 um and VSS from x = 16.2 um, and every
crossing with an M8 pin of the same rail is a feed point.
On the present die of 120.42 by 240.84 um that gives 66 feed points on VDD and 55 on VSS.
Sign-off's feed points are written from the final DEF, so they follow the die if it changes.

Inside the block the rows take M1 and M2 rails, with straps on M5 and M6 every 5.4 um and on M7 every 10.8 um.
Each memory has M5 straps of its own every 1.08 um across its M4 supply bars.

.. list-table::
   :header-rows: 1

   * - Rail
     - Feed points
     - Static drop (r09-signoff)
     - Worst point
   * - VDD
     - 66
     - 1.76% (12.3 mV)
     - the register file ``u_solver.u_row_ram``
   * - VSS
     - 55
     - 1.91% (13.4 mV)
     - the register file ``u_solver.u_row_ram``

The limit is 3% a rail for the block alone, and the chip's own drop down to the feed points comes on top.
The drop rests on the stated memory power and is an estimate.

Instances and node_id
---------------------

- The four instances share ``ring_clk`` and ``ring_rst_n`` and are daisy-chained, ``ring_out`` of one to ``ring_in``
  of the next.
- Each instance's ``node_id`` is strapped to a different value, 0 to 3, and must not change in operation.
- Each node adds two ``ring_clk`` cycles, so a packet goes round the four instances in eight cycles.
- Each instance has its own ``clk`` pin, ``rst_n``, streams and scan chains.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the routed block with the macro views merged
   * - LEF
     - the abstract with pins, supply straps and blockages
   * - Liberty
     - timing models at SS and FF
   * - netlist
     - the routed netlist with scan stitched
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - the constraints by mode (``func`` and ``shift``)

The Makefile builds all six from the final database.
The SRAM macros have abstract, typical-only views, so their timing carries a 10% derate.
Every figure that rests on them, including the Liberty models' paths through the SRAMs, is an estimate.
