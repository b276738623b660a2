b02-differential: survivors against the unmutated RTL
=====================================================

Sign-off's mutant check left nine survivors on release 2.1 and ECO 2 that the specification says no port can show.
We wrote each as a patch against rtl/ in tests/mutants and ran it through the differential bench (make differential).
The bench puts the patched copy of the description's RTL beside the unpatched one, both with their modules renamed,
under a top named canceller that drives both with the same inputs and hands the unpatched copy's outputs to the
unchanged bench.
All five outputs are compared on every edge of ``clk`` and ``ring_clk`` from time zero, both copies start from
zeros, and each of the description's twelve runs must end with BENCH PASS and no DIFFERENCE line.

The comparison fails as it should on the ring_out_valid mutant of the release draw (make differential-bad).
Every run printed a difference at the first ring answer and failed.

::

  DIFFERENCE at 256.736 ns: ring_out_valid reference 1 mutant 0 [ring_node_ring_out_valid_stuck_0 release-2-1 +test=workload]
  VERDICT ring_node_ring_out_valid_stuck_0 release-2-1: FAIL, 0 of 12 runs passed, 12 port differences, build 251 s, runs 26 s

Results
-------

No survivor changed a port in any run.
Builds ran two at a time with two threads each, and the whole set took 38 minutes.

.. list-table::
   :header-rows: 1

   * - Patch
     - Release 2.1 runs passed
     - ECO 2 runs passed
     - Differences
     - Run time, release 2.1 and ECO 2 (s)
   * - angle_unit_sbr_multiplicand_arm_bit_0
     - 12 of 12
     - 12 of 12
     - none
     - 25, 32
   * - angle_unit_sbi_result_operation_bit_0_stuck_0
     - 12 of 12
     - 12 of 12
     - none
     - 23, 29
   * - sram_256x128_capture_ram_a_read_flag_write_stuck_1
     - 12 of 12
     - 12 of 12
     - none
     - 22, 30
   * - coefficient_file_shadow_reset_bit_32
     - 12 of 12
     - 12 of 12
     - none
     - 25, 37
   * - coefficient_file_shadow_reset_bit_0
     - 12 of 12
     - 12 of 12
     - none
     - 28, 30
   * - delay_line_ready_port_stuck_1
     - 12 of 12
     - 12 of 12
     - none
     - 26, 31
   * - solver_busy_swap_wait_inverted
     - 12 of 12
     - 12 of 12
     - none
     - 21, 40
   * - solver_fetch_hit_diagonal_2_stuck_0
     - 12 of 12
     - 12 of 12
     - none
     - 29, 32
   * - solver_load_rows_left_bit_8_stuck_0
     - 12 of 12
     - 12 of 12
     - none
     - 25, 29

Each build took 178 to 230 s.
After the probes were added and every run was given the description's case folder, the bad input failed again
in all twelve runs and solver_busy_swap_wait_inverted passed again on ECO 2.

Invariants
----------

.. list-table::
   :header-rows: 1

   * - Patch
     - Why no port shows it
     - Section
   * - angle_unit_sbr_multiplicand_arm_bit_0
     - Both the cb and the sb products scale by beta, OP_SBR issues in the cycle after OP_CB, so the multiplicand
       it keeps is already {0, beta}, and beta is latched at the block start.
     - Canceller specification, Arithmetic and Capture
   * - angle_unit_sbi_result_operation_bit_0_stuck_0
     - The compare differs only for operation code 7, and the angle unit's operation register holds the seven
       codes 0 to 6 and resets to OP_NONE.
     - Canceller specification, Arithmetic (the three products), and the RTL's operation type
   * - sram_256x128_capture_ram_a_read_flag_write_stuck_1
     - The solver reads only between block_ready and block_done and capture writes only outside them, so read data
       taken after a write is always replaced by the solver's own read before the solver uses it.
     - Canceller interface, Where requests meet, and Canceller specification, Capture
   * - coefficient_file_shadow_reset_bit_32 and coefficient_file_shadow_reset_bit_0
     - The solver writes all twelve shadow entries before each swap, and a reset or a restart zeroes the active bank
       directly rather than through the shadow bank.
     - Canceller specification, Filter and Arithmetic
   * - delay_line_ready_port_stuck_1
     - Samples written before the first configuration load are older than any read that meets nonzero
       coefficients, because the estimate is zero while n < F and both banks stay zero until the first swap.
     - Canceller specification, Delay line and Filter, and Canceller interface, Where requests meet
   * - solver_busy_swap_wait_inverted
     - STATUS.BUSY is capture busy or solver busy, and capture stays busy from its block start until block_done,
       which covers the whole swap wait. No block starts while capture is busy, so the solver's own use of busy
       sees no start either.
     - Canceller interface, Registers, and Canceller specification, Capture
   * - solver_fetch_hit_diagonal_2_stuck_0
     - A diagonal write and a diagonal fetch are never pending for one bank, because column j lives in bank j mod 3
       and the fetch is for the step after the one whose diagonal is written.
     - Canceller specification, Cycles and capacity
   * - solver_load_rows_left_bit_8_stuck_0
     - The row count L - M + 1 is at most 255, since L is at most 256 and M at least 2, so bit 8 is 0 in every
       reachable state.
     - Canceller specification, Capture and Arithmetic

