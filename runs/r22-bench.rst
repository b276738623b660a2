r22-bench: the testbench against the surviving mutants
=====================================================

Sign-off's mutant check ran with the release draw and with seeds 2 and 3 on release 2.1's RTL (``canceller``) and
on ECO 2's patched RTL (``canceller_eco2``), first with release 2.2's bench (commit ed0665f) and then with the new
bench of commit ddc0723 (``signoff run CONFIG --only bench,mutants --seed N``, 5 to 7 jobs; the release draw of
the new bench comes from r23-release). Seeds 4 and 5 ran once, after the bench was final, with both benches on both
RTLs. Each survivor was then worked out from the Canceller specification and the Canceller interface before any
test was written, and the survivors that no port should show went through the differential run of b02-differential
(``make differential``). Nothing in the design changed: RTL, file lists, exclusions, seeds, constraints and flow are
release 2.2's.

New tests
---------

Three tests join existing runs as list entries, each from time zero with both resets low. A list with an unknown
test name fails (``+test=drops,bogus`` gave BENCH FAIL).

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Run
     - Test
     - Case
   * - ``+test=restart,restart_in_flight``
     - restart_in_flight
     - Two restarts aimed at cycles 6 and 7 after a strobe, while the filter's tail carries the last product of a
       sample (cycles 3 to 10 at M = 2). The restarts of the ``restart`` test land at cycles 12 and 16, outside that
       window. Every cleaned sample is checked against the model through the swap that follows each restart.
   * - ``+test=short_block,odd_block``
     - odd_block
     - A block of 33 samples at M = 2 (BLOCK_LEN is used clamped to 32 to 256, Canceller interface, section
       Registers) has 32 rows, so the last row is stored in the second half of the row memory. Every earlier case has an even number of
       rows. The block must be solved and swapped in time, with every cleaned sample and STATUS as the model gives
       (new case file ``odd_block.hex`` from the case generator).
   * - ``+test=resets,test_mode_reset``
     - test_mode_reset
     - With ``test_mode`` high from time zero, a DELAY write is in flight when ``ring_rst_n`` falls, before the
       compute side can see its request. The compute reset follows the pin in test mode (Canceller specification,
       section Resets), so the write never lands, DELAY reads 5, and the block in the solver goes on to its swap.

Figures the bench prints are unchanged (the workload run is alone and as before), so ``runs/signoff.csv`` needs no
new record. The twelve runs take 16.6 s on release 2.1's RTL and 21.2 s on ECO 2's, against the 40 s that sign-off
allows (sign-off's bench and coverage checks on commit e60371c, whose bench, run lists and case files are ddc0723's). Gate-level simulation of the twelve
runs passed on release 2.1's synthesized and final netlists from sign-off's four starts (24 of 24, 692 s).

Survivors
---------

Mutant numbers are the same on both RTLs for each draw. "Argument" is the state "changes no port": an invariant of
the specification, with the differential run of b02-differential finding no port difference in the twelve runs of
both configurations, and it is not a proof. The surviving mutants of the second and third state still count as
survivors in sign-off's figures.

