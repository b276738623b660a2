r15-gates: first layout of the gated RTL
========================================

The run took ``make signoff SIGNOFF_FLAGS=--record`` on the files of commit ab29e5e: the gated RTL, the memory
gates hung in place of the nearest leaf buffer, the outline held at 58% and the power table. It rebuilt the layout
from synthesis at the flow's default of 4 threads, the GDS and the views, and ran the whole sign-off. It failed on
one check, so the project's own checks after it did not run, and its figures were not committed.

Report lines
------------

::

  FAIL  electrical   9 of 13 items passed
          fail slew/func/SS: 8 pins over; worst u_delay_line.u_delay_ram.u_macro_gate.u_icg/GCLK 0.5177 ns
               (at most 0.32), u_solver.u_factor_ram_2.u_macro_gate.u_icg/GCLK 0.3877 ns (at most 0.32)
          fail slew/func/TT: 1 pins over; worst u_delay_line.u_delay_ram.u_macro_gate.u_icg/GCLK 0.325 ns
  PASS  slack        36 of 36 items passed
          setup/func/SS: 0.024675 ns, u_solver.u_angle.g_divider[0].u_divider.first
                         to u_solver.u_angle.g_divider[0].u_divider.remainder[1]
  PASS  power        4 of 4 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        6 of 6 items passed
  figures: power_mw=38.393 synth_cells=70995
  SIGNOFF FAIL canceller (not signed off): 27 passed; failed: electrical

Diagnosis and fix
-----------------

Every memory's clock pin is now driven by its own gate, and the tree builder repairs no slew behind a gate that it
does not see. The placer left each memory gate where its enable and clock pulled it, the delay memory's 25 um from
the macro's pin, and the unit-sized gate drove that wire and the 25 fF pin at up to 518 ps of slew at SS (limit
320 ps). In release 1.1 a buffer beside the memory drove the pin.

Two trials from the same netlist were each checked with ``signoff run --only electrical``. Moving each gate beside
its pin and sizing it up passed, but the delay memory's gate then hung 75 um from the nearest leaf of its tree.
Sizing the gate to ICGx4 where the placer left it passed as well, with every gate within 20 um of its leaf and the
flow's setup and hold at +20.4 and +11.0 ps. That second fix is in commit ad65640 (``flow/cts.tcl``,
``memory_gate_cell`` in ``flow/settings.tcl``), and r16-candidate is its run.

The rest of this run matched what r16-candidate shows: power 38.4 mW against 74.2 mW in r14-fold, setup +24.7 ps
and hold +9.7 ps at FF.
