r14-fold: power of the folded RTL
=================================

The run built a new implementation of the folded RTL (release 1.1's function in ``rtl/``, commit 5663c3a) from
synthesis to GDS with the flow of release 1.1 (``make finish gds``, 4 threads), and ran sign-off's power check
alone on it (``signoff run signoff/canceller.toml --only power``). It is the "before" of the power recovery:
release 1.1's own figure, 75.3 mW (r13-release), came from the ECO's layout, which the fold no longer rebuilds.
No other check was run on this layout, and its timing figures are the flow's own.

Report lines
------------

::

  PASS  power        4 of 4 items passed, 601 s
          note: activity comes from a run without cell delays, so glitch power is left out
  figures: power_mw=74.217

The flow's last report: 68,523 cells, 11,536.8 um2, setup WNS +20.3 ps, hold WNS +10.1 ps. The mean clock
insertion at SS, from ``make views handoff-figures`` on the same layout, is 303.5 ps.

Power by kind and by memory
---------------------------

``make power-table`` (``scripts/power_table.py``) split sign-off's per-instance power of the workload run. Each
memory also carries its stated power from the limits.

.. list-table::
   :header-rows: 1

   * - Kind
     - Instances
     - mW
   * - memory views
     - 7
     - 24.126
   * - memories' stated power
     - 7
     - 21.000
   * - flip-flops
     - 14,884
     - 17.985
   * - clock buffers
     - 467
     - 7.285
   * - clock gates
     - 8
     - 0.064
   * - logic (hold, repair and port buffers included)
     - 53,164
     - 3.756
   * - total
     -
     - 74.217

The three memories of capture and the delay line hang on the ungated tree, and the four of the solver behind the
solver's gate. Each memory view draws about 3.0 mW (the register file 5.8 mW) whatever its accesses, since its
clock pin toggles in every cycle in which its tree runs.

.. list-table::
   :header-rows: 1

   * - Gate
     - Flops behind it
     - Open share
   * - ``u_solver.u_clock_gate``
     - 8,046 and 5 memory pins
     - 95.9%
   * - ``u_basis_generator.u_clock_gate``
     - 1,296
     - 99.5%
   * - ``u_filter.u_lane_gate_0`` and ``u_lane_gate_1``
     - 1,539 and 1,455
     - 83.1%
   * - ``u_delay_line.u_clock_gate``
     - 74
     - 12.5%
   * - ``u_capture.u_clock_gate``
     - 496
     - 2.1%
   * - ``u_filter.u_shadow_gate``
     - 432
     - 1.6%
   * - ``u_ring.u_config.u_copy_clock_gate``
     - 83
     - 1.6%

13,421 of the 14,884 flops sit behind one of the eight gates, but the three largest are open 84 to 100% of the
run. The solver's gate alone feeds 222 clock buffers, which draw 4.1 of the 7.3 mW of the clock buffers.

What went unchecked
-------------------

Only the power check ran on this layout. Its timing, electrical and layout checks were not run, and the layout was
not kept: it is the reference for the power table only.
