r10-candidate: release candidate on the frozen outline
======================================================

The release candidate ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 74af055, with an
empty build folder, so synthesis, layout, the views, the whole sign-off and the project's own checks were all
rebuilt from committed files.
The checkout stood outside the project's own folder, where the lock has no reference to compare with, so sign-off
gave the lock check N/A here; the release run r11-release repeats the whole run with the lock compared.

What changed since r09-signoff
------------------------------

- The locked limits now hold the outline as a goal, a die of at most 29,002 um2.
- The floorplan takes the frozen core of 118.26 x 236.52 um from the settings instead of sizing it from the netlist,
  and the floorplan check fails a core off that outline (a bad copy one row short shows it).
- The flow's own default for M is 2, as in the RTL and the Makefile.
- The reset synchronizers' test-mode bypass is built in the RTL from kit cells (an inverter and an AOI22), and the
  scan swap stage no longer rebuilds synthesis's gate.
- Repair after the clock tree had moved gates back onto the reset pins and removed the buffers of ``node_id``, so the
  port buffers and the pins' nets are now left out of repair.
- The RTL check lists the power unit's carry-save stage, whose one bit it could not pair by function.
- The views hold each mode's constraints, and the Vt record is read before and after leakage recovery by make.

Report lines
------------

::

  Core 118.260 x 236.520 um holds 9606 um2 of cells and 5501 um2 of memories at 54.0% utilization
  Port node_id[0] gets a buffer
  Port node_id[1] gets a buffer
  Port ring_rst_n gets a buffer
  Port rst_n gets a buffer
  Leakage recovery: 3221 cells with more than 20 ps of setup slack
  Leakage recovery: 3064 cells to a higher Vt
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
          setup/func/SS : 0.013249 ns (at least 0), u_ring.u_compute_reset_sync/u_sync.second_stage$_DFF_P_/QN
                          to u_filter.u_lane_gate_0.u_icg/ENA
          hold/func/FF : 0.010161 ns (at least 0), u_capture.ram_b_wdata[87]$_DFFE_PP_/QN
                         to u_capture.u_capture_ram_b.u_macro/wd_in[87]
  PASS  crossings    6 of 6 items passed
          reset/rst_n : 4 crossings
  PASS  rtl          7 of 7 items passed
          note: not a full proof: 2 of 45456 compare points rest on 20000 random cycles
  PASS  ir           2 of 2 items passed
          drop/VDD : 1.7687 % (at most 3), 12.4 mV at u_solver.u_row_ram.u_macro (60.232, 224.592)
          drop/VSS : 1.9199 % (at most 3), 13.4 mV at u_solver.u_row_ram.u_macro (60.232, 224.592)
  PASS  goals        4 of 4 items passed
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS canceller: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  floorplan check passed
  SCAN PASS
  XPROP PASS
  final: VT rvt_pct 99.8
  final: VT slvt_pct 0.0

Diagnosis
---------

- Every check that had something to judge passed, and the project's own checks passed after it: the flow checks in
  both modes, the floorplan check (54.0% in the frozen core), the scan shift through all 12 chains of the final
  netlist, the four-state reset simulation of the final netlist and the Vt report.
- Setup at SS in functional mode fell from +24.4 to +13.2 ps. The worst path now runs from the compute reset
  synchronizer's second stage through the reset buffer tree and the bypass AOI22 to the enable of filter lane 0's
  clock gate, 10 cells of which 4 are LVT. The gate ORs the reset into its enable, and its latch needs the enable
  early. Hold at FF is +10.2 ps, into a capture memory's write data pin.
- The netlist now holds, in each of the four synchronizers, two plain DFFHQNx1 stages, the inverter between them and
  the one behind the second stage, and the bypass AOI22x1 from the RTL. The RTL's four select inverters of
  ``test_mode`` became two after global placement, whose timing-driven repair changes the netlist, and each drives
  two AOI22s; the equivalence proofs cover that netlist. Repair also buffers the synchronizers' outputs.
- Sign-off's crossing check passes on both reset pins, the placed netlist of this run is proved equal to the RTL
  (``make equiv`` in the same checkout), the bench passes on the RTL and gate simulation on the
  synthesized and final netlists.