.. list-table::
   :header-rows: 1
   :widths: 9 8 11 30 10 32

   * - Draw
     - RTL
     - Unit
     - Change
     - State
     - Test or argument
   * - release, 110
     - both
     - filter
     - ``tail`` without its reset and restart branch
     - caught
     - ``restart_in_flight``: the stale product leaves for the cleared queue, and each later sample takes its
       predecessor's estimate after the next swap
   * - release, 29
     - both
     - angle unit
     - the SBR case arm's constant, bit 0 inverted
     - argument
     - Both operations select {0, beta}, and beta is fixed for a block.
   * - release, 2
     - ECO 2 (proved equal in 2.1's draw)
     - angle unit
     - the SBI result's operation compare, bit 0 stuck at 0
     - argument
     - It differs only for operation code 7, which is never issued.
   * - release, 22
     - both
     - capture
     - memory A's read flag, ``~we`` stuck at 1
     - argument
     - The solver reads only between ``block_ready`` and ``block_done``, and capture writes only outside them.
   * - release, 25
     - both
     - coefficient file
     - shadow bank reset value, bit 32 inverted
     - argument
     - The solver writes all twelve shadow entries before each swap, and a restart zeroes the active bank directly.
   * - release, 94
     - ECO 2
     - delay line
     - ``ready_port`` stuck at 1
     - argument
     - Samples written before the first configuration load are older than any read that meets nonzero
       coefficients, and ``tx_started`` keeps the first sample from replacing a zero.
   * - release, 94
     - release 2.1
     - delay line
     - ``ready_port`` stuck at 1
     - not settled
     - A port shows it: ECO 2's ``first_burst`` stimulus on release 2.1's RTL gives different cleaned samples, the
       first in the case at offset 1 from the load's zero grid, where release 2.1 misreads with no mutant (the
       fault that ECO 2 fixes). That run fails on release 2.1, so it cannot join release 2.1's runs (case C1).
       Whether the mutant also shows at the offsets that release 2.1 reads correctly was not separated.
   * - release, 105
     - both
     - solver
     - ``busy`` inverted in the swap wait
     - argument
     - STATUS.BUSY is capture busy or solver busy, and capture stays busy until the block ends.
   * - release, 108
     - both
     - solver
     - ``diagonal_hit[2]`` stuck at 0 in the prefetch
     - argument
     - A diagonal write and a diagonal fetch are never pending for one bank.
   * - seed 2, 25
     - both
     - angle unit
     - the reset write of ``operation[2]`` goes to ``operation[0]``
     - argument
     - The stale operation reaches the last stage within two cycles of the clear, when the angle unit's states are
       idle, and cannot leave idle that soon; the result registers it loads are rewritten before they are read.
   * - seed 2, 93
     - both
     - solver
     - ``load_wait == 3`` stuck at 1 in the loader's capture enable
     - argument
     - The capture word now also loads in the first three wait cycles, and the last load is the same read data at
       the same edge; the row memory takes the word only in the write state that follows.
   * - seed 2, 94
     - both
     - basis generator
     - the unit gate's enable stuck at 1
     - argument
     - Every register behind the gate keeps its own load condition, or is written in its target cycle before its
       only readers load.
   * - seed 2, 105
     - both
     - solver
     - ``load_rows_left`` bit 8 stuck at 0
     - argument
     - The row count L - M + 1 is at most 255, so the bit is 0 in every reachable state.
   * - seed 2, 108
     - both
     - filter
     - lane 1's ``select`` without its reset
     - argument
     - A reset lasts at least 55 edges, which shifts the select out; after a restart a stale bit reaches only lane
       1's sum for the first sample of the new epoch, whose estimate is zero since n < F.
   * - seed 3, 4
     - both
     - delay line
     - ``buffer_valid`` stuck at 0 at a read
     - argument
     - It differs only when a read meets a full buffer, which needs 17 or more writes in consecutive cycles; the
       transmit rules of the Canceller interface never give them.
   * - seed 3, 13
     - both
     - NCO 3
     - the phase update taken on every edge of its gate
     - argument
     - The gate's only extra edge is the first after the compute reset, when the phase and the step copy are both
       0.
   * - seed 3, 19
     - both
     - reset
     - the compute reset's test-mode bypass lost
     - caught
     - ``test_mode_reset``: the reset reaches the crossing about two ``clk`` edges late, the in-flight write lands
       and the block in the solver is dropped
   * - seed 3, 21
     - both
     - coefficient file
     - the active bank's gate held open by ``restart``
     - argument
     - The active bank loads only on reset, restart or swap, so an open gate changes no next state (Canceller
       specification, section Clock gating).
   * - seed 3, 26
     - both
     - solver
     - ``current_buffer`` stuck at 0 in the row start
     - caught
     - ``odd_block``: the last row, in the second half of the row memory, never starts, and no swap comes
   * - seed 3, 96
     - both
     - solver
     - ``!clear`` stuck at 1 in the capture word's load
     - argument
     - A clear in the last wait cycle sends the loader to idle, and every later use of the word follows a new read
       and a full wait that loads it again.
   * - seed 3, 100
     - both
     - basis generator
     - ``power_target_pipe[0]`` loads in reset and restart too
     - argument
     - A stale target writes one value register at cycle R + 4 after a restart, before the first power window of
       the new epoch at R + 5, and each value register is written in its own window before it is read.
   * - seed 3, 103
     - both
     - capture
     - the load of ``pending_terms[3]`` lost when four rows are pending
     - argument
     - A row's terms are written 33 cycles after the strobe four samples earlier, and its received sample two
       cycles after its own strobe, so at most three rows are ever pending.
   * - seed 3, 107
     - both
     - coefficient file
     - shadow bank reset value, bit 0 inverted
     - argument
     - As release draw 25.

