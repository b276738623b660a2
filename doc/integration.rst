Canceller integration notes
===========================

The canceller is a flat hard macro on ASAP7 that removes the uplink transmitter's harmonics from one downlink
antenna's samples.
The modem carries four instances, one for each downlink antenna, on one register ring.
The block is built with two memory taps (M = 2), as the Canceller specification gives in section Tap count.
These notes give what an integrator needs to place, power, time and test it.
The figures are those of release 3.0, release 2.1 with functional ECO 2 folded into its RTL (``tx_started`` in
the delay line), from run r26-candidate, its sign-off with the figures recorded.
Release 3.0 is a new layout on release 2.1's outline, floorplan, memory placement, pin windows and supply pins.
Its clock tree is leaner, with 606 buffers on ``clk`` (the root buffer included) and 13 on ``ring_clk`` against
1,122 and 12 in release 2.1, so its insertion delay is 16 ps lower and the port margins moved by up to 21 ps
(section Timing).
Release 2.2 had made the same change to release 2.1 as a metal-only ECO on five spare cells, which put the new flop
on chain 5 and made that chain 1,328 flops long.
In release 3.0 ``tx_started`` is an ordinary register on a scan chain, and no spare is used (section Spare cells).
Release 3.1 adds the derivative ``canceller_wide``, the same netlist on an outline with its long edges north and
south for a slot whose long edges run east and west (section The wide derivative), and keeps ``canceller`` byte for
byte as release 3.0 built it.
The tables marked as written by ``make handoff-figures`` are the output of ``scripts/handoff_figures.py``, which
reads the final DEF, the final netlist and the two timing views.

Outline and pins
----------------

The outline was frozen at RTL freeze, and the floorplan takes it from the flow's settings.
It is a 2:1 rectangle with its long edges east and west, and the origin is at the die's south-west corner.
Release 3.0's synthesized cells and the memories fill 53.8% of the core at the floorplan (release 2.1: 53.7%,
release 2.0: 58.2%).
After the clock tree, repair and the spare cells, the placed cells and the memories take 63.8% of it, 62.9%
without the spares.

Written by ``make handoff-figures``. Figures are in um with the origin at the die's south-west corner (0, 0). The core is the extent of the standard cell rows.

.. list-table::
   :header-rows: 1

   * - Box
     - West x
     - South y
     - East x
     - North y
     - Width
     - Height
   * - Die
     - 0.000
     - 0.000
     - 120.420
     - 240.840
     - 120.420
     - 240.840
   * - Core
     - 1.080
     - 2.160
     - 119.340
     - 238.680
     - 118.260
     - 236.520

The signal pins stand in three windows.
The transmit stream and the ring enter on the west edge and the downlink ports on the east edge, each on M4 in the
middle of the edge between the memory columns.
Clock, reset and test pins are on the south edge on M5, with ``clk`` and ``rst_n`` in the middle, where the clock
tree is rooted.
Every pin stands where release 2.1 has it, except the scan outputs, which are one M5 track (0.096 um) further
east.

Written by ``make handoff-figures``. Figures are in um. Each coordinate is a pin centre along its edge, y on the west and east edges and x on the south edge. Groups run from south to north on the long edges and from west to east on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 6 6 10 10 12

   * - Edge
     - Ports
     - Layer
     - Pins
     - Along
     - Lowest
     - Highest
     - Pitch
   * - west
     - ``tx_valid``, ``tx_data*``
     - M4
     - 33
     - y
     - 117.132
     - 120.204
     - 0.096
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``node_id*``, ``ring_in_valid``, ``ring_in_data*``, ``ring_out_valid``, ``ring_out_data*``
     - M4
     - 38
     - y
     - 120.300
     - 123.852
     - 0.096
   * - east
     - ``dl_valid``, ``dl_data*``
     - M4
     - 33
     - y
     - 110.316
     - 113.388
     - 0.096
   * - east
     - ``clean_valid``, ``clean_data*``
     - M4
     - 33
     - y
     - 120.300
     - 123.372
     - 0.096
   * - south
     - ``scan_in*``, ``test_mode``, ``scan_en``
     - M5
     - 14
     - x
     - 30.252
     - 31.500
     - 0.096
   * - south
     - ``clk``, ``rst_n``
     - M5
     - 2
     - x
     - 60.204
     - 61.212
     - 1.008
   * - south
     - ``scan_out*``
     - M5
     - 12
     - x
     - 63.564
     - 64.620
     - 0.096

