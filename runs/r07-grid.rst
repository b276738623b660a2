r07-grid: memory gap, memory straps, kept reset synchronizers and leakage recovery
===================================================================================

The flow ran from synthesis to GDS and the views with four changes. Synthesis keeps the reset synchronizers as
modules, the floorplan leaves a gap between stacked memories, the power grid gives each memory M5 straps of its
own, and a new stage after routing swaps cells to a higher Vt where their slack allows. Sign-off then ran routing,
power and IR drop, and crossings on their own, on the final DEF and GDS.

Report lines
------------

::

  Leakage recovery: 3595 cells with more than 20 ps of setup slack
  Leakage recovery: 3422 cells to a higher Vt
  Scene func_slow  setup WNS    20.2 ps, TNS       0.0 ps, hold WNS    29.3 ps, TNS       0.0 ps
  Scene func_fast  setup WNS   174.4 ps, TNS       0.0 ps, hold WNS    12.1 ps, TNS       0.0 ps
  PASS  power        4 of 4 items passed                     (75.36 mW at TT)
          rules: 0 violations                                (routing)
          drop/VDD: 1.7621 % (at most 3), 12.3 mV at u_solver.u_row_ram.u_macro (60.232, 224.592)
          drop/VSS: 1.9114 % (at most 3), 13.4 mV at u_solver.u_row_ram.u_macro (60.232, 224.592)
  OPEN  crossings    5 of 6 items passed
          fail reset/rst_n: rst_n reaches u_basis_generator.u_clock_gate.u_icg.ENA, which is no flip-flop, ... and 1815 more

Diagnosis
---------

- Stacked memories now stand four M4 pitches apart, rounded up to a whole row (0.27 um, 0.288 um once the lower
  one is on the M4 grid). The router finished with no marker, and sign-off's routing check found no violation.
- Each memory carries M5 strap pairs 1.08 um apart across its M4 supply bars, seven over the 8.36 um memories and
  fifteen over the 16.72 um ones, with vias down to every bar and up to every M6 strap that crosses. The worst
  drop is still at the register file, but at 1.76% on VDD and 1.91% on VSS. The figures rest on the stated memory
  power and are estimates.
- The kept hierarchy adds 133 um2 of cells, so the core grew to 118.26 by 236.52 um and the die to 120.42 by
  240.84 um. The M8 supply pins keep their places, so the feed points, now written from the final DEF, are the
  same 66 on VDD and 55 on VSS.
- The netlist now holds three variants of the reset synchronizer. The scan swap found all eight stages by tracing
  from the reset pins, the flow check passed in both modes with every query of the constraints matched, and the
  placed netlist proved equivalent to the RTL. The floorplan check expected stacked memories to abut, and now
  expects the gap.
- The crossing fault remains. Synthesis wrote the compute reset's bypass (``u_ring.u_compute_reset_sync``) as an
  AO222 whose third pair, the inverted pin and the synchronized reset, is the consensus of the other two. That
  pair changes nothing in the function, but ``test_mode`` = 0 blocks only the first pair, so the pin still reaches
  the 1,818 loads in the structure. The other three synchronizers came out as AO32 or NOR2 and AOI21, which
  ``test_mode`` blocks. The scan swap stage now rebuilds such a gate in its AO22 form (r08-signoff).
- Leakage recovery took 3,422 of the 3,603 LVT cells to RVT. Setup at SS in functional mode fell from +67.3 ps
  to +20.2 ps, the stage's margin, and hold stayed where it was at every corner. Cell leakage at TT fell by 13.5%,
  but the memories' stated leakage of 0.902 mW is nearly all of the block's.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06-signoff
     - r07-grid
   * - Router violations
     - 1
     - 0
   * - Static IR drop, VDD and VSS (%)
     - 3.42 and 3.45
     - 1.76 and 1.91
   * - Setup WNS, SS func, before and after recovery (ps)
     - +55.0
     - +67.3 and +20.2
   * - Hold WNS, FF func (ps)
     - +13.4
     - +12.1
   * - Vt shares before recovery (RVT, LVT, SLVT)
     - 94.7%, 5.3%, 0%
     - 94.8%, 5.2%, 0%
   * - Vt shares after recovery (RVT, LVT, SLVT)
     -
     - 99.7%, 0.3%, 0%
   * - Cell leakage at TT, before and after recovery (uW)
     -
     - 9.90 and 8.56
   * - Leakage at TT with the memories, before and after recovery (mW)
     -
     - 0.912 and 0.911
   * - Cells and area (um2)
     - 68,021 and 11,482.0
     - 69,267 and 11,671.0
