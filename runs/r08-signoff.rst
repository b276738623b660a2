r08-signoff: first whole sign-off
=================================

The scan swap stage now rebuilds a reset synchronizer's bypass gate in its 2-2 form where synthesis wrote it
with a consensus pair (r07-grid). The flow ran from synthesis to GDS and the views, and sign-off ran whole on the
final DEF and GDS, with ``--record``.

Report lines
------------

::

  Reset bypass u_ring.u_compute_reset_sync/_09_ rebuilt as AO22x2_ASAP7_75t_L
  Leakage recovery: 3866 cells to a higher Vt
  PASS  crossings    6 of 6 items passed
          reset/rst_n : 4 crossings
  PASS  slack        36 of 36 items passed
          setup/func/SS : 0.025386 ns (at least 0)
          hold/func/FF : 0.011785 ns (at least 0)
  PASS  ir           2 of 2 items passed
          drop/VDD : 1.764 % (at most 3), 12.3 mV at u_solver.u_row_ram.u_macro (60.232, 224.592)
          drop/VSS : 1.9127 % (at most 3), 13.4 mV at u_solver.u_row_ram.u_macro (60.232, 224.592)
  PASS  drc          3 of 3 items passed
  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL canceller (not signed off): 27 passed; failed: electrical

Diagnosis
---------

- The rebuilt bypass leaves ``test_mode`` on both pairs, so the compute reset reaches only its four synchronizer
  chains, and the crossing check passes. The placed netlist proved equivalent to the RTL with the rebuilt gate,
  and the scan shift passed on all 12 chains of the final netlist.
- In this build a repair buffer stood between ``rst_n`` and the synchronizers' gates, so the pin drove that
  buffer and two plain synchronizer flops. The clock tree stage took flops as buffered loads and gave the pin no
  buffer of its own, but sign-off wants a buffer at each port that switches. The stage now treats plain flops as
  logic, and both reset pins get a port buffer (r09-signoff).
- Sign-off read +25.4 ps of setup slack and +11.8 ps of hold slack, against +20.2 ps and +10.3 ps in the flow.
  Leakage recovery leaves the flow's 20 ps margin in hand.
- The run wrote ``runs/signoff.csv`` though it failed. That file was removed, to be written by a run that passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07-grid
     - r08-signoff
   * - Crossing fault at ``rst_n`` (loads)
     - 1,818
     - 0
   * - Setup WNS, SS func, flow and sign-off (ps)
     - +20.2
     - +20.2 and +25.4
   * - Hold WNS, FF func, flow and sign-off (ps)
     - +12.1
     - +10.3 and +11.8
   * - Static IR drop, VDD and VSS (%)
     - 1.76 and 1.91
     - 1.76 and 1.91
   * - Ports without a buffer
     - 0
     - 1
   * - Vt shares before recovery (RVT, LVT, SLVT)
     - 94.8%, 5.2%, 0%
     - 94.2%, 5.8%, 0%
   * - Vt shares after recovery (RVT, LVT, SLVT)
     - 99.7%, 0.3%, 0%
     - 99.8%, 0.2%, 0%
   * - Cell leakage at TT, before and after recovery (uW)
     - 9.90 and 8.56
     - 10.44 and 8.68
   * - Cells and area (um2)
     - 69,267 and 11,671.0
     - 69,166 and 11,701.3