Signals inside
--------------

To show that the runs reach each mutant, we repeated the release 2.1 runs with make differential-patch and PROBE set
to the mutated signal, which counts the ``clk`` edges on which it differs between the two copies.

.. list-table::
   :header-rows: 1

   * - Patch
     - Signal
     - Edges that differ, over the twelve runs
   * - angle_unit_sbr_multiplicand_arm_bit_0
     - ``u_solver.u_angle.multiplicand``
     - 0
   * - angle_unit_sbi_result_operation_bit_0_stuck_0
     - ``u_solver.u_angle.sbi``
     - 0
   * - sram_256x128_capture_ram_a_read_flag_write_stuck_1
     - ``u_capture.u_capture_ram_a.rdata``
     - 264,892 in 7 runs
   * - coefficient_file_shadow_reset_bit_32 and coefficient_file_shadow_reset_bit_0
     - ``u_filter.u_coefficient_file.shadow[0]``, active bank
     - 1,415,504 in 12 runs, active bank 0
   * - delay_line_ready_port_stuck_1
     - ``u_delay_line.head``
     - 1,553,014 in 12 runs
   * - solver_busy_swap_wait_inverted
     - ``u_solver.busy``
     - 1,626 in 11 runs
   * - solver_fetch_hit_diagonal_2_stuck_0
     - ``u_solver.fetch_hit``
     - 0
   * - solver_load_rows_left_bit_8_stuck_0
     - ``u_solver.load_rows_left``
     - 0

The first two mutants and the last two never change their own signal, as their invariants say.
The other five change state inside in most or all runs while the ports stay equal.

Seeds 2 and 3, on the final bench
---------------------------------

The nine patches above ran on the bench of commit 8bfbb52, release 2.2's twelve runs. The ten survivors of seeds 2
and 3 that the specification says no port shows were written as patches too and ran through the bench of commit
ddc0723, whose runs hold the three new tests, together with three of the first nine again
(``python3 scripts/differential.py --threads 3 --parallel 2`` with both descriptions, as ``make differential``).
No patch changed a port.