The signals and their protocol are given in the Canceller interface document.

Layout view and memories
------------------------

- The GDS holds the routed block with the kit's standard cell layouts merged in.
- The kit ships no layout for the memories (``fakeram7_256x32``, ``fakeram_256x128``, ``fakeram_256x64``,
  ``fakeregfile_64x64``), only LEF abstracts and typical Liberty views.
  The GDS therefore holds the seven memories as empty cells of those names.
- The chip must merge in their place the memory compiler's layouts of the same names and outlines, with their
  pins where the LEF abstracts have them.
- The block's DRC and LVS treat each memory as its LEF abstract.
  DRC checks the block's own wiring against the memories' pin and obstruction shapes, and LVS traces the metal to
  the memories' LEF pins.
  Neither has seen what lies inside a memory, so both must be run again on the chip with the real layouts.

Power
-----

The block's supply pins are M8 straps across the core, east to west.

Written by ``make handoff-figures``. Figures are in um and come from the supply pins in the DEF. The straps run east to west, and the first centre is the lowest strap's offset from the die's south edge.

.. list-table::
   :header-rows: 1

   * - Rail
     - Layer
     - Width
     - Straps
     - Pitch
     - First centre y
     - West x
     - East x
   * - VDD
     - M8
     - 1.600
     - 11
     - 21.600
     - 8.960
     - 1.080
     - 119.340
   * - VSS
     - M8
     - 1.600
     - 11
     - 21.600
     - 6.160
     - 1.080
     - 119.340

Inside the block the rows take M1 and M2 rails, with straps on M5 and M6 every 5.4 um and on M7 every 10.8 um.
Each memory has M5 straps of its own every 1.08 um across its M4 supply bars.

The chip must provide an M9 grid over the block that crosses every M8 pin.

.. list-table::
   :header-rows: 1

   * - Requirement on the chip
     - Value
   * - M9 straps of each rail, north to south
     - every 21.6 um
   * - first VDD strap centre
     - x = 5.4 um from the block's west edge
   * - first VSS strap centre
     - x = 16.2 um from the block's west edge
   * - the chip's own drop down to the M9 straps over the block
     - the chip's budget, on top of the block's share

With that grid every crossing of an M9 strap with an M8 pin of the same rail is a feed point, 66 on VDD and 55 on VSS.
The block's share of the static IR drop is at most 3% a rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - Static drop (r26-candidate)
     - Worst point
   * - VDD
     - 0.61% (4.3 mV)
     - the register file ``u_solver.u_row_ram``, at (60.2, 224.6)
   * - VSS
     - 0.66% (4.6 mV)
     - the same point

The drop rests on the memories' stated power, 21 mW in all (4 mW for each 256x128, 3 mW for each 256x64 and 2 mW
for the 256x32 and the register file), and on the cells' activity in the bench's sustained workload, so it is an
estimate.
The block's total power in that workload is 37.0 mW at TT, 23.5 mW of it in the memories (estimate), against
37.6 mW in releases 2.1 and 2.2, 38.3 mW in release 2.0 and 75.3 mW in releases 1.0 and 1.1.
The clock network's buffers and gates take 4.0 mW of it, against 4.6 mW in release 2.1.
Each memory's clock pin has a gate of its own that opens only in the cycles that access it, and 107 more gates
hold the register banks' clocks while they do not load (Canceller specification, section Clock gating).
The power therefore follows the traffic: in the workload the memories' gates are open 0.4 to 11% of the cycles.

The block uses M1 to M7 for signals and M8 for its supply pins, and its LEF abstract obstructs M1 to M8 over the
whole outline.
The chip may route over the block only on M9, between its supply straps.

Timing
------

.. list-table::
   :header-rows: 1

   * - View
     - Mode
     - Corner
   * - ``canceller_ss.lib``
     - ``func``
     - SS (0.63 V, 100 C), setup and hold
   * - ``canceller_ff.lib``
     - ``func``
     - FF, hold
   * - ``canceller_ss.spef``, ``canceller_ff.spef``
     - both
     - SS and FF, for flat timing with the netlist
   * - ``canceller_func.sdc``, ``canceller_shift.sdc``
     - ``func``, ``shift``
     - the block's own constraints, for flat timing