Counts
------

.. list-table::
   :header-rows: 1

   * - Draw
     - RTL
     - Release 2.2's bench, all (bar 26 of 30)
     - New bench, all
     - Release 2.2's bench, control (bar 14 of 20)
     - New bench, control

   * - release
     - release 2.1
     - 27 of 30
     - 27 of 30
     - 16 of 20
     - 17 of 20
   * - release
     - ECO 2
     - 26 of 30
     - 26 of 30
     - 16 of 20
     - 17 of 20
   * - seed 2
     - release 2.1
     - 29 of 30
     - 29 of 30
     - 16 of 20
     - 16 of 20
   * - seed 2
     - ECO 2
     - 29 of 30
     - 29 of 30
     - 16 of 20
     - 16 of 20
   * - seed 3
     - release 2.1
     - 25 of 30
     - 27 of 30
     - 16 of 20
     - 16 of 20
   * - seed 3
     - ECO 2
     - 25 of 30
     - 27 of 30
     - 16 of 20
     - 16 of 20
   * - seed 4
     - release 2.1
     - 23 of 30
     - 23 of 30
     - 18 of 20
     - 18 of 20
   * - seed 4
     - ECO 2
     - 23 of 30
     - 23 of 30
     - 18 of 20
     - 18 of 20
   * - seed 5
     - release 2.1
     - 27 of 30
     - 27 of 30
     - 17 of 20
     - 17 of 20
   * - seed 5
     - ECO 2
     - 27 of 30
     - 27 of 30
     - 17 of 20
     - 17 of 20

The release draw of the new bench is r23-release's. Seeds 4 and 5 ran once, after the bench was final.

Map of the tests to the runs
----------------------------

Every test of release 2.2's runs still runs in both configurations. Each later release reads its run lists against
this map.

.. list-table::
   :header-rows: 1

   * - Test
     - ``canceller``, release 2.2
     - ``canceller``, release 2.3
     - ``canceller_eco2``, release 2.2
     - ``canceller_eco2``, release 2.3
   * - workload
     - ``+test=workload``
     - ``+test=workload``
     - ``+test=workload``
     - ``+test=workload``
   * - phases
     - ``+test=phases``
     - ``+test=phases``
     - ``+test=phases``
     - ``+test=phases``
   * - ring_writes
     - ``+test=ring_writes``
     - ``+test=ring_writes``
     - ``+test=ring_writes,jitter``
     - ``+test=ring_writes,jitter``
   * - resets
     - ``+test=resets``
     - ``+test=resets,test_mode_reset``
     - ``+test=resets``
     - ``+test=resets,test_mode_reset``
   * - silent
     - ``+test=silent``
     - ``+test=silent``
     - ``+test=silent``
     - ``+test=silent``
   * - short_block
     - ``+test=short_block``
     - ``+test=short_block,odd_block``
     - ``+test=short_block``
     - ``+test=short_block,odd_block``
   * - forget_ends
     - ``+test=forget_ends``
     - ``+test=forget_ends``
     - ``+test=forget_ends``
     - ``+test=forget_ends``
   * - restart
     - ``+test=restart``
     - ``+test=restart,restart_in_flight``
     - ``+test=restart``
     - ``+test=restart,restart_in_flight``
   * - tx_gap
     - ``+test=tx_gap``
     - ``+test=tx_gap``
     - ``+test=tx_gap``
     - ``+test=tx_gap``
   * - ring_reset_mid_packet
     - ``+test=ring_reset_mid_packet``
     - ``+test=ring_reset_mid_packet``
     - ``+test=ring_reset_mid_packet``
     - ``+test=ring_reset_mid_packet``
   * - drops
     - ``+test=drops``
     - ``+test=drops``
     - ``+test=drops``
     - ``+test=drops``
   * - jitter
     - ``+test=jitter``
     - ``+test=jitter``
     - ``+test=ring_writes,jitter``
     - ``+test=ring_writes,jitter``
   * - first_burst
     - not in this configuration (fails on release 2.1, ``make eco2-bench-release-2-1``)
     - the same
     - ``+test=first_burst``
     - ``+test=first_burst``
   * - test_mode_reset, odd_block, restart_in_flight
     - new
     - as above
     - new
     - as above

