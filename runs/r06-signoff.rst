r06-signoff: memory clock buffers, port buffers and the layout checks
=====================================================================

The clock tree stage now puts a buffer beside each memory's clock pins and beside each input that fed gates
straight from its pin. Sign-off then ran on the final DEF and GDS in parts: timing, crossings and the layout checks,
then DRC and LVS, then power and IR drop.

Report lines
------------

::

  PASS  electrical   13 of 13 items passed
  PASS  clocks       16 of 16 items passed
          slew/func/TT 25.958 ps (at most 60); port_skew/func/SS/clk 0.011388 ns (at most 0.0452)
  PASS  slack        36 of 36 items passed
  FAIL  routing      4 of 5 items passed
          fail rules/Metal_Spacing/M4: 1 ...: _014917_ and inst:u_solver.u_factor_ram_1.u_macro at 102.092 195.624 um
  FAIL  crossings    5 of 6 items passed
          fail reset/rst_n: rst_n reaches u_basis_generator.u_clock_gate.u_icg.ENA, which is no flip-flop, ... and 1815 more
  PASS  power        4 of 4 items passed                     (75.4 mW at TT)
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.4249 % (at most 3), 24 mV at u_solver.u_row_ram.u_macro (59.962, 223.488)
          fail drop/VSS: 3.4534 % (at most 3), 24.2 mV at u_solver.u_row_ram.u_macro (59.962, 223.488)
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
          note: 38861 markers lie in 14 rules that stock blocks break too, and are not judged

Diagnosis
---------

- The memory buffers took the worst clock pin edge at TT from 72.5 ps to 26.0 ps. Clock skew is 15.8 ps, and the
  121 port registers of ``clk`` lie within 11.4 ps of the mean arrival of 321 ps at SS.
- The routing marker is the one of r03-route, where two factor banks abut. It stays until the floorplan leaves a gap
  between stacked memories.
- The crossing fault lies in the netlist, not in the layout. Synthesis merges the test-mode bypass mux of the
  compute reset into the gates after it, so ``rst_n`` reaches 1,818 clock gate enables and register inputs in the
  structure, although ``test_mode`` = 0 blocks every such path in functional mode. The mux must stay a cell of its
  own, in the reset synchronizer or by a keep in the synthesis script.
- The flow's own tap check passed (every cell within 30 um of a tap in its row), and with the reach set to 10 um
  it failed as it should, on 32,541 cells.
- The drop was judged from 121 feed points, where assumed chip M9 straps of each rail, 21.6 um apart, cross the M8
  supply pins. Cells drop 1.1% on VDD and 1.4% on VSS at most. The worst point is the register file, whose 2 mW
  enter through the single M5 strap of each rail that crosses its M4 supply bars. The memory grid needs M5 straps
  of its own over each memory, about 1 um apart. The figure rests on the stated memory power and is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05-final
     - r06-signoff
   * - Setup slack, sign-off (ps)
     - +65.6
     - +53.6
   * - Hold slack, sign-off (ps)
     - +10.4
     - +11.6
   * - Worst clock pin slew, TT (ps)
     - 72.5
     - 26.0
   * - Port skew at clk (ps)
     - 14.8
     - 11.4
   * - Ports without a buffer
     - 3
     - 0
   * - Router violations
     - 1
     - 1
   * - Static IR drop, VDD and VSS (%)
     -
     - 3.42 and 3.45