- Leakage recovery took 3,064 cells to a higher Vt. The RVT share went from 95.3% to 99.8% and SLVT stays 0%, and
  cell leakage at TT fell from 9.99 to 8.78 uW. The memories' 0.902 mW is nearly all of the block's 0.911 mW, and
  both memory figures are estimates.
- The die is 120.42 x 240.84 um, 29,002 um2, and meets the locked goal.

Runs before it
--------------

Three trial runs in the working build found what the candidate fixes, and two runs of the RTL check alone chose
the fix for the last one.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Found
   * - whole sign-off after the bypass change
     - FAIL (electrical, rtl)
     - four ports meet logic with no buffer; one register of the power unit unpaired (``stage_two[98]`` against
       ``stage_two[0][32]``); the equivalence proof of that placed netlist passed
   * - whole sign-off with array bits named over the whole array
     - FAIL (rtl)
     - 261 registers of the solver unpaired, the rotation unit's valid chain among them
   * - RTL check with Slang's naming
     - FAIL
     - 1,942 registers differ
   * - RTL check with names by element and the stage listed
     - PASS
     - 2 compare points rest on random runs

Worst paths by group
--------------------

Read by ``make path-groups`` from the final DEF and sign-off's parasitics, one corner a session. Slack is in ps,
depth counts the cells between launch and capture (buffers among them), and Vt gives RVT and LVT cells on the path.
No path holds an SLVT cell.

.. list-table::
   :header-rows: 1
   :widths: 14 10 30 8 10 10

   * - Group
     - Check
     - Start and end
     - Slack
     - Depth (buffers)
     - RVT, LVT
   * - ``dl_*`` to port registers
     - setup SS
     - ``dl_data[14]`` to ``u_downlink_port.data_port[14]``
     - +14.4
     - 7 (7)
     - 7, 0
   * -
     - hold SS, FF
     - ``dl_valid`` to ``u_downlink_port.strobe``
     - +56.6, +15.6
     - 3 (3)
     - 3, 0
   * - port registers to ``clean_*``
     - setup SS
     - ``clean_data[9]`` register to pin
     - +130.5
     - 1 (0)
     - 1, 0
   * -
     - hold SS, FF
     - ``clean_data[15]`` and ``clean_valid`` registers to pins
     - +107.0, +48.6
     - 1 (0)
     - 1, 0
   * - ``tx_*`` inputs
     - setup SS
     - ``tx_data[17]`` to ``u_delay_line.tx_data_port[17]``
     - +208.4
     - 6 (6)
     - 6, 0
   * -
     - hold SS, FF
     - ``tx_data[1]`` to ``u_delay_line.tx_data_port[1]``
     - +70.8, +21.3
     - 4 (4)
     - 4, 0
   * - filter lanes and coefficient selection
     - setup SS
     - compute reset synchronizer to ``u_filter.u_lane_gate_0`` enable
     - +13.2
     - 10 (3)
     - 6, 4
   * -
     - hold SS
     - ``active_lower[35]`` to a scan input of the angle unit
     - +40.0
     - 0
     - 0, 0
   * -
     - hold FF
     - ``shadow[8][35]`` to ``active_upper[107]``
     - +14.2
     - 1 (0)
     - 1, 0
   * - basis generator and NCOs
     - setup SS
     - ``u_mix_unit.stage_two[2][2]`` to ``u_mix_unit.result[27]``
     - +27.1
     - 14 (0)
     - 14, 0
   * -
     - hold SS, FF
     - scan stitches into ``u_delay_ram.rdata[20]`` and ``u_mix_unit.stage_one[5][9]``
     - +46.5, +14.1
     - 1 and 0
     - 1, 0
   * - rotation and angle units
     - setup SS
     - ``u_angle`` divider 1, ``divisor_held[1]`` to ``quotient[10]``
     - +26.7
     - 16 (0)
     - 10, 6
   * -
     - hold FF
     - scan stitch between the rotation trees
     - +13.4
     - 0
     - 0, 0
   * - factor memory loop
     - setup SS
     - ``u_factor_ram_0`` read data to its register
     - +521.9
     - 1 (0)
     - 1, 0
   * -
     - hold SS, FF
     - bank write data and address registers to ``u_factor_ram_0`` pins
     - +96.7, +16.4
     - 3 (2), 2 (1)
     - all RVT
   * - memory pins
     - setup SS
     - ``u_solver.row_wdata[30]`` to ``u_row_ram`` write data
     - +463.7
     - 2 (1)
     - 2, 0
   * -
     - hold SS, FF
     - ``u_capture.ram_b_wdata[87]`` to ``u_capture_ram_b`` write data
     - +86.4, +10.2
     - 2 (1)
     - 2, 0
   * - reset synchronizers and crossings
     - setup SS
     - compute reset synchronizer to ``u_filter.u_lane_gate_0`` enable
     - +13.2
     - 10 (3)
     - 6, 4
   * -
     - hold SS, FF
     - scan stitch inside ``u_ring.u_status.holding``
     - +46.3, +14.8
     - 0
     - 0, 0
   * - shift mode
     - setup SS
     - ``rst_n`` to ``u_filter.u_coefficient_file.active_lower[174]``
     - +118.1
     - 14 (6)
     - 12, 2
   * -
     - hold SS, FF
     - ``sum_high_r[10]`` to ``sum_high_r[19]`` scan input, and the capture memory's write data
     - +39.1, +10.2
     - 0, 2 (1)
     - all RVT

