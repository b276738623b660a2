r16-candidate: release 2.0 signed off with its figures recorded
===============================================================

The run took ``make signoff SIGNOFF_FLAGS=--record`` on the files of commit ad65640 (the gated RTL, the memory
gates sized to drive their pins) with the flow's default of 4 threads, in a checkout that did not stand beside the
lock. It reused the layout of the second trial of r15-gates, built from the same files, wrote the GDS and the
views, ran the whole sign-off and wrote the figures to ``runs/signoff.csv`` (committed in d68d73e). The project's
own checks ran after it. The path report by group stopped on a fault of the Makefile (fixed in 7664b83) and was run
again on the same layout, with the power table, by ``make path-groups handoff-figures power-table
power-table-bad``.

What changed
------------

Release 1.1 had eight clock gates, each over a whole unit. The solver's, the basis generator's and the two filter
lanes' gates, over 12,336 flops and four memories, were open 83 to 100% of the workload (r14-fold), and every memory view drew its clock-pin power in every cycle in which
its tree ran. Release 2.0 keeps the function of release 1.1 and gates at three levels (Canceller specification,
section Clock gating):

- each memory's clock pin behind a gate of its own inside its wrapper, opened by the chip enable (the register
  file's two pins by their read and write enables), with the wrapper's read data register behind a gate opened by
  its read flag;
- gates over register banks, 107 of them, each over a bank of at least 8 flops that loads on an enable: the
  rotation unit's operands, four tree stages and outputs, the angle unit's multiplier stages, operands, results
  and dividers, the solver's tags, write-back, bank and capture registers, the filter lanes' operand, product and
  accumulator stages, tap history, lane sums and active coefficient banks, the basis generator's product stages,
  values and terms, the NCOs, and the downlink port's and capture's enabled registers;
- the eight unit gates over their control logic.

Every gate's reset term now comes from a copy of the reset registered beside the gate, so release 1.1's worst
setup path (the compute reset's tree into a filter lane's gate enable, +9.7 ps) is gone. The worst gate enable
path is now the rotation unit's ``valid[2]`` into its stage gate, at +127.3 ps.

Each gated bank keeps its own load condition, which synthesis builds as a hold multiplexer in front of each of its
flops. That took synthesis from 59,721 to 70,995 cells and the floorplan's utilization of the frozen core from 54%
to 58.2%, which the floorplan check now holds (``core_utilization`` in ``flow/settings.tcl``). Operand holding in
front of the multipliers (plan item 5) was not built: the operands already load only on their valid, and the logic
draws 4.6 mW in all, none of which the power table can place in a unit, since synthesis flattens the logic.

Report lines
------------

::

  signoff run signoff/canceller.toml --out build/signoff-full -j 8 --record
  PASS  equiv        6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
          setup/func/SS : 0.026164 ns, u_solver.u_angle.g_divider[0].u_divider.divisor_held[0]
                          to u_solver.u_angle.g_divider[0].u_divider.quotient[2]
          hold/func/FF : 0.010943 ns, u_solver.u_rotation.u_tree_rr...stage_rows[4][20] to u_tree_ri.sum[27]/SI
          setup/shift/SS : 0.18651 ns, rst_n to u_solver.u_angle.main_state[1]
  PASS  coverage     3 of 3 items passed (lines 100%, branches 94.98%)
  PASS  power        4 of 4 items passed
          total 38.33 mW on the run test=workload, mode func, corner TT
  PASS  ir           2 of 2 items passed (VDD 0.620%, VSS 0.718%)
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed (26 of 30, 17 of 20 in control logic)
  PASS  goals        6 of 6 items passed
          power_mw 38.326 (at most 55)
  SIGNOFF PASS canceller: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  floorplan check passed
  SCAN PASS
  final: VT rvt_pct 99.7
  final: LEAKAGE cells_tt_mw 0.01084
  XPROP PASS

Power
-----

Sign-off's power of the workload run, split by ``make power-table``; the before column is r14-fold, the folded RTL
with release 1.1's gating. Memory power is an estimate: the views are abstract and typical only.

