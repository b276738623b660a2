r31-wide-candidate: the derivative's sign-off with its figures recorded
=======================================================================

``make signoff-level LEVEL=canceller_wide SIGNOFF_FLAGS=--record``, the derivative's part of ``make signoff``, on
the files of cef03ce (everything the build reads is as in the release commit cb17620), from the derivative's
floorplan on, at the flow's 4 threads and ``-j 8`` for sign-off. The layout was built through the tree again by the
run and gave the tree of r30-wide-tree, 586 buffers on ``clk`` besides the root buffer.

Verdict::

    SIGNOFF PASS canceller_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 66 points of power.sources; VSS at the 66 points of power.sources
    PASS  mutants      2 of 2 items passed
    figures: period_ns=0.904 setup_slack_ns=0.028253 hold_slack_ns=0.010652

The project's own checks then passed on the derivative's layout: the flow check in both modes, the floorplan check
and its bad input (a turned memory, a core off the frozen outline, ``dl_data[0]`` and ``tx_valid`` on the west and
east edges, ``u_factor_ram_1`` half a pitch off its track, chain 3 cut), the spare check and its three bad inputs,
scan shift on all 12 chains, the four-state reset simulation of the final netlist, the Vt and leakage report, the
worst paths by group, the hand-off figures and the power table with its bad input.

Flow hold after detailed routing
--------------------------------

Release 3.0's flow ended detailed routing with hold at FF of +3.1 ps (against the flow's margin of 15 ps, which
repair keeps at global route). The derivative's ``route.log`` after detailed routing:

.. list-table::
   :header-rows: 1

   * - Scene
     - canceller (release 3.0)
     - canceller_wide
   * - func, SS: setup, hold
     - +47.4, +10.6 ps
     - +52.9, +38.9 ps
   * - func, FF: setup, hold
     - +168.2, +3.1 ps
     - +170.8, +12.4 ps
   * - shift, SS and FF: setup
     - +156.7, +524.8 ps
     - +209.1, +548.2 ps

The derivative's worst FF hold arc after routing is a scan input in the angle unit's product, and the next the
factor memory's ``addr_in[6]`` at +13.4 ps. Sign-off's hold is positive at every corner, so nothing was added
after routing.

Release 3.0 beside the derivative
---------------------------------

canceller's figures are release 3.0's (r26-candidate; its layout is byte for byte the same in release 3.1).

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - canceller
     - canceller_wide
   * - die, long edges
     - 120.42 x 240.84 um, east and west
     - 240.84 x 120.42 um, north and south
   * - cells synthesized, placed (spares and ties among them)
     - 58,159, 76,089 (3,224)
     - 58,159, 74,959 (3,162)
   * - utilization at the floorplan, after placement and repair
     - 53.8%, 63.8%
     - 53.8%, 66.3% of the core's rows
   * - clock buffers on ``clk`` (root buffer included) and ``ring_clk``
     - 606 and 13
     - 587 and 17
   * - leaves on ``clk``, registers a leaf
     - 460, 31.7
     - 491, 29.7
   * - mean insertion at SS, hand-off views
     - 372.7 ps
     - 329.9 ps
   * - mean arrival at the port registers at SS, sign-off
     - 346.6 ps
     - 308.0 ps
   * - clock skew, port skew, clock slew (sign-off)
     - 30.7, 8.1, 35.2 ps
     - 30.1, 10.6, 32.0 ps
   * - setup at SS, func and shift
     - +27.2, +119.5 ps
     - +28.3, +112.4 ps
   * - setup at TT and FF, func
     - +128.0, +166.1 ps
     - +127.1, +167.6 ps
   * - hold at SS, TT and FF
     - +29.0, +18.5, +5.7 ps
     - +35.1, +23.5, +10.7 ps
   * - worst setup path, SS
     - ``u_ring.u_config.cfg_nco2_step`` to ``u_nco2.phase``, +27.2 ps
     - the compute reset synchronizer to the coefficient file's ``active_upper[174]``, +28.3 ps
   * - worst hold arc, FF
     - the row memory's ``wdata_in[4]``, +5.7 ps
     - the factor memory's ``addr_in[6]``, +10.7 ps
   * - power on the workload at TT
     - 36.97 mW
     - 36.81 mW
   * - internal, switching, leakage
     - 10.36, 4.69, 0.91 mW
     - 10.23, 4.67, 0.91 mW
   * - memories (stated and view), clock network, flops, logic
     - 23.49, 4.00, 5.91, 3.56 mW
     - 23.48, 3.91, 5.91, 3.51 mW
   * - clock buffers in the power table
     - 3.70 mW (619 buffers)
     - 3.57 mW (604 buffers)
   * - static IR drop, VDD and VSS
     - 0.61%, 0.66%
     - 0.96%, 0.75%, both at the row memory on the east edge
   * - feed points, VDD and VSS
     - 66 and 55
     - 66 and 66
   * - Vt: RVT, LVT, SLVT (before leakage recovery)
     - 99.6%, 0.4%, 0% (95.8% RVT)
     - 99.5%, 0.5%, 0% (94.9% RVT)
   * - TT leakage of the cells
     - 10.02 uW
     - 9.92 uW (11.48 before recovery)
   * - spares: clusters, farthest row site from a spare of each kind
     - 104, 10.56 um
     - 102, 10.82 um (the clock gate, at (48.2, 33.1) beside ``u_capture_ram_a``)
   * - global routing overflow
     - 0
     - 0
   * - routed wirelength, vias
     - 385,491 um, 654,547
     - 390,664 um, 649,291
   * - wirelength M2 to M7
     - 62.5k, 122.0k, 77.3k, 64.2k, 33.7k, 25.8k um
     - 63.1k, 120.4k, 84.1k, 57.3k, 46.3k, 19.6k um
   * - router DRC, sign-off DRC, LVS, antennas
     - 0, pass, pass, not applicable
     - 0, pass, pass, not applicable
   * - scan chains on ``clk`` and ``ring_clk``
     - 3 x 1,328 and 8 x 1,327, 290
     - 3 x 1,328 and 8 x 1,327, 290
   * - mutants, release draw; lines; branches
     - 26 of 30, 17 of 20; 100%; 97.97%
     - 26 of 30, 17 of 20; 100%; 97.97%