The timing views were written one corner a session, from the functional constraints without their driving cells,
so the fast view holds the fast clock-to-output.
Shift mode has no timing view, and the chip times scan shift flat with the netlist, the SPEF and the shift
constraints.

The downlink ports take 65% of the period on the chip side and the transmit stream 400 ps, so the block's side of
each budget is 316 ps for ``dl_*`` and ``clean_*`` and 504 ps for ``tx_*``, 30 ps of it taken by uncertainty.
The budgets count from the clock at the registers, on both sides of the boundary, so the chip's tree must deliver
``clk`` to its own port registers at the block's mean insertion delay.
That delay is 372.7 ps at SS in release 3.0, against 388.7 ps in release 2.1, 378.5 ps in release 2.0 and
302.1 ps in release 1.1.
From release 2.0 on most registers sit behind a bank gate below their unit's gate, which puts the delay above
release 1.1's, and release 3.0's leaner tree takes 16 ps off release 2.1's.
A chip balanced to an earlier release's views must be balanced again.

Written by ``make handoff-figures``. Figures are in ps against the rising edge of clk at the block pins, from the timing views. Each figure is the worst over the bits of the group and over rise and fall. The first entry is the one at the smallest slews and load. The table worst is the largest entry of any table, and the smallest entry for the smallest clock to output, which is the hold side of the outputs. The budget is the block's side of the 904.0 ps period. It counts from the clock at the registers, so the SS first entry of setup is used with the mean insertion delay of 372.7 ps added, and that of the largest clock to output with it taken off. The margin is the budget less what is used.

.. list-table::
   :header-rows: 1
   :widths: 20 18 5 9 9 9 9 8 8 8

   * - Ports
     - Check
     - Bits
     - SS first entry
     - SS table worst
     - FF first entry
     - FF table worst
     - Budget
     - Used at SS
     - Margin
   * - ``dl_valid``, ``dl_data[31:0]``
     - setup
     - 33
     - -130.9
     - -48.6
     - -92.9
     - -39.4
     - 316.0
     - 241.8
     - 74.2
   * - ``dl_valid``, ``dl_data[31:0]``
     - hold
     - 33
     - 264.4
     - 343.4
     - 160.7
     - 201.0
     -
     -
     -
   * - ``tx_valid``, ``tx_data[31:0]``
     - setup
     - 33
     - -84.5
     - -14.2
     - -77.5
     - -27.6
     - 504.0
     - 288.2
     - 215.8
   * - ``tx_valid``, ``tx_data[31:0]``
     - hold
     - 33
     - 212.2
     - 291.2
     - 143.5
     - 183.8
     -
     -
     -
   * - ``clean_valid``, ``clean_data[31:0]``
     - clock to output, largest
     - 33
     - 487.2
     - 863.1
     - 262.3
     - 427.2
     - 316.0
     - 114.5
     - 201.5
   * - ``clean_valid``, ``clean_data[31:0]``
     - clock to output, smallest
     - 33
     - 429.9
     - 429.9
     - 236.0
     - 236.0
     -
     -
     -

Written by ``make handoff-figures``. Figures are in ps from the clk pin to the registers, as the range over rise and fall. The port figures above hold this delay, while the constraints count the budgets from the clock at the registers.

.. list-table::
   :header-rows: 1

   * - Clock tree path
     - SS first entry
     - SS table
     - FF first entry
     - FF table
   * - shortest
     - 310.9 to 320.7
     - 310.9 to 398.7
     - 178.8 to 183.0
     - 178.8 to 235.7
   * - longest
     - 408.0 to 434.5
     - 408.0 to 512.6
     - 231.2 to 237.0
     - 231.2 to 289.4

The block's registers behind ``dl_*`` and ``tx_*`` and in front of ``clean_*`` are the only ones that the ports
reach, and the cleaned outputs are driven straight from registers.
Paths through the memories rest on their typical-only views with a 10% derate, so the views' figures on those
paths are estimates.
The port arcs do not pass through a memory.

Clocks and resets
-----------------

