r18-candidate: release 2.1 signed off with its figures recorded
===============================================================

The run took ``make signoff SIGNOFF_FLAGS=--record`` on the files of commit 8e6429e (the RTL without the repeated
hold arms, the dot products' rows loaded one by one, the spare cells) at the flow's default of 4 threads, in a
checkout beside the lock, so the lock was compared. It built the layout from synthesis to GDS and views, ran the
whole sign-off with 8 jobs and wrote the figures to ``runs/signoff.csv``, then ran the project's own checks. It
took 53 minutes. The candidate RTL had been proved against release 2.0's and run through sign-off's bench,
coverage and mutants first (section Proofs before layout).

What changed
------------

Release 2.0's gated banks all kept their own load condition behind a gate opened by that same condition, so
synthesis built a hold multiplexer in front of each of their flops that was never selected. Release 2.1 drops the
condition where the gate's enable is exactly the bank's load, the bank has no reset branch, every flop loads under
that one condition, a stuck-open gate reaches no output and release 2.0's coverage never reached the arm
(Canceller specification, section Clock gating). The gates, their enables, their test enables and their placement
are release 2.0's. ``scripts/hold_muxes_kept.txt`` lists the banks that keep their arm, each with its rule.

The totals come from release 2.0's synthesized netlist (``make hold-muxes HOLD_BEFORE=...``). The script
attributes to a flop the cell that drives its D pin and takes the flop's own output back, with a private feedback
inverter, and finds one for 14,134 of the 14,146 flops with an enable.

.. list-table::
   :header-rows: 1

   * - Item
     - Flops
     - um2
   * - hold multiplexers behind a gate, removable by the rules
     - 9,046
     - 1,186.1
   * - hold multiplexers behind a gate, kept
     - 4,750
     - 602.6
   * - hold multiplexers on the ungated tree (ring and port registers)
     - 338
     - 43.1
   * - the 130 clock gates, their 13 reset copies and their private enable logic
     -
     - 34.1, 3.8 and 2.5

Taking out the removable multiplexers was estimated to bring the frozen core from 58.2% to 53.9%. Synthesis of the
new RTL gave 53.7%, so no further attempt was needed.

The sign-off RTL check of release 2.0 left 325 compare points to random cycles, all in the six dot products
(the basis generator's power and mix units and the filter lanes' real and imaginary units). The same check on the
floorplan's netlist, before any repair, left 326, so the layout was not the cause, and with the dot products'
stages clocked by their unit's clock it left 2. The cause is the stage's assignment of the whole unpacked array
(``stage_one <= second_level``) behind a gate inside the module: the check reads that RTL with 460 registers more
than synthesis builds, and the constant carry bits and the bits that follow from them go unproved. With the rows
written in a loop the check reads 14,908 registers and leaves the same 2 points as release 1.0, while synthesis
writes the same netlist byte for byte (8b4dca1).

Spare cells stand on a 15 um grid from the scan stitch on (Canceller specification, section Spare cells). Repair
splits their tie cells to about one input pin each, so the 1,144 spares come with 2,080 tie cells.

Proofs before layout
--------------------

- ``make rtl-equiv``: release 2.1's RTL equals release 2.0's, register by register, with clock gates as enables
  and ``scan_en`` at 0 (14,911 registers paired, 121 gates on each side as enables, none without a partner).
  ``make rtl-equiv-bad`` finds the capture's block settings without their arm unequal at ``u_capture.forget[0]``.
- Sign-off's bench, coverage and mutants on the candidate RTL with the release draw and seeds 2 and 3
  (``signoff run ... --only bench,coverage,mutants [--seed N]``), and the same seeds on release 2.0's RTL. Every
  survivor of seeds 2 and 3 is a survivor of release 2.0 with the same seed, and seed 3 falls below the bar of the
  whole draw on both releases alike. No survivor lies in a bank whose arm went. The gate-enable mutants that the
  draws hit on such banks were caught (a term gate's enable inverted, seed 2) or set aside by sign-off's rule as
  held open (the rotation unit's output gate, release draw).

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 2.0's RTL
     - Release 2.1's RTL
   * - release draw, all modules (bar 85% of 30)
     - 26 caught; survivors: the angle unit's SBI and SBR operation codes, the capture memory's read flag, the
       shadow bank's reset value (r16-candidate)
     - 27 caught; survivors: the angle unit's SBR operation code, the capture memory's read flag, the shadow bank's
       reset value (the SBI code is now proved equal)
   * - release draw, control logic (bar 70% of 20)
     - 17 caught; survivors: the delay line's ``ready_port``, the solver's ``busy`` on a swap, its diagonal
       prefetch priority
     - 16 caught; the same three, and the filter's ``tail`` without its reset and restart branch
   * - seed 2, all modules
     - 29 caught; survivor: an address bit of the angle unit's operation pipeline
     - 29 caught; the same survivor
   * - seed 2, control logic
     - 16 caught; survivors: the solver's capture enable, the basis generator's unit gate enable stuck open, the
       solver's ``load_rows_left`` bit 8, filter lane 1's ``select`` without its reset
     - 16 caught; the same four
   * - seed 3, all modules
     - 25 caught, below the bar; survivors: the delay line's ``buffer_valid``, NCO 3's phase step, the compute
       reset's test-mode bypass, the coefficient file's active gate held open by ``restart``, the solver's
       ``current_buffer`` test
     - 25 caught, below the bar; the same five
   * - seed 3, control logic
     - 16 caught; survivors: the solver's capture word without ``!clear``, the basis generator's
       ``power_target_pipe[0]``, the capture's ``pending_terms`` shift, the shadow bank's reset value
     - 16 caught; the same four

The release draw changes with the RTL's text, and release 2.1's drew the filter's ``tail`` mutant, which release
2.0's did not. Its line and every register it reaches are unchanged, and ``make rtl-equiv`` shows the two RTLs
equal, so release 2.0 holds the same weakness. The proof ran out of time on it. A restart while a product is in
flight would show it, and the locked bench has no such case.

Report lines
------------

::

  signoff run signoff/canceller.toml --out build/signoff-full -j 8 --record
  PASS  lock         3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
          setup/func/SS : 0.024413 ns, u_ring.u_config.cfg_nco2_step[0] to u_nco2.phase[23]
          hold/func/FF : 0.01153 ns, u_filter.sum_carry_real to u_filter.history_upper[29]/SI
          setup/shift/SS : 0.10828 ns, rst_n to u_solver.count[0][0]
  PASS  coverage     3 of 3 items passed (lines 100%, branches 97.97%, 915 of 934)
  PASS  rtl          7 of 7 items passed
          note: not a full proof: 2 of 45438 compare points rest on 20000 random cycles
          (u_basis_generator.u_power_unit.stage_two[1][0], u_basis_generator.u_power_unit.stage_two[2][0])
  PASS  power        4 of 4 items passed
          total 37.56 mW on the run test=workload, mode func, corner TT
  PASS  ir           2 of 2 items passed (VDD 0.706%, VSS 0.790%)
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed (27 of 30, 16 of 20 in control logic)
  PASS  goals        6 of 6 items passed
  SIGNOFF PASS canceller: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  floorplan check passed
  spare check passed
  SCAN PASS
  final: VT rvt_pct 99.6
  final: LEAKAGE cells_tt_mw 0.01021
  XPROP PASS

The flow and floorplan checks, the spare check and its bad input, the scan shift through all 12 chains, the Vt and
leakage report, the four-state reset simulation of the final netlist, the worst paths by group, the hand-off
figures, and the power table with its bad input all passed. ``make ci-equiv`` passed on the same layout, its bad
copy taking the first scan flop that is not a spare (8e6429e).

Area
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r16-candidate)
     - Release 2.1 (r18-candidate)
   * - cells at synthesis
     - 70,995
     - 58,116
   * - flops behind a gate with a hold multiplexer (from the netlist)
     - 13,796
     - 4,750
   * - standard cell area at synthesis and at the floorplan
     - 10,775.2 um2
     - 9,530.7 um2
   * - utilization of the frozen core at the floorplan (check at 54%, at most 55.0%)
     - 58.2%
     - 53.7%
   * - placed cells, without and with the spares and their tie cells
     - 85,161
     - 72,736 and 75,960
   * - cell area at sign-off, without and with the spares
     - 13,278.6 um2
     - 12,001.0 and 12,240.6 um2

Synthesized area by kind, from ``make hold-muxes``:

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 2.0 (cells, um2)
     - Release 2.1 (cells, um2)
   * - flops
     - 14,897, 4,346.6
     - 14,897, 4,346.3
   * - clock gates
     - 130, 34.1
     - 130, 34.1
   * - inverters and buffers
     - 14,543, 682.6
     - 10,208, 469.2
   * - AO and OA
     - 23,869, 3,019.4
     - 16,277, 2,066.8
   * - AND, OR, NAND, NOR
     - 5,985, 529.9
     - 4,985, 442.2
   * - XOR, XNOR
     - 4,355, 698.5
     - 4,363, 699.8
   * - full and half adders
     - 7,097, 1,448.6
     - 7,139, 1,457.2
   * - other, ties included
     - 119, 15.5
     - 117, 15.2

Power
-----

From ``make power-table`` on sign-off's power of the workload run.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 2.0 (mW)
     - Release 2.1 (mW)
   * - memories' stated power
     - 21.000
     - 21.000
   * - memory views
     - 2.495
     - 2.489
   * - flip-flops
     - 5.883
     - 5.948
   * - clock buffers
     - 4.060 (721)
     - 4.301 (1,134)
   * - clock gates
     - 0.332
     - 0.340
   * - logic
     - 4.557
     - 3.486
   * - total
     - 38.326
     - 37.564

The logic lost the multiplexers' 1.1 mW. The tree builder made 1,121 clock buffers on ``clk`` and 12 on
``ring_clk``, where release 2.0 had 721 in all, for 0.24 mW more. The spares never switch and draw leakage alone.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r16-candidate)
     - Release 2.1 (r18-candidate)
   * - power on the workload at TT (estimate)
     - 38.3 mW
     - 37.6 mW
   * - setup slack, functional, SS and TT
     - +26.2 ps and +128.9 ps
     - +24.4 ps and +123.3 ps
   * - setup slack, shift, SS
     - +186.5 ps
     - +108.3 ps
   * - hold slack, SS, TT and FF
     - +26.5, +20.9 and +10.9 ps
     - +39.5, +23.6 and +11.5 ps
   * - static IR drop, VDD and VSS
     - 0.62% and 0.72%
     - 0.71% and 0.79%
   * - RVT, LVT and SLVT shares
     - 99.7%, 0.3%, 0.0%
     - 99.6%, 0.4%, 0.0%
   * - standard cell leakage at TT
     - 10.84 uW
     - 10.21 uW
   * - branch coverage
     - 94.98%
     - 97.97%
   * - RTL check compare points on random cycles
     - 325 of 45,506
     - 2 of 45,438
   * - clock gates
     - 130
     - 130
   * - mean clock insertion at the port registers, SS (hand-off figures)
     - 378.5 ps
     - 388.7 ps
   * - port registers against their mean arrival
     - 9.4 ps
     - 5.9 ps

The worst setup path at SS is NCO 2's phase accumulator from its configuration copy, 18 cells, 11 of them LVT
(+24.4 ps). The worst path by group (``make path-groups``): filter lanes +28.5 ps, basis generator and NCOs +24.4
ps, rotation and angle units +26.4 ps, gate enables +123.7 ps, factor memory loop +450.0 ps. Shift setup fell to
+108.3 ps on ``rst_n`` into the solver's counters, still well inside its 10 ns.

The branches left uncovered are 19. Eleven are kept hold arms, which the gate never lets the clock reach: the
angle unit's diagonal and the product stages (``product_sum.sv``, two lines), the capture's write data (two), the
NCOs' index, the dividers' setup and iteration registers (two), and the solver's block registers, capture word and
coefficient bank. The other eight were uncovered in release 2.0 as well: the angle unit's zero and overflow
arms (four), the rotation unit's saturation (three) and the solver's loader wait.

What failed or went unchecked
-----------------------------

- The release draw of mutants has seven survivors, as release 2.0's, but one of them is new to the draw: the
  filter's ``tail`` without its reset and restart branch (section Proofs before layout). Seed 3 falls below the bar
  of the whole draw, 25 of 30, on release 2.0's RTL as on release 2.1's.
- Two compare points of the RTL check rest on random cycles: the power unit's ``stage_two[1][0]`` and ``[2][0]``,
  constant bits that the check pairs by function (``[[retimed]]`` in the sign-off configuration).
- The spares' reach from the farthest row site is 13.7 um, over the 11 um that the plan gave, on the strips of
  rows beside the memories, where grid points fall in a halo. The open area is within 10.6 um.
- The memories remain abstract views, so their timing, power, leakage and IR drop are estimates. Capture mode is
  not timed, and DRC ran on 65 of the 325 windows, as in release 2.0.