.. list-table::
   :header-rows: 1

   * - Kind
     - Before (mW)
     - After (mW)
   * - memories' stated power
     - 21.000
     - 21.000
   * - memory views
     - 24.126
     - 2.495
   * - flip-flops
     - 17.985
     - 5.883
   * - clock buffers
     - 7.285 (467)
     - 4.060 (721)
   * - clock gates
     - 0.064 (8)
     - 0.332 (130)
   * - logic
     - 3.756
     - 4.557
   * - total
     - 74.217
     - 38.326

.. list-table::
   :header-rows: 1

   * - Unit
     - Before (mW)
     - After (mW)
   * - ``u_solver``, with its four memories
     - 35.950
     - 14.905
   * - of which the rotation unit's flops
     - 5.635
     - 0.782
   * - of which the angle unit's flops
     - 2.784
     - 0.575
   * - ``u_capture``, with its two memories
     - 14.593
     - 8.357
   * - ``u_delay_line``, with its memory
     - 5.304
     - 2.626
   * - ``u_filter``
     - 3.943
     - 1.716
   * - ``u_basis_generator``
     - 2.242
     - 1.568
   * - ``u_downlink_port``
     - 0.635
     - 0.301
   * - NCOs, sample control, ring
     - 0.508
     - 0.237
   * - top level: clock tree, hold, repair and port buffers
     - 8.082
     - 5.281
   * - top level: logic without a unit's name
     - 2.960
     - 3.336

.. list-table::
   :header-rows: 1

   * - Memory
     - View before (mW)
     - View after (mW)
     - Gate open
   * - ``u_capture.u_capture_ram_a``, ``u_capture_ram_b``
     - 3.105 each
     - 0.141 each
     - 0.4%
   * - ``u_delay_line.u_delay_ram``
     - 3.117
     - 0.468
     - 10.9%
   * - ``u_solver.u_factor_ram_0``, ``_1``, ``_2``
     - 2.991, 2.985, 2.985
     - 0.372, 0.313, 0.341
     - 8.3%, 6.3%, 7.3%
   * - ``u_solver.u_row_ram``
     - 5.838
     - 0.719
     - 9.6% read, 10.9% write

Of the 14,897 flops, 14,208 sit behind a gate and 689 on the ungated tree. The largest banks and their gates' open
shares in the workload:

.. list-table::
   :header-rows: 1

   * - Gate
     - Flops
     - Open share
   * - ``u_solver.u_rotation.g_stage[0]`` to ``[3]``, and its operand gate
     - 2,658, 898, 370, 162 and 266
     - 9.6%
   * - ``u_solver.u_angle.g_stage[0]``
     - 624
     - 8.5%
   * - ``u_solver.u_clock_gate`` (control, and the gates below it)
     - 561 (7,485 behind nested gates)
     - 95.9%
   * - ``u_filter.u_lane_0.u_real.u_stage_one_gate``, and the lanes' other stage gates
     - 280
     - 39.2%
   * - ``u_filter.u_lane_gate_0`` and ``_1`` (control, and the gates below)
     - 17 each (1,523 and 1,439 nested)
     - 83.1%
   * - ``u_basis_generator.u_power_unit.u_stage_one_gate``
     - 264
     - 71.1%
   * - ``u_basis_generator.u_clock_gate`` (control, and the gates below)
     - 134 (1,162 nested)
     - 99.5%
   * - ``u_filter.u_history_gate_0`` and ``_1``
     - 192 each
     - 6.5%

The full table, with every gate's flops, open share, own power and the buffers below it, is written to
``build/flow/power/tables.rst``.

Clock tree
----------

The clock buffers rose from 467 to 721, because each gate gets a tree of its own, but their power fell from 7.3 to
4.1 mW, since most of them now toggle only while their gate is open. The unit gates now sit above the bank gates,
so the tree is one gate deeper: the mean insertion delay at the port registers at SS went from 303.5 ps (r14-fold)
to 378.5 ps (shortest path 320.8 to 330.1 ps, longest 413.3 to 436.3 ps, from ``make handoff-figures``). Skew at
the port registers is 9.4 ps, within the 30 ps of the specification.