ECO 2's bench patch was carried onto the new bench with the same changed lines (``first_burst`` as released), and
``make eco2-bench-release-2-1`` still fails on release 2.1's RTL as it must.

Coverage
--------

Lines 100% and branches 97.97% (915 of 934), as in release 2.1: the new tests reach no branch that the old runs left.
Of the 19 branches left, 11 are hold arms behind a gate that opens only on the bank's load. The other 8 have no case
at the ports, and the Canceller specification, section Verification, gives each reason: the angle unit's three arms
for a zero root need a zero diagonal, which FORGET's clamp at 0x8000 and the rounding of the forgotten diagonal rule
out (every diagonal stays at 1 LSB or more; the model at an unclamped 0x7FFF reaches 0, so the bound is what rules
it out); the square root's and the rotation unit's saturation need values beyond the forgetting factor bound at
FORGET 0xFFF0 (12,000 full-scale rows in the model peak at 64.09, against saturation at 256); the row loader's wait
needs a rotation write-back within the 23 cycles in which a row loads at M = 2, and the first comes 85 cycles after
the row starts (seen in every row of the twelve runs, about 1,400 rows).

Seeds 4 and 5
-------------

Seeds 4 and 5 were not looked at before the bench was final, and their survivors are listed here, not answered.
Both benches leave the same survivors on both RTLs. Seed 4 falls below the bar of the whole draw, 23 of 30, with
either bench.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Draw
     - Survivors (sign-off's number and change)
   * - seed 4, all
     - 0 the ring node's ``in_live`` with ``ring_reset`` stuck at 0; 5 the basis value's saturation compare
       ``shifted[17:15] == 3'b111`` stuck at 1; 8 bit 7 of the constant in ``drop_count != 8'd255``; 10 capture
       memory B's ``read_issued`` stuck at 1; 17 the test-mode bypass of the ring-side synchronizer of the compute
       reset; 20 the shadow bank's ``reset || restart`` with ``restart`` stuck at 0; 27 the solver's
       ``!clear_finished`` with ``clear_finished`` stuck at 0
   * - seed 4, control
     - 97 the active bank's upper half loaded with ``swap`` stuck at 1; 103 the rotation unit's ``valid`` pipe with
       the divider's reset stuck at 0
   * - seed 5, all
     - 11 the mix unit's saturation compare with ``result[32]`` stuck at 1; 19 bit 1 of ``queue_count`` inverted in the
       downlink port's queue select; 25 ``load_wait == 2'd3`` stuck at 1 (seed 2's 93, argued above)
   * - seed 5, control
     - 94 bit 7 of the drop counter's sum stuck at 0; 98 ``!rows_finished`` stuck at 1 in the row start; 100 the
       angle unit's ``prep_busy`` with the divider's reset inverted

What failed or went unchecked
-----------------------------

- The release draw's ``ready_port`` mutant on release 2.1's RTL is in none of the three states (table above).
- ``restart_in_flight`` aims its restarts with a commit-to-restart time of 23.2 ns, measured on the RTL; the
  specification bounds that time only from above. The test fails if the epoch does not start at the sample its aim
  implies, but a drift of a cycle or two could move the restarts out of the tail's window and leave the test
  passing without reaching the case.
- ``test_mode_reset`` drops ``ring_rst_n`` at the ring edge found on the RTL at which the request toggles. The lost
  write follows from the specification once the toggle is at that edge; a design whose request toggled earlier
  would fail the test with no fault. ``scan_out`` is not checked in it.
- The arguments rest on the bench's stimulus from all-zero registers only; starts from random register values were
  not run through the differential bench.
- The counts of inner events behind several arguments (loader writes, clears in the load cycle, reads that meet a
  full buffer) came from instrumented copies of the RTL that are not kept.
- Seed 4 falls below the bar of the whole draw (23 of 30) with release 2.2's bench and the new one alike, on both
  RTLs. Its survivors are listed above and were not answered.
- The bench at M = 3 to 5 was not rerun.
