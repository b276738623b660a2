r05-final: first streamed layout and the first timing run of sign-off
=====================================================================

The tap count M changed from 3 to 2, with fixes in sample control and the solver, and the stages from synthesis on
ran again. The routed database went through fill, the tap check, the GDS merge and the hand-off views, and
sign-off's timing group ran on the final DEF. From this run on the design is at M = 2, with a core of 117.7 by
235.4 um.

Report lines
------------

::

  Scene func_slow  setup WNS    59.5 ps, TNS       0.0 ps, hold WNS    34.0 ps, TNS       0.0 ps
  Scene func_fast  setup WNS   170.5 ps, TNS       0.0 ps, hold WNS    12.3 ps, TNS       0.0 ps
  [INFO DPL-0050] No fillers found for LVTN.                  (first try, RVT fillers only)
  PASS  slack        36 of 36 items passed
  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 3 ports meet logic with no buffer or pad between: node_id[0], node_id[1], ring_rst_n
  FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 72.532 ps (at most 60), u_solver.u_rotation.out_ri[11]$_DFF_P_/CLK; 39 of 14884 pins over

Diagnosis
---------

- Fill needs fillers of each flavour, since a filler must carry the implant of the cells beside it. The list now
  holds the RVT and LVT fillers.
- Three inputs feed gates straight from the pin. The clock tree stage now puts a buffer beside each input port whose
  net reaches a gate other than a buffer or a flop.
- Each memory clock pin loads its net with 25 fF, as much as some 60 flop clock pins. The leaf that took the row
  register file's two pins drove 65 fF and its flops saw a 72.5 ps edge at TT. Each memory now gets a clock buffer
  of its own beside it, fed from the net above the nearest leaf buffer, so that it is clocked with that leaf's
  registers.
- Sign-off read setup slack +65.6 ps and hold slack +10.4 ps, against +59.5 ps and +12.3 ps in the flow. Port skew
  at ``clk`` was 14.8 ps (limit 45.2 ps), and the clock skew 35.3 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow (extracted)
     - sign-off
   * - Setup WNS, SS func (ps)
     - +59.5
     - +65.6
   * - Hold WNS, FF func (ps)
     - +12.3
     - +10.4
   * - Worst clock pin slew, TT (ps)
     -
     - 72.5
   * - Port skew at clk (ps)
     - 6.4
     - 14.8