Worst paths by group
--------------------

From ``make path-groups`` on the final layout with sign-off's parasitics. The filter lanes' own multiply-accumulate
paths now stand as a group of their own.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Worst setup path
   * - filter lanes
     - +27.0
     - +11.8
     - ``u_filter.u_lane_0.u_real.stage_two[1][4]`` to ``result[32]``, 10 cells
   * - clock gate enables
     - +127.3
     - +46.6
     - ``u_solver.u_rotation.valid[2]`` to its stage gate, 5 cells
   * - rotation and angle units
     - +26.2
     - +10.9
     - a divider of the angle unit, 18 cells, 8 of them LVT
   * - basis generator and NCOs
     - +33.0
     - +12.5
     - ``cfg_nco2_step[0]`` to ``u_nco2.phase[19]``, 14 cells
   * - factor memory loop
     - +467.7
     - +14.4
     - a factor memory's read data into its register
   * - every path
     - +26.2
     - +10.9
     -

Before and after
----------------

Release 1.1's figures are those of r12-eco1, which r13-release found again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r12-eco1)
     - Release 2.0 (r16-candidate)
   * - power on the workload at TT (estimate)
     - 75.3 mW
     - 38.3 mW
   * - setup slack, functional, SS and TT
     - +9.7 ps and not recorded
     - +26.2 ps and +128.9 ps
   * - setup slack, shift, SS
     - +111.9 ps
     - +186.5 ps
   * - hold slack, functional and shift, SS, TT and FF
     - +39.1 ps at SS, +10.2 ps at FF
     - +26.5, +20.9 and +10.9 ps
   * - static IR drop, VDD and VSS
     - 1.77% and 1.92%
     - 0.62% and 0.72%
   * - RVT, LVT and SLVT shares
     - 99.7%, 0.3%, 0.0%
     - 99.7%, 0.3%, 0.0%
   * - standard cell leakage at TT
     - 8.79 uW
     - 10.84 uW
   * - cells, synthesized and placed
     - 59,714 and 68,768
     - 70,995 and 85,161
   * - cell area
     - 11,701 um2
     - 13,278.6 um2
   * - clock gates
     - 8
     - 130
   * - mean clock insertion at the port registers, SS
     - 302.1 ps
     - 378.5 ps

The IR drop fell with the power. Leakage rose with the cells, and of the 279 LVT cells 115 are clock gates, which
repair sized up in LVT.

What failed or went unchecked
-----------------------------

- The lock was not compared, since the checkout did not stand beside it. The release run compares it.
- Seven mutants survive, within the bars: four of 30 in the whole draw (the bar allows four) and three of 20 in
  control logic. They are the survivors of release 1.1 (``runs/b01-mutants.rst``) under new numbers: the angle
  unit's operation codes (2, 28), the capture memory's read flag (22), the shadow bank's reset value (25), the
  delay line's ``ready_port`` (95), the solver's ``busy`` on a swap (106) and its diagonal prefetch priority (110).
  The NCO mutant that release 1.1 listed is now set aside by the proof's rule. None is in the new gating logic,
  and the proof found every gate enable mutant that it drew equal or caught it.
- Branch coverage fell from 99.2% to 95.0%: the hold arm of each new load condition is never reached, because the
  gate closes the clock in the cycles where it would be.
- The memories remain abstract views, so their timing, power, leakage and IR drop are estimates.
- Capture mode is not timed, and DRC ran on 65 of the 325 windows, as in release 1.1.
- The RTL check passed with a note that 325 of its 45,506 compare points (324 in r17-release) rest on 20,000
  random cycles, all in the six dot products' stages (release 1.0: 2). This record did not list it when it was
  first written; the cause and the fix are in ``runs/r18-candidate.rst``.