- ``clk`` runs at 1105.92 MHz (904 ps), and the transmit and downlink streams are in its domain, one sample every 18
  cycles.
- ``ring_clk`` runs at 100 MHz, asynchronous to ``clk``.
- In scan shift both clocks run at 10 ns with ``test_mode`` and ``scan_en`` at 1.
- ``rst_n`` and ``ring_rst_n`` are asynchronous and active low.
  Each must stay low for at least 50 ns, and either may be asserted alone.
  Each is synchronized inside the block in both domains, and the worst case that the 50 ns covers is 41.8 ns.
- After ``rst_n`` the block ignores both streams and passes nothing out until its configuration has been loaded,
  within 43.6 ns of the later of the two resets' release.
- After ``ring_rst_n`` the registers return to their reset values, which turn the block to pass-through with
  adaptation off, once the transfer that follows the release has landed.

Instances, ring and node_id
---------------------------

- The four instances share ``ring_clk`` and ``ring_rst_n`` and are daisy-chained, ``ring_out`` of one to ``ring_in``
  of the next.
- Each instance's ``node_id`` is strapped to a different value, 0 to 3, and must not change in operation.
- Each node adds two ``ring_clk`` cycles, so a packet goes round the four instances in eight cycles.
- A packet is three consecutive valid words followed by at least one idle cycle.
- Each instance has its own ``clk`` pin, ``rst_n``, streams and scan chains.

Transmit stream
---------------

- The transmit stream must lead the downlink by at least five samples at the block's pins, and DELAY is set to the
  lead in samples, 5 to 255.
- While the uplink is active ``tx_valid`` comes once every 18 cycles.
  From release 1.1 on each sample may come one cycle early or late, at transmit phases 1 to 17, and at phase 0 on time
  or late only (Canceller interface, section Transmit stream).
  The downlink must not move to phase 0 of a transmit grid on which a sample came early.
- When 18 cycles pass without ``tx_valid``, the block writes a zero sample in the 18th cycle, so an idle uplink
  fills the delay line with zeros.
- From release 1.1 on a sample one or two cycles after a zero replaces it, so a late sample keeps every read aligned,
  within a burst, at its end and at a resumption on the same grid.
  A burst that resumes on a new grid must not put its first sample one or two cycles after an idle zero of the
  old grid.
- From release 2.2 on a zero written before the first transmit sample after the configuration load is never
  replaced, so the first burst after a load keeps every read aligned at any offset from the load's zeros, provided
  that at phase 1 its first sample is not late (Canceller interface, section Zeros and late samples).
  Releases 1.1 to 2.1 held that burst to the same limit as a resumption.
- In release 1.0 a sample 19 or 20 cycles after the write before goes in behind the zero as an extra write.
  Each of the next max(DELAY, 5) - 5 reads then takes the transmit sample one newer than DELAY gives, and the last
  of them takes the zero, after which alignment comes back by itself.
  A DELAY write does not restore it sooner.
  Release 1.0's notes said that the shift lasts until DELAY is written again, which was wrong.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 904 ps, ``ring_clk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns
   * - capture
     - 1
     - 0
     - both 10 ns

In ``test_mode`` each reset synchronizer hands its reset to the pin, so the tester controls the resets in capture.
The block's constraints time ``func`` and ``shift``; capture is not timed by them, and a tester that captures at
speed must time it flat.
The scan flops' only output is QN, so each chain inverts an odd or even number of times, as the last column gives.
The chains are stitched anew in release 3.0, so patterns made for an earlier release's netlist do not apply.

