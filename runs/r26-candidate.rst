r26-candidate: release 3.0 signed off with its figures recorded
===============================================================

The run took ``make signoff SIGNOFF_FLAGS=--record`` on the files of commit e2b4480 (the folded RTL, the leaves
named BUFx16f, the spares moved and packed after the tree, leakage recovery at 25 ps) with 8 threads, in a checkout
beside the lock, so the lock was compared. It built the layout from synthesis to GDS and views, ran the whole
sign-off with 8 jobs and wrote the figures to ``runs/signoff.csv``, then ran the project's own checks, release
3.0's RTL proof and release 2.1's first burst. It took 65 minutes, beside ``make ci`` on a clean clone for the
first 20. Sign-off gave SIGNOFF PASS, 28 checks passed, lock 3 of 3.

An earlier flow with the leakage recovery margin at 20 ps, as in release 2.1, ended at +20.0 ps in the flow and
+23.2 ps at sign-off (``signoff run --only slack,electrical,clocks``), under release 2.1's +24.4 ps. The margin went
to 25 ps, which gave +25.2 ps in the flow and +27.2 ps at sign-off, with 99.6% RVT after recovery as before.

Before and after
----------------

Release 2.1's figures are those of r23-release, whose base layout is release 2.1's byte for byte, and of release
2.1's build in r25-tree for the tree.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1
     - Release 3.0 (this run)
   * - cells at synthesis, placed cells
     - 58,116 and 75,960
     - 58,159 and 76,089
   * - utilization at the floorplan (floorplan check), after placement (sign-off)
     - 53.7%, 63.8%
     - 53.8%, 63.8%
   * - clock buffers on ``clk`` (with the root buffer) and ``ring_clk``
     - 1,122 and 12
     - **606 and 13**
   * - leaves on ``clk``: nets, registers a leaf, main driver
     - 871, 16.8, BUFx8 (420)
     - 460, 31.7, BUFx16f (396)
   * - builder's latency and skew on ``clk`` after the tree (CTS-0901)
     - 398.5 to 408.1 ps, 9.6 ps
     - 367.0 to 378.5 ps, 11.5 ps
   * - mean clock arrival at the port registers, SS (sign-off)
     - 372.8 ps
     - 346.6 ps
   * - clock insertion, shortest and longest path, SS first entry (hand-off figures)
     - 334.2 to 352.6 and 416.3 to 443.2 ps
     - 310.9 to 320.7 and 408.0 to 434.5 ps
   * - clock skew, port register skew, clock slew (sign-off)
     - 25.2 ps, 5.9 ps, 26.1 ps
     - 30.7 ps, 8.1 ps, 35.2 ps
   * - setup at SS, func and shift
     - +24.4 ps, +108.3 ps
     - **+27.2 ps**, +119.5 ps
   * - setup at TT and FF, func
     - +123.3 ps, +164.3 ps
     - +128.0 ps, +166.1 ps
   * - hold at SS, TT and FF (both modes alike)
     - +39.5 ps, +23.6 ps, +11.5 ps
     - +29.0 ps, +18.5 ps, **+5.7 ps**
   * - hold buffers of the tree stage's repair
     - 7,657
     - 8,546
   * - power on the workload at TT
     - 37.56 mW
     - **36.97 mW**
   * - clock buffers, clock gates, flip-flops, logic (power table)
     - 4.301, 0.340, 5.948, 3.486 mW
     - 3.696, 0.309, 5.912, 3.564 mW
   * - memories, view and stated (power table)
     - 2.489 and 21.000 mW
     - 2.487 and 21.000 mW
   * - sign-off's clock power (kind ``clock``)
     - 4.64 mW
     - 4.00 mW
   * - IR drop, VDD and VSS (estimate)
     - 0.71% and 0.79%
     - 0.61% and 0.66%
   * - RVT, LVT and SLVT after leakage recovery (before)
     - 99.6%, 0.4%, 0.0% (94.5% RVT)
     - 99.6%, 0.4%, 0.0% (95.8% RVT)
   * - cells' TT leakage after recovery
     - 10.21 uW
     - 10.02 uW
   * - farthest row site from a spare of each kind
     - 13.7 um
     - 10.56 um (the flop), 9.97 to 10.43 um for the others
   * - mutants, release draw
     - 27 of 30 and 17 of 20 (ECO 2: 26 and 17)
     - 26 of 30 and 17 of 20
   * - coverage, lines and branches
     - 100%, 97.97% (915 of 934)
     - 100%, 97.97% (918 of 937), the same 19 branches left

The tree's 515 fewer buffers take 0.6 mW off the clock buffers' power and 26 ps off the mean arrival at the port
registers. The tree stage's repair added 8,546 hold buffers against 7,657, and setup still came out 2.8 ps better.
The worst hold arc at FF, +5.7 ps, is the row memory's ``wdata_in[4]`` from ``row_wdata[4]``, a path through the
memory's typical-only view (an estimate); the next, +9.9 ps, is a scan input of a chain stitched by place, the arc
that was worst in every earlier release. The flow's hold margin is release 2.1's 15 ps, and sign-off holds hold at
zero or above.

Own checks
----------

All passed: flow and floorplan checks (53.8% of the core, 12 chains, 11 on ``clk`` within one flop), the spare
check and its bad input, the scan shift on 12 chains (1,428 cycles, 0 errors), the four-state reset simulation of
the final netlist (0 errors), Vt and leakage, worst paths by group, hand-off figures and their bad input, the power
table and its bad input, ``make rtl-proof`` with its bad input (as in r24-fold) and release 2.1's first burst
(65 misaligned reads, BENCH FAIL as it must).

Unchecked
---------

- The twelve ``scan_out`` pins stand one M5 track (0.096 um) east of release 2.1's; the other 155 pins and the
  supply pins are where release 2.1 has them. The floorplan places the scan outputs as an ordered group in a
  region east of the clock and reset pins, and the pin placer chose the next track this time; the cause inside the
  pin placer was not found. The floorplan check, which holds the edges and windows, passed.

- The memories' timing, power and leakage rest on their abstract, typical-only views, so the power, drop and
  memory paths are estimates.
- DRC ran on 65 of the die's 325 windows, as sign-off's deck does by default.
- The tree's count holds for the committed files at their thread count; r25-tree shows the builder's second state
  (about 900 buffers) after small changes before the tree.