Port timing against the budgets (hand-off views, SS, worst bit; the margin is the budget less what is used):

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Used, canceller
     - Margin, canceller
     - Used, canceller_wide
     - Margin, canceller_wide
   * - ``dl_*`` setup
     - 316.0 ps
     - 241.8 ps
     - 74.2 ps
     - 233.1 ps
     - 82.9 ps
   * - ``tx_*`` setup
     - 504.0 ps
     - 288.2 ps
     - 215.8 ps
     - 261.8 ps
     - 242.2 ps
   * - ``clean_*`` clock to output
     - 316.0 ps
     - 114.5 ps
     - 201.5 ps
     - 114.5 ps
     - 201.5 ps

Worst path of each group, ps (``make path-groups``, sign-off's parasitics):

.. list-table::
   :header-rows: 1

   * - Group
     - setup SS, canceller
     - setup SS, canceller_wide
     - hold FF, canceller
     - hold FF, canceller_wide
   * - downlink_in
     - +45.2
     - +50.9
     - +19.0
     - +15.8
   * - clean_out
     - +116.9
     - +125.3
     - +48.9
     - +49.1
   * - transmit_in
     - +183.1
     - +209.9
     - +26.5
     - +27.1
   * - filter
     - +30.3
     - +28.3
     - +13.9
     - +13.2
   * - filter_lanes
     - +30.3
     - +32.4
     - +13.9
     - +13.2
   * - gate_enables
     - +122.3
     - +56.0
     - +53.2
     - +47.1
   * - basis_nco
     - +27.2
     - +30.2
     - +13.7
     - +14.2
   * - rotation
     - +31.0
     - +33.1
     - +9.9
     - +11.5
   * - factor_memory_loop
     - +433.9
     - +429.6
     - +15.5
     - +10.7
   * - memory_pins
     - +433.9
     - +429.6
     - +5.7
     - +10.7
   * - resets_crossings
     - +27.2
     - +28.3
     - +12.2
     - +14.8

The function group gives the same figures on both levels, as it must with the same RTL and bench: the bench's
sample interval of 18 cycles, latency 2, 0 dropped samples, 0 misaligned reads, residual -31.4 and -58.8 dBFS,
829 solver cycles a row, the same mutant draw caught at the same counts, and the same coverage.

Unchecked or open
-----------------

- The tree's state rests on the committed files; r30-wide-tree shows that two of three small changes before the
  tree give the small-leaf state.
- The derivative's clock gate spare lies 10.82 um from the farthest row site, within the 11 um that the check
  holds but with less margin than canceller's 10.56 um.
- As for canceller: the memories' views are abstract and typical-only (memory paths, power and drop are
  estimates), capture mode is untimed, sign-off's DRC reads 65 of 325 windows.