Written by ``make handoff-figures``. Lengths are in flops, traced through the final netlist.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Scan input
     - Scan output
     - Output sense
   * - 0
     - ``clk``
     - 1328
     - ``scan_in[0]``
     - ``scan_out[0]``
     - true
   * - 1
     - ``clk``
     - 1328
     - ``scan_in[1]``
     - ``scan_out[1]``
     - true
   * - 2
     - ``clk``
     - 1328
     - ``scan_in[2]``
     - ``scan_out[2]``
     - true
   * - 3
     - ``clk``
     - 1327
     - ``scan_in[3]``
     - ``scan_out[3]``
     - inverted
   * - 4
     - ``clk``
     - 1327
     - ``scan_in[4]``
     - ``scan_out[4]``
     - inverted
   * - 5
     - ``clk``
     - 1327
     - ``scan_in[5]``
     - ``scan_out[5]``
     - inverted
   * - 6
     - ``clk``
     - 1327
     - ``scan_in[6]``
     - ``scan_out[6]``
     - inverted
   * - 7
     - ``clk``
     - 1327
     - ``scan_in[7]``
     - ``scan_out[7]``
     - inverted
   * - 8
     - ``clk``
     - 1327
     - ``scan_in[8]``
     - ``scan_out[8]``
     - inverted
   * - 9
     - ``clk``
     - 1327
     - ``scan_in[9]``
     - ``scan_out[9]``
     - inverted
   * - 10
     - ``clk``
     - 1327
     - ``scan_in[10]``
     - ``scan_out[10]``
     - inverted
   * - 11
     - ``ring_clk``
     - 290
     - ``scan_in[11]``
     - ``scan_out[11]``
     - true

Spare cells
-----------

Release 3.0 carries release 2.1's spare cells for a later metal-only change, and none of them is used.
They are laid out in the final database, the GDS, the LEF's obstructions and the routed netlist, and they are
part of the hand-off views.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - clusters
     - 104, one at each point of a 15 um grid counted from 5.5 um inside the core's south-west corner that falls on
       a row clear of the memories' halos (24 points fall in a halo or off the rows)
   * - cells in each cluster
     - two ``INVx1``, two ``NAND2x1``, two ``NOR2x1``, one ``AOI22x1``, one ``OAI22x1``, one ``BUFx2``, one
       ``SDFHx1`` and one ``ICGx1``, all ``_ASAP7_75t_R``
   * - cells in all
     - 1,144 spares and 2,080 ``TIELOx1`` tie cells, 239.6 um2
   * - names
     - ``spare_<row>_<column>_<kind>_<index>`` (for example ``spare_3_2_nand2_1``); each spare's tie cells carry its
       name with ``_tielo`` or a number appended
   * - connections
     - every input tied low by a tie cell beside it, the flop's and the gate's clocks included, and every output
       open; no spare is on a clock net or a scan chain
   * - placement
     - each cluster moved up to 4 um from its grid point toward the slivers of rows beside the memories, FIRM after
       detailed placement, and packed onto free sites at its place after the clock tree, FIRM from then on
   * - reach
     - every row site within 10.56 um of a spare of each kind (release 2.1: 13.7 um), held to 11 um by
       ``make check-spares``

To use a spare, the chip's ECO disconnects the inputs it needs from their tie cells and routes the new nets to
them, and the output's net to its loads.
The spare flop joins no scan chain, so a fix that uses it leaves that flop out of the scan test unless the
chains are stitched again.
The power figures include the spares' leakage alone, since they never switch.

Vt and leakage record
---------------------

Leakage recovery takes cells to a higher Vt on the routed database wherever their setup slack allows, and every
mode and corner is checked after it.
Shares count cells by number, without taps, fill and the memories, and leakage is at TT, read by
``make vt-leakage``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Before recovery (r10-candidate)
     - Release 1.0 (r10-candidate)
     - Release 1.1 (r12-eco1)
     - Release 2.0 (r16-candidate)
     - Release 2.1 (r18-candidate)
     - Before recovery, release 3.0 (r26-candidate)
     - Release 3.0 (r26-candidate)
   * - RVT share of cells
     - at least 30%
     - 95.3%
     - 99.8%
     - 99.7%
     - 99.7%
     - 99.6%
     - 95.8%
     - 99.6%
   * - LVT share of cells
     -
     - 4.7%
     - 0.2%
     - 0.3%
     - 0.3%
     - 0.4%
     - 4.2%
     - 0.4%
   * - SLVT share of cells
     - at most 25%
     - 0.0%
     - 0.0%
     - 0.0%
     - 0.0%
     - 0.0%
     - 0.0%
     - 0.0%
   * - standard cell leakage at TT
     - recorded
     - 9.99 uW
     - 8.78 uW
     - 8.79 uW
     - 10.84 uW
     - 10.21 uW
     - 11.20 uW
     - 10.02 uW
   * - memory leakage at TT (estimate)
     - recorded
     - 0.902 mW
     - 0.902 mW
     - 0.902 mW
     - 0.902 mW
     - 0.902 mW
     - 0.902 mW
     - 0.902 mW
   * - block leakage at TT (estimate)
     - recorded
     - 0.912 mW
     - 0.911 mW
     - 0.911 mW
     - 0.913 mW
     - 0.913 mW
     - 0.914 mW
     - 0.912 mW