The overall worst paths equal sign-off's: setup +13.2 ps at SS and hold +10.2 ps at FF, and +118.1 ps setup in
shift mode.

- The 165 LVT cells that recovery left are the eight clock gates and logic on the tightest paths: 72 in the angle
  unit, 48 in the two filter lanes and 12 more in the filter, 17 in the rotation unit, and 8 in the NCO, the
  coefficient file and the solver (``build/flow/paths/lvt_summary.tsv``; a cell without a hierarchical name counts
  with the block that most of its loads belong to).
- At RVT the multiplier trees keep their margin: the basis generator's mix unit +27.1 ps with 14 RVT cells, the
  angle unit's divider +26.7 ps with 6 LVT cells of 16. The factor memory loop and the memory pins keep over 460 ps
  of setup; their binding side is hold, +16.4 and +10.2 ps at FF.

What failed or went unchecked
-----------------------------

- The lock check had no reference in this checkout and was not applied here. The release run applies it.
- Groups are paths from or to the group's registers and pins, because most cells of the flat netlist carry no
  hierarchical name. So the filter group's worst setup is the reset path into its clock gate, and the lanes' own
  multiply-accumulate paths were not reported apart; likewise most worst holds are scan stitches.
- In shift mode the path report holds the clock gates' test enables at 0, since the kit's clock gate passes no
  clock edge in the timer with its test enable at 1. Sign-off times shift mode without that hold and agrees on the
  worst hold.
- Capture mode (``test_mode`` 1, ``scan_en`` 0) is not a sign-off mode and was not timed.
- The memories are abstract views. Their timing, power and leakage are estimates, and DRC and LVS saw only their
  LEF pins and obstructions.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09-signoff
     - r10-candidate
   * - Commit
     - dd0e7ec
     - 74af055
   * - Verdict
     - PASS
     - PASS (lock not applied)
   * - Setup WNS, SS func, flow and sign-off (ps)
     - +20.2 and +24.4
     - +10.5 and +13.2
   * - Hold WNS, FF func, flow and sign-off (ps)
     - +9.6 and +10.1
     - +11.3 and +10.2
   * - Setup WNS, SS shift, sign-off (ps)
     - +224.7
     - +118.1
   * - Port registers against the mean arrival at SS (ps)
     - 9.8
     - 15.4 (mean 295.9)
   * - Static IR drop, VDD and VSS (%)
     - 1.76 and 1.91
     - 1.77 and 1.92
   * - Vt shares after recovery (RVT, LVT, SLVT)
     - 99.8%, 0.2%, 0%
     - 99.8%, 0.2%, 0%
   * - Cell leakage at TT, before and after recovery (uW)
     - 10.46 and 8.71
     - 9.99 and 8.78
   * - Power in the workload at TT (mW)
     - 75.6
     - 75.3
   * - Synthesized and placed cells
     - 59,454 and 69,155
     - 59,164 and 68,678
   * - Placed cell area (um2)
     - 11,711.3
     - 11,693.6
   * - Die (um)
     - 120.42 x 240.84
     - 120.42 x 240.84
   * - Router violations
     - 0
     - 0