.. list-table::
   :header-rows: 1

   * - Patch
     - Sign-off's mutant
     - Release 2.1 runs passed
     - ECO 2 runs passed
     - Why no port shows it
   * - angle_unit_operation_reset_address_bit_1
     - seed 2, 25
     - 12 of 12
     - 12 of 12
     - The clear's write of ``operation[2]`` goes to ``operation[0]``, so a stale operation reaches the last stage
       within two cycles of the clear, while the angle unit's states are idle and cannot leave idle that soon. The
       registers it loads are rewritten before they are read.
   * - solver_capture_enable_load_wait_stuck_1
     - seed 2, 93
     - 12 of 12
     - 12 of 12
     - The capture word also loads in the first three wait cycles, and the last load is the same read data at the
       same edge. The row memory takes the word only in the write state that follows.
   * - basis_generator_gate_enable_stuck_1
     - seed 2, 94
     - 12 of 12
     - 12 of 12
     - Every register behind the unit gate keeps its own load condition, or is written in its target cycle before
       its only readers, the power and mix units' first stages, load.
   * - mac_lane_select_reset_lost_lane_1
     - seed 2, 108
     - 12 of 12
     - 12 of 12
     - A reset lasts 55 edges or more and shifts the select out. After a restart a stale select bit reaches only
       lane 1's sum for sample 4 of the new epoch, whose estimate is zero since n < F (Canceller specification,
       section Filter).
   * - delay_line_buffer_valid_stuck_0
     - seed 3, 4
     - 12 of 12
     - 12 of 12
     - It differs only when a read meets a full buffer, which takes 17 or more writes in consecutive cycles, and
       the transmit rules never give them (Canceller interface, section Transmit stream).
   * - nco3_phase_update_condition_stuck_1
     - seed 3, 13
     - 12 of 12
     - 12 of 12
     - NCO 3's phase gate opens on start, restart or the registered reset. The only extra update is the first edge
       after the compute reset, when the phase and the step copy are both 0 (Canceller specification, section
       Resets).
   * - coefficient_file_active_enable_restart_stuck_1
     - seed 3, 21
     - 12 of 12
     - 12 of 12
     - The active bank loads only on reset, restart or swap behind its gate, so an open gate changes no next state
       (Canceller specification, section Clock gating).
   * - solver_capture_word_clear_stuck_1
     - seed 3, 96
     - 12 of 12
     - 12 of 12
     - A clear in the last wait cycle sends the loader to idle, and the next use of the word follows a new read and
       a full wait that loads it again.
   * - basis_generator_power_target_pipe_0_load_stuck_1
     - seed 3, 100
     - 12 of 12
     - 12 of 12
     - A stale target writes one value register at cycle R + 4 after a restart, before the first power window of
       the new epoch at R + 5, and each value register is written in its own window before it is read.
   * - capture_pending_terms_write_b_stuck_0
     - seed 3, 103
     - 12 of 12
     - 12 of 12
     - A row's terms are written 33 cycles after the strobe four samples earlier and its received sample two cycles
       after its own strobe, so at most three rows are pending (Canceller specification, section Schedule).
   * - angle_unit_sbi_result_operation_bit_0_stuck_0, angle_unit_sbr_multiplicand_arm_bit_0
     - release draw, 2 and 29
     - 12 of 12
     - 12 of 12
     - as above

The seed 3 survivor ``coefficient_file_shadow_reset_bit_0`` (107) is among the first nine.

Release 2.1's ``ready_port``
----------------------------

To settle the gap listed below, delay_line_ready_port_stuck_1 ran on release 2.1's RTL with ECO 2's bench and its
``first_burst`` run alone (a copy of the design description with that bench and run). The cleaned samples differ,
2,687 edges in all, the first at 50,061 ns in the case at offset 1 from the load's zero grid, where release 2.1
misreads with no mutant (58 misaligned reads there, 65 in all). A port therefore shows this mutant on release 2.1,
but only with a run that release 2.1 fails by design. Whether it also shows at the offsets that release 2.1 reads
correctly was not separated.

::

  DIFFERENCE at 50061.260 ns: clean_data reference 99486ee7 mutant 9a9e6fc0 [delay_line_ready_port_stuck_1 release21_first_burst +test=first_burst]
  VERDICT delay_line_ready_port_stuck_1 release21_first_burst: FAIL, 0 of 1 runs passed, 1 port differences, build 379 s, runs 9 s

What is unchecked
-----------------

- The runs cover only the bench's stimulus, from zeros. Gate netlists started from random register values were
  not run.
- On release 2.1 the invariant of delay_line_ready_port_stuck_1 does not cover the zero timing. With the mutant the
  zeros before the first transmit sample follow the end of the reset rather than the first load, and a first sample
  one or two cycles after such a zero replaces it and keeps its timing, which ECO 2's ``tx_started`` rules out. None
  of the twelve runs showed it at a port, but we have no argument that no stimulus can. On ECO 2 the first sample
  sets the timing in both copies.
- The invariants of the sb multiplicand, the diagonal fetch and the row count rest partly on the RTL's issue
  order, which the specification does not give.