In release 1.0, of the 3,221 cells that had more than 20 ps of setup slack, recovery took 3,064 to a higher Vt.
The 165 LVT cells that stay are the eight clock gates and the logic of the paths with the least slack, most of them
in the angle unit (72), the filter lanes (48 and 12 more in the filter) and the rotation unit (17).

ECO 1 copies its new cones from synthesis of the patched RTL, with their flavours, so 15 of its 190 new cells are
LVT and release 1.1 has 180 LVT cells.
Release 2.0 keeps 279 LVT cells after recovery, 115 of them clock gates that repair sized up to drive their
banks' trees, and its cell leakage rose with the gated banks' hold multiplexers.
Release 2.1 keeps 331, 116 of them clock gates, and its cell leakage fell with the multiplexers, though it
counts the spare cells and their tie cells too.
Release 3.0's recovery keeps 25 ps of setup slack in place of 20 ps, because at 20 ps its sign-off slack at SS
came below release 2.1's.
It takes 2,939 of the 3,101 cells over that margin to a higher Vt and keeps 279 LVT cells.
The memories' leakage comes from their typical Liberty views and is an estimate.

Hand-off views
--------------

The views are built by ``make gds`` and ``make views`` from the final database, and they are not committed.
From release 2.0 on the timing views model the clock gates inside the block, so the chip sees only the ports'
arcs against ``clk``, with the gated tree's insertion delay in them.
Release 1.1's were built the same way at commit 0fdc098 by ``make eco1-gds eco1-views`` from the ECO's final
database, with the same names.

.. list-table::
   :header-rows: 1

   * - File
     - Holds
     - Corner or mode
   * - ``final.gds``
     - the routed block with the kit's cell layouts, the memories as empty cells
     - layout
   * - ``views/canceller.lef``
     - the abstract with pins, supply pins and obstructions on M1 to M8
     - layout
   * - ``views/canceller_ss.lib``
     - timing model of the ports and the clock
     - SS, ``func``
   * - ``views/canceller_ff.lib``
     - timing model of the ports and the clock
     - FF, ``func``
   * - ``views/canceller.v``
     - the routed netlist with scan stitched, without fill and taps
     - all
   * - ``views/canceller_ss.spef``
     - extracted parasitics of the routed block
     - SS
   * - ``views/canceller_ff.spef``
     - extracted parasitics of the routed block
     - FF
   * - ``views/canceller_func.sdc``
     - the block's functional constraints
     - ``func``
   * - ``views/canceller_shift.sdc``
     - the block's shift constraints
     - ``shift``

The wide derivative
-------------------

``canceller_wide`` is release 3.0's netlist laid out again for the second modem, whose four instances stand side by
side under the receive chain in a slot with long edges east and west.
Its function, ports, clocks, modes, constraints, scan chains and limits are ``canceller``'s.
Its outline, pins, supply pins, clock tree and timing views are its own, and the figures below are from run
r31-wide-candidate.

The die is 240.84 x 120.42 um with the core at 2.16 um from the east and west edges and 1.08 um from the north and
south edges, and its long edges run east and west.
The capture memories take the west end, the solver's four memories the east end, and the delay memory stands on the
south edge beside the transmit window.
The east and west edges carry no pins, because they face the neighbouring instances.
All signal pins are on M5.

Written by ``make handoff-figures``, pin centres in um from the die's west edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Lowest x
     - Highest x
   * - south
     - ``ring_clk``, ``ring_rst_n``, ``node_id*``, ``ring_in_valid``, ``ring_in_data*``
     - 21
     - 32.076
     - 33.996
   * - south
     - ``scan_in*``, ``test_mode``, ``scan_en``
     - 14
     - 94.956
     - 96.204
   * - south
     - ``clk``, ``rst_n``
     - 2
     - 108.444
     - 109.404
   * - south
     - ``tx_valid``, ``tx_data*``
     - 33
     - 110.508
     - 113.580
   * - south
     - ``scan_out*``
     - 12
     - 131.436
     - 132.492
   * - south
     - ``ring_out_valid``, ``ring_out_data*``
     - 17
     - 206.028
     - 207.564
   * - north
     - ``clean_valid``, ``clean_data*``
     - 33
     - 115.404
     - 118.476
   * - north
     - ``dl_valid``, ``dl_data*``
     - 33
     - 120.492
     - 123.564

