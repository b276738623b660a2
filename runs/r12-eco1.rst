r12-eco1: functional ECO 1 signed off
=====================================

The run took ``make signoff-eco1 SIGNOFF_FLAGS=--record`` on the files of commit 1988149, committed while it ran.
Its build folder held release 1.0's layout, rebuilt from the same files, whose stages' inputs have not changed
since 12989b0. It built the patched copy, synthesized it, ran the ECO stage on release 1.0's routed database before
fill, the GDS and the views, then the whole sign-off of ``signoff/canceller_eco1.toml`` and the project's own
checks on the ECO's layout. It wrote the ECO's figures to ``runs/signoff.csv``, committed in bb49d45.

What changed
------------

The delay line's write side (Canceller interface, section Transmit stream): a ``tx_valid`` one or two cycles after
a zero replaces that zero at its address without advancing the write count, and the zeros keep release 1.0's
timing. The patches ``eco/rtl.patch``, ``eco/model.patch`` and ``eco/bench.patch`` make the patched copy.

.. list-table::
   :header-rows: 1

   * - Change, from the frozen check and the stage
     - Count
   * - registers whose next state changed (``u_delay_line`` idle_count, head, write_address, ram_addr)
     - 29
   * - cells added: gates copied from synthesis of the patched copy
     - 175
   * - cells added: buffers beside far leaf drivers (the compute reset and four DELAY bits)
     - 5
   * - cells added: hold buffers on new nets
     - 10
   * - cells removed: the gates of the old cones
     - 100
   * - start cells resized or moved
     - 0 and 0
   * - nets rerouted (sign-off's count; the stage counts 283 whose pins changed)
     - 393
   * - router DRC markers, antenna violations
     - 0 and 0

The stage compared 15,644 register inputs of the two synthesized netlists: 6,524 by equal structure, 7,855 by
decision diagrams (29 changed) and 1,265 of the datapath by 4,096 random vectors only. Sign-off's equivalence
check then proved the ECO's netlist equal to the patched netlist outright, so no change rests on the random
vectors.

Report lines
------------

::

  signoff run signoff/canceller_eco1.toml --out build/signoff-eco1 -j 8 --record
  PASS  lock         1 of 1 items passed
  PASS  equiv        6 of 6 items passed
  PASS  frozen       7 of 7 items passed
          note: placement: frozen.except allows 100 changes
  PASS  slack        36 of 36 items passed
          setup/func/SS : 0.00968 ns, u_ring.u_compute_reset_sync/u_sync.second_stage$_DFF_P_/QN
                          to u_filter.u_lane_gate_0.u_icg/ENA
          hold/func/FF : 0.01016 ns, u_capture.ram_b_wdata[87]$_DFFE_PP_/QN
                         to u_capture.u_capture_ram_b.u_macro/wd_in[87]
          setup/shift/SS : 0.11193 ns, rst_n to u_filter.u_coefficient_file.active_lower[174]$_SDFFE_PP0P_/D
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed (lines 100%, branches 99.2%)
  PASS  rtl          6 of 6 items passed
  PASS  ir           2 of 2 items passed (VDD 1.7687%, VSS 1.9199%)
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed (26 of 30, 16 of 20 in control logic)
  PASS  goals        6 of 6 items passed
          cells_moved : 0 (at most 0)
          bench_misaligned_reads : 0 (at most 0)
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS canceller_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  Check of final in func mode passed
  Check of final in shift mode passed
  floorplan check passed
  SCAN PASS
  XPROP PASS
  ECO 1 final: VT rvt_pct 99.7
  ECO 1 final: VT slvt_pct 0.0
  hand-off figures written to build/eco1/handoff/figures.rst

Before and after
----------------

Release 1.0's figures are those of r11-release, which r10-candidate's record gives.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r11-release)
     - Release 1.1 (r12-eco1)
   * - setup slack, functional, SS
     - +13.2 ps
     - +9.7 ps (same path: the compute reset into a filter lane's clock gate)
   * - setup slack, shift, SS
     - +118.1 ps
     - +111.9 ps
   * - hold slack, functional and shift, SS
     - +39.1 ps
     - +39.1 ps
   * - hold slack, functional and shift, FF
     - +10.2 ps
     - +10.2 ps
   * - static IR drop, VDD and VSS
     - 1.77% and 1.92%
     - 1.77% and 1.92%
   * - RVT, LVT and SLVT shares
     - 99.8%, 0.2%, 0.0%
     - 99.7%, 0.3%, 0.0%
   * - standard cell leakage at TT
     - 8.78 uW
     - 8.79 uW
   * - cells, synthesized and placed
     - 59,164 and 68,678
     - 59,714 and 68,768
   * - cell area
     - 11,693.6 um2
     - 11,701 um2
   * - power on the workload at TT (estimate)
     - 75.3 mW
     - 75.3 mW
   * - mean clock insertion at the port registers, SS
     - 302.8 ps
     - 302.1 ps

The setup path lost 3.5 ps although none of its cells changed. The router moved wires beside the rerouted nets,
the compute reset's root among them, where the stage put a buffer beside the driver for the new loads.

Jitter run on both RTLs
-----------------------

``+test=jitter`` trains one block at a lead of 5 cycles, turns adaptation off and then runs every transmit phase,
leads 1 to 17 and then 18 (phase 0), each with a burst that carries a late sample, early then late, late then
early, two lates and random jitter and ends late, an idle stretch, a resumption on the same grid whose first sample
is late, and a second idle stretch. Phase 0 has no early samples. DELAY is 9. Each cleaned sample is checked
against the transmit samples of its own index, with zeros in the idle stretches.

.. list-table::
   :header-rows: 1

   * - RTL
     - Verdict
     - ``FIGURE misaligned_reads``
   * - patched (sign-off bench check of this run)
     - BENCH PASS, 123 samples checked at each lead
     - 0
   * - release 1.0 (``make eco1-bench-release-1-0``)
     - BENCH FAIL at every lead, 39 to 49 misaligned reads each
     - 791

On release 1.0 the first mismatches fit the stream one sample newer, as the Canceller interface now says, and not
one older.

What failed or went unchecked
-----------------------------

- Eight mutants survive, within the bars, the same eight as in the base runs (``runs/b01-mutants.rst``, where
  the memory's read flag is number 20 and here 21). One of them is in the delay line, ``ready_port`` stuck at 1.
  With the ECO it also starts the zero timing from reset, which shows only where a burst's first sample lands one
  or two cycles after such a zero at phase 0 or 17, the weakness below, and the bench knows the load's cycle only
  within 34 ns. No check catches it.
- Weakness by reasoning and in the model's tests: a burst whose first sample lands one or two cycles after an idle
  zero of another grid is absorbed into the zero grid, and a later late sample can then go in as an extra write.
  The Canceller interface states it. The bench does not run it as a pass case.
- The 11 other bench runs were not run on release 1.0's RTL with the patched bench.
- DRC ran on 65 of the die's 325 windows, the deck's default.
- The memories remain abstract views, so their timing, power, leakage and IR drop are estimates, as in release 1.0.
- Capture mode is not timed, as in release 1.0.
- The worst paths by group (``make path-groups``) were not written for the ECO's layout; sign-off's slack check
  covers it.
