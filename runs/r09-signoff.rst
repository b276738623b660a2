r09-signoff: whole sign-off passes
==================================

The clock tree stage now gives each input a port buffer where its pin drives a plain flop (r08-signoff), which
adds one to each reset pin. The flow ran again from the clock tree to GDS and the views, and sign-off ran whole
on the final DEF and GDS, with ``--record``, followed by the flow and floorplan checks.

Report lines
------------

::

  Port rst_n gets a buffer
  Leakage recovery: 4011 cells with more than 20 ps of setup slack
  Leakage recovery: 3871 cells to a higher Vt
  PASS  electrical   13 of 13 items passed
          port_buffers : 0 ports meet logic with no buffer or pad between
  PASS  slack        36 of 36 items passed
          setup/func/SS : 0.02435 ns (at least 0)
          hold/func/FF : 0.010054 ns (at least 0)
  PASS  ir           2 of 2 items passed
          drop/VDD : 1.7641 % (at most 3), 12.3 mV at u_solver.u_row_ram.u_macro (60.232, 224.592)
          drop/VSS : 1.9127 % (at most 3), 13.4 mV at u_solver.u_row_ram.u_macro (60.232, 224.592)
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS canceller: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  Check of scan_stitch in func mode passed
  Check of scan_stitch in shift mode passed
  floorplan check passed

Diagnosis
---------

- Every check passed, and the figures of this run stand in ``runs/signoff.csv``. The scan shift passed on all
  12 chains of the final netlist of r08-signoff, whose logic this run shares.
- Leakage recovery took 3,871 of 4,019 LVT cells to RVT. Setup at SS in functional mode went from +58.6 ps to
  +20.2 ps in the flow, and sign-off read +24.4 ps. Hold at FF stayed at +9.6 ps in the flow, and sign-off read
  +10.1 ps. The SLVT share is 0% and the RVT share 99.8%, against the specification's cap of 25% and floor of 30%.
- Cell leakage at TT fell by 17%, from 10.46 to 8.71 uW. The memories' stated leakage of 0.902 mW is nearly all
  of the block's 0.911 mW, so the block as a whole gained 0.2%. Both memory figures are estimates.
- The static drop is 1.76% on VDD and 1.91% on VSS, from 66 and 55 feed points, and is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08-signoff
     - r09-signoff
   * - Verdict
     - FAIL (electrical)
     - PASS
   * - Ports without a buffer
     - 1
     - 0
   * - Setup WNS, SS func, flow and sign-off (ps)
     - +20.2 and +25.4
     - +20.2 and +24.4
   * - Hold WNS, FF func, flow and sign-off (ps)
     - +10.3 and +11.8
     - +9.6 and +10.1
   * - Static IR drop, VDD and VSS (%)
     - 1.76 and 1.91
     - 1.76 and 1.91
   * - Vt shares before recovery (RVT, LVT, SLVT)
     - 94.2%, 5.8%, 0%
     - 94.2%, 5.8%, 0%
   * - Vt shares after recovery (RVT, LVT, SLVT)
     - 99.8%, 0.2%, 0%
     - 99.8%, 0.2%, 0%
   * - Cell leakage at TT, before and after recovery (uW)
     - 10.44 and 8.68
     - 10.46 and 8.71
   * - Leakage at TT with the memories, before and after recovery (mW)
     - 0.913 and 0.911
     - 0.913 and 0.911
   * - Cells and area (um2)
     - 69,166 and 11,701.3
     - 69,155 and 11,711.3