The pin placer may move pins within their window or region, so the regions of the layout's settings are the
frozen plan and the figures above are this layout's.

Slot and supply
~~~~~~~~~~~~~~~

The four instances must stand at a pitch of 259.2 um along the slot, twelve pitches of the chip's 21.6 um M9 grid,
which leaves 18.36 um between neighbours and takes 1,018.44 um for four.
The die's width of 240.84 um is 11.15 M9 pitches, so at any other pitch the instances would meet the grid at
different offsets, while the block's drop was judged at one.
The ring runs along the south edge from one instance's ``ring_out_*`` (x about 207 um) to the next one's
``ring_in_*`` (x about 33 um, 85 um further along the slot), and the transmit stream reaches every instance at the
middle of its south edge.

The supply pins are six M8 straps of each rail, 1.6 um wide, east to west across the core at a pitch of 21.6 um,
with the first VDD centre at y = 7.88 um and the first VSS centre at y = 5.08 um.
The chip's M9 grid must cross them as over ``canceller``: straps of each rail every 21.6 um, the first VDD centre
at x = 5.4 um and the first VSS centre at x = 16.2 um from the block's west edge.
That gives 66 feed points on each rail, and sign-off's static drop at them is 0.96% on VDD and 0.75% on VSS, both
worst at the row memory on the east edge (estimate, on the memories' stated power).
The chip's own drop down to the M9 straps is the chip's budget, as for ``canceller``.

Timing
~~~~~~

The budgets are ``canceller``'s and count from the clock at the registers.
The derivative's tree is shorter, because the trunk climbs half as far from the south pin to the die's centre: the
mean insertion delay at SS is 329.9 ps against 372.7 ps in ``canceller``.

Written by ``make handoff-figures``, in ps at SS (worst bit, first entry of the tables):

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - SS first entry
     - FF first entry
     - Budget
     - Used at SS
     - Margin
   * - ``dl_valid``, ``dl_data[31:0]``
     - setup
     - -96.8
     - -69.9
     - 316.0
     - 233.1
     - 82.9
   * - ``dl_valid``, ``dl_data[31:0]``
     - hold
     - 217.0
     - 130.1
     -
     -
     -
   * - ``tx_valid``, ``tx_data[31:0]``
     - setup
     - -68.1
     - -60.5
     - 504.0
     - 261.8
     - 242.2
   * - ``tx_valid``, ``tx_data[31:0]``
     - hold
     - 179.9
     - 117.4
     -
     -
     -
   * - ``clean_valid``, ``clean_data[31:0]``
     - clock to output, largest
     - 444.4
     - 237.7
     - 316.0
     - 114.5
     - 201.5
   * - ``clean_valid``, ``clean_data[31:0]``
     - clock to output, smallest
     - 387.8
     - 211.2
     -
     -
     -

.. list-table::
   :header-rows: 1

   * - Clock tree path, ``clk`` to the registers
     - SS first entry
     - FF first entry
   * - shortest
     - 275.9 to 288.5 ps
     - 151.2 to 154.0 ps
   * - longest
     - 364.0 to 383.8 ps
     - 203.1 to 207.2 ps

Views
~~~~~

``make LEVEL=canceller_wide gds views`` writes the derivative's files into ``build/flow-wide/`` with the level's
name: ``final.gds``, ``views/canceller_wide.lef``, ``canceller_wide_ss.lib``, ``canceller_wide_ff.lib``,
``canceller_wide.v``, ``canceller_wide_ss.spef``, ``canceller_wide_ff.spef``, ``canceller_wide_func.sdc`` and
``canceller_wide_shift.sdc``.
The macro in the LEF, the cell in the timing models and the module in the netlist are all named ``canceller``, as in
``canceller``'s own views, so one library can hold the views of one level only.
A chip that needs both must keep them in separate libraries, or rename one level's views as a whole.

