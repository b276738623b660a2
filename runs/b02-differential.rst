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
