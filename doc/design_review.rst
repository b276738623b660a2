Design review
=============

The canceller's plan was checked before any RTL by working concrete cases through it step by step: ordinary traffic
through the units, the limits, errors and mode changes, and a recomputation of its budgets.
Cases 1 to 14 failed on the plan as first written, and the Canceller specification now carries each fix.
Cases 15 and 16 are faults that the bench found in the RTL, fixed since.
The budgets that held on the plan are the macro area (5,501 um2), the outline at 54% (about 105 x 211 um), the macro
columns (188 um of 211), the pin windows (71 west, 66 east, 28 south), the port timing (about 140 ps of 286 in,
240 ps of 286 out), factor capacity at M = 5 (at most 175 of 256 slots in a bank), the row memory at M = 5 (62 of 64
entries), the 40-bit accumulator, the 2-cycle latency, and 1,089 solver cycles a row at N = 18.
The plan's 40 ns minimum reset holds only when every synchronizer resolves in two edges, and row 12 gives the
worst-case figure.

Two of those budgets moved in the design as built.
At M = 2 the cells take about 9,600 um2 rather than 6,500, so the outline grew to a die of 120.42 x 240.84 um, still
2:1 at 54.1%, and it was frozen there at RTL freeze.
The solver takes 1,209 cycles a row at N = 18, because each step takes about 67 cycles.
Every M gave more than 50,000 cells in synthesis, so the design uses the smallest, M = 2, where the solver takes 813
cycles a row.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Work for sample n+2 started on the strobe of n leaves 36 cycles, but the read, basis terms and filter need
       about 41 at M = 3 and more at M = 5, so every sample would get its neighbour's estimate.
     - high
     - The work for n+4 starts on the strobe of n (72 cycles), estimates wait in a tagged queue at the east edge, and
       the specification gives the schedule at M = 5. The minimum alignment delay becomes 5.
     - ``+test=workload`` at M = 2, and at M = 5 through the bench script for another tap count, with the tag
       assertion at the subtractor
   * - 2
     - The delay line has one port. With the transmit and downlink strobes in the same cycle (1 of 18 phases) a read
       and a write meet on every sample and one is lost.
     - high
     - The read wins, the write waits one cycle in a buffer, and a sample in the read cycle counts after the read.
     - ``+test=phases`` over all 18 phase offsets
   * - 3
     - A rule on the rotation depth alone ignores the pin register and transport stages (depth 4 gives a loop of 6
       and a conflict on every element), and the next diagonal's read meets the write-back tail on 6 of 18 steps.
     - high
     - The rule is on the whole read-to-write loop latency, equal for all banks and not a multiple of 3 (10 cycles
       as built), and the next diagonal is prefetched only in a cycle when its bank has neither a stream read nor a
       write-back.
     - bank assertion in every run, solver cycles a row reported by ``+test=workload``
   * - 4
     - Holding the register set until the acknowledge returns drops or corrupts a second write sent right behind the
       first, while the ring reports it done.
     - high
     - The ring registers stay live, each transfer copies them, and a write during a transfer sets a pending flag
       that starts another.
     - ``+test=ring_writes``, back-to-back writes read back and checked in the datapath
   * - 5
     - Synchronous reset needs clock edges, but every clock gate is closed during ``rst_n``, so the coefficient files
       keep old values and unknown state never clears.
     - high
     - The clock gate ORs its domain's synchronized reset into the enable.
     - ``+test=resets``, and the four-state simulation with no unknown control output after reset
   * - 6
     - The delay SRAM is not cleared, so the first block after ``rst_n`` pairs old transmit samples with new received
       samples and the solver fits to them.
     - medium
     - A fill count holds the estimate at zero and capture off until the delay and tap history hold samples of the
       current epoch.
     - ``+test=resets``, pass-through after a reset in mid-traffic, then the first block's rows against the model
   * - 7
     - A cleared factor with a short block at M = 5 (28 rows for 30 unknowns) or a silent transmitter gives a zero
       diagonal, and back-substitution saturates every coefficient. A forgetting factor of 1 saturates the diagonal.
     - high
     - Clear to delta I, rotate a zero pair as the identity, bound FORGET from the factor's headroom, and skip the
       swap with a flag below a diagonal threshold.
     - ``+test=silent``, ``+test=short_block``, ``+test=forget_ends``
   * - 8
     - A two-stage 16x18 multiplier needs about 1,110 ps for its first stage at SS in RVT against 904 ps, which pushes
       the lanes toward low Vt against the RVT floor.
     - medium
     - Three-stage multipliers in the lanes and the rotation unit, with the latency absorbed by the lead.
     - placed timing at SS with scan, clock gates, OCV and uncertainty, and the Vt shares of each run
   * - 9
     - The chip's grid drop adds to the block's, so judging the block at 3% from ideal feed points could miss at the
       cells.
     - low
     - No change to the limit, which is the specification's. The 3% is the block's share, judged from stated feed
       points on the M8 pins.
     - static IR drop at the stated feed pitch, and the Canceller integration notes
   * - 10
     - A refused update that left capture waiting for a swap would stop adaptation for good.
     - high
     - The solver ends every block with ``block_done``, swap or not, and capture starts the next block from it.
     - ``+test=silent``
   * - 11
     - A node reset in the middle of a packet could take a data word as a header and misframe the packets after it.
     - medium
     - Three valid words and an idle make a packet, low valid discards a partial one, and after reset a node waits for
       a low valid.
     - ``+test=ring_reset_mid_packet``
   * - 12
     - A reset released in one domain before the other side's toggle has cleared gives a false request edge, which
       loads a transfer register that is not reset.
     - high
     - Both edges of each reset are synchronized in every domain before logic or clock gates see them, crossing data
       is not reset, and the minimum length covers the handshakes (41.8 ns needed in the worst case, 50 ns specified).
     - ``+test=resets`` at the minimum length, alone and together, in each cycle of a transfer
   * - 13
     - Without writes while the uplink is idle the delay line stops, and the last transmit samples keep producing an
       estimate that is subtracted from the downlink.
     - high
     - A zero sample is written in each 18-cycle slot without ``tx_valid``, so the estimate falls to zero.
     - ``+test=tx_gap``
   * - 14
     - Coefficients fitted to an old delay or NCO step would be applied, or a block would mix old and new settings.
     - medium
     - A change of DELAY or an NCO step zeroes both banks, abandons the capture or solve and runs the clear pass
       before a new block.
     - ``+test=restart``
   * - 15
     - The solver set ``block_done`` on its gated clock after the gate had closed, so the flag stayed high and
       BLOCK_COUNT ran away after the first swap.
     - high
     - The solver's clock gate stays open while ``block_done`` is set.
     - ``+test=workload``, ``+test=silent``
   * - 16
     - The fill flag of the work for sample n+4 was computed in 9 bits and wrapped once the sample count stopped at
       511, so no second block started.
     - high
     - The flag is computed in 10 bits.
     - ``+test=workload``

The last column names the testbench runs that exercise each case.
All eleven runs pass at M = 2, and ``+test=workload`` reports these figures there.

.. list-table::
   :header-rows: 1

   * - Figure at M = 2
     - Value
   * - interval between cleaned samples
     - 18 cycles
   * - latency
     - 2 cycles
   * - dropped samples
     - none
   * - solver cycles a row, end of capture to swap
     - 829
   * - residual before the first swap
     - -31.4 dBFS
   * - residual after the first swap
     - -58.8 dBFS

The script ``scripts/bench_at_taps.sh`` runs the same bench on a copy of the RTL at another M, with vectors made for
that M.
The bench takes its swap windows from the vector file, which bounds the solve at 75 N cycles a row, so all eleven
runs pass at M = 2, 3, 4 and 5 (the first swap came at sample 1,475 at M = 2 and 3,247 at M = 5).
At M = 5 the workload measured 2,055 solver cycles a row, a residual of -22.2 dBFS before the first swap and
-47.1 dBFS after it, with the same interval, latency and drops as at M = 2.

Functional ECO 1
----------------

The change for a transmit sample one cycle late (release 1.1) was checked the same way before its RTL, against the
delay line and the Canceller interface.
Cases E1 to E5 failed on the change as first planned, and the Canceller interface, section Transmit stream, now
carries each fix.
The write buffer keeps the stream's order with writes in consecutive cycles, the 5-bit idle counter does not wrap,
reset and a not-ready configuration reload it, and later configuration loads, restarts and DELAY writes leave the
write side alone.
No flop is added, so the clock tree and the scan chains stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``tx_valid`` at cycles 0, 17 (early) and 37 (late). A zero timed from the early sample falls at 36, and the
       late sample goes in behind it as an extra write, as in release 1.0. Moving the first zero to cycle 19 covers
       gaps of 17 to 19 only.
     - high
     - Zeros keep release 1.0's timing, and a ``tx_valid`` one or two cycles after a zero replaces it at its address
       without advancing the write count.
     - ``+test=jitter`` on the patched RTL (early then late and late then early at every phase), against the
       transmit index that the bench sent; the model's test of early then late
   * - E2
     - With ``tx_valid`` one edge before ``dl_valid`` and no jitter at all, a zero moved to cycle 19 lands on the
       strobe's edge and counts after its read, so every read of the idle stretch takes a slot one off.
     - high
     - Zero timing unchanged, and a replacement keeps the zero's timing for the zeros that follow.
     - ``+test=jitter`` at phase 1 and every other phase, with bursts that end on a late sample and resume on the
       same grid, idle stretches checked against zeros
   * - E3
     - With the transmit strobe nominally on the downlink strobe's edge, an early sample counts before a read that
       the nominal one counts after, whatever the write side does.
     - medium
     - The Canceller interface states the allowed phases, 1 to 17 with jitter and phase 0 with on-time or late
       samples only.
     - ``+test=jitter`` at phases 1 to 17 with jitter and phase 0 without early samples; the model's test that an
       early sample at phase 0 misaligns
   * - E4
     - The released final database is filled, so placing ECO cells removes fillers, and a frozen placement check
       against it fails on each with the goal of no moved start cell.
     - medium
     - The ECO and its frozen start are the routed database before fill, and fill comes after the ECO.
     - sign-off of the ECO configuration, its frozen check and the goal on moved cells
   * - E5
     - Reads count from the newest write, so release 1.0's extra write misaligns only the next reads and then heals,
       while release 1.0's integration notes claimed a shift until DELAY is written. A test that checks alignment
       after settling passes on release 1.0, and one checked against the patched model alone repeats the rule's own
       errors.
     - medium
     - The integration notes are corrected. The bench checks each strobe's read against the transmit index it sent,
       and the same run is seen to fail on release 1.0's RTL.
     - ``+test=jitter`` on both RTLs (``make eco1-bench-release-1-0`` at 0fdc098); the model's test that release 1.0 heals
       after max(DELAY, 5) - 5 reads

Power recovery (release 2.0)
----------------------------

The plan for release 2.0 gates each memory's clock pin on its accesses and each register bank on its load, where
release 1.1 had eight gates over whole units that stayed open most of the time.
It was checked the same way before its RTL, against the RTL of release 1.1, the memories' models and their views.
Cases P1 to P4 failed on the plan as first written, and the Canceller specification, section Clock gating, now
carries each fix.
The registered chip enable as the macro gate's enable meets the edge at which the macro samples an access, also for
back-to-back accesses and for the replacement writes of release 1.1, and a registered copy of the reset is safe for
the reset itself, since its one extra edge after release loads only banks whose valid bits are already clear.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Each memory wrapper clocks the macro, its read flag and its read data register from one clock. A gate open
       only in access cycles gives no edge when the read data must load, so the delay line hands the basis
       generator the previous strobe's word, and the solver's reads of captured rows, factor banks and row file go
       stale.
     - high
     - The macro's gate sits inside the wrapper on the macro's clock pin alone. The read flag stays on the unit's
       clock, and the read data register has its own gate from the read flag.
     - every bench run on the RTL, and sign-off's gate-level runs of all twelve on the synthesized and the final
       netlist (an isolated read with no write after it occurs in the workload)
   * - P2
     - ``restart`` is high for one cycle after a ring write of DELAY or an NCO step. A bank gated from its load
       enable alone (the coefficient banks from the swap, an NCO phase from its start) gets no edge for its
       ``restart`` clear, so the lanes subtract the old alignment's fit after the new epoch fills. A registered
       copy of ``restart`` opens one edge too late.
     - high
     - A gate's enable is the OR of every condition under which its bank can change, ``restart`` and the solver's
       clear directly. Only the reset comes from a registered copy.
     - ``+test=restart`` (a write of DELAY and of an NCO step during a block, checked against the model) and
       ``+test=ring_writes``
   * - P3
     - Gating a bank whose only load condition is the gate (``clean_data``, loaded in every cycle) lets an enable
       stuck open change the register between samples. The mutant proof judges outputs in every cycle, and the
       locked bench checks ``clean_data`` only with ``clean_valid``, so such a mutant survives with no test to add.
     - high
     - Gated banks keep their own load condition, which implies the gate's enable, so an enable stuck open is
       provably equal. Registers that load in every cycle, the downlink port's among them, stay ungated.
     - sign-off's mutants at the release bars on release 2.0's RTL, with the survivors set against release 1.1's
       (run record of release 2.0)
   * - P4
     - ``+test=jitter`` and its case data existed only in the ECO's copy, so with the ECO's configuration off main
       nothing checks transmit jitter, and a run listed without its data fails.
     - medium
     - The jitter run is the twelfth run in ``design.json``, its case data is committed with its generator, and the
       limits hold ``bench_misaligned_reads`` at 0.
     - ``+test=jitter`` in every sign-off, and the goal on misaligned reads

Area recovery (release 2.1)
---------------------------

Release 2.1 takes out the hold multiplexers that release 2.0's gated banks kept in front of their flops, where the
gate already opens exactly on the bank's load, and adds spare cells.
The plan was checked against release 2.0's RTL, its clock gates and the project's scripts before any change.
Cases A1 to A4 failed on the plan as first written, and the Canceller specification, sections Clock gating, Outline
and Spare cells, now carries each fix.
Where the gate's enable equals the load condition and no registered reset term opens it, the bank loads only on
edges that its load condition would also allow, so the arm can go with ``scan_en`` at 0, and shift mode still
clocks every flop.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A gate that opens wider than its bank's load. The capture's ``block_len`` and ``forget`` sit behind a gate
       opened on ``work_start``, once a sample, but load only on ``work_start && capture_next && !busy``. Without
       the hold arm a ring write of BLOCK_LEN from 256 to 64 at row 100 reaches the running block, ``row_b == 63``
       never comes again and adaptation stops until a restart. The solver's block registers and capture word, the
       angle unit's operand bank and the dividers' ``upper`` and ``quotient`` are of the same kind.
     - high
     - A bank keeps its arm where its gate opens wider than its load, and an arm goes only where release 2.0's
       coverage never reached it. Release 2.1's RTL is proved equal to release 2.0's register by register, with
       the gates taken as enables and ``scan_en`` at 0.
     - ``make rtl-equiv`` (14,911 registers paired, equal) and ``make rtl-equiv-bad`` (the capture's block
       settings without their arm are found unequal at ``u_capture.forget``); the bench's ring-write and
       block-length runs at the release bars (r19-release)
   * - A2
     - Undecided mutants. With the arm, a stuck-open gate enable leaves every next state unchanged. Without it,
       the mutant proof must show over several cycles that the extra loads reach nothing (the solver's
       coefficient index and data, which the shadow bank takes one edge after ``store_weight``, the NCO index, the
       angle unit's stages), and a mutant still undecided is a survivor while the release draw stands at its bar.
     - high
     - Those banks keep their arms. Sign-off's mutants run on the candidate RTL with the release draw and two
       more seeds, and a bank whose gate-enable mutant survives keeps its arm.
     - sign-off's mutants on the candidate RTL with the release draw and seeds 2 and 3, set against release 2.0's
       RTL with the same seeds (``runs/r18-candidate.rst``), and at the release bars (r19-release)
   * - A3
     - Spare cells against the project's checks. Spare scan flops out of the chains fail the scan chain trace and
       the floorplan check's chain count, a spare clock gate fails the power table (its clock never toggles),
       spares placed before the scan stitch are taken into chains by location, and a dont_touch spare flop stops
       the tree builder.
     - medium
     - Spares are placed after the scan stitch and held by their placement status alone. The chain checks and
       the power table leave out ``spare_*``, and a spare-cell check of their own covers them.
     - the scan chain trace, the floorplan check and the power table on release 2.1's layout; ``make
       check-spares`` and ``make check-spares-bad``
   * - A4
     - 54% not shown reachable. The core holds 9,603 um2 of cells at 54.0% and 9,882 um2 at the floorplan
       check's 55.0%, so 895 to 1,175 um2 must go out of 10,775, while the plan keeps all 130 gates, their reset
       copies, the enable logic and the kept arms without totalling them.
     - medium
     - The hold multiplexers are totalled by bank from release 2.0's netlist, kept and removable, and the
       floorplan check holds 54% again.
     - ``make hold-muxes`` on release 2.0's netlist (1,186.1 um2 removable, 602.6 um2 kept); the floorplan check at
       54% on release 2.1's netlist (53.7%)

Functional ECO 2 (release 2.2)
------------------------------

Release 2.2 stops the first transmit sample after the configuration load from replacing a zero, as a metal-only
change on release 2.1's spare cells.
The plan was checked against release 2.1's delay line, its reference model and tests, the interface, the spares
stage and the project's chain, spare and power scripts before any change.
Cases B1 to B5 failed on the plan as first written, and the Canceller specification, section Functional ECO 2, and
the Canceller interface, section Zeros and late samples, now carry each fix.
Worked by hand and found aligned: offsets 1 and 2 at leads 1 and 17, phase 0, DELAY 5 and 6, a zero waiting in the
buffer, a ``tx_valid`` in the load cycle and an uplink running through the compute reset.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A difference derived from a resynthesized netlist is not metal-only. The replace condition feeds the next
       state of 29 registers (idle counter, write count, write address, memory address), a new netlist shares no
       internal net names with the released one, and ECO 1 copied 175 gates and removed 100 on these cones, far
       beyond two or three clusters of spares.
     - high
     - The change is made by hand at one cut, and the resynthesized netlist is only the equivalence reference. In
       release 2.1's netlist the net ``_026758_`` carries the replace condition into both of its decisions, so one
       cut of two gates serves, with three for the flop's next state.
     - sign-off's frozen check with the goals of no cell added, removed, moved or resized, and equivalence against
       the patched RTL's netlist (r20-eco2, r21-release); ``make eco2-rtl-reach``; the list in
       ``eco/spares_used.txt``
   * - B2
     - The project's own checks fail on the ECO's layout. The spare check reports the used spares' inputs untied
       and outputs connected, the floorplan check's chain walk has no domain for the used flop, and the power table
       counts one flop not reached from a clock.
     - high
     - The spare check, chain trace, floorplan check and power table read the committed list of used spares. A
       listed spare counts as an ordinary cell, every other spare must still be tied, and a listed spare that is
       still tied fails.
     - ``make eco2-checks`` on the ECO's layout, the base checks on release 2.1's without the list, and each check's
       bad input (r20-eco2, r21-release)
   * - B3
     - No hold margin on the new arcs. The stitched flop's SI arc and the next flop's are bare wires, release 2.1's
       worst hold is already an SI arc at +11.5 ps at FF, and the budget reserved no hold buffer.
     - high
     - The flop goes between ``idle_count[0]`` and ``idle_count[1]``, both on its own clock leaf, and its D and SI
       arcs are timed at both corners before the list is committed. None needs hold delay, and the cluster keeps a
       BUFx2 and an INVx1.
     - the stage's arc report before and after routing, and sign-off's hold at FF and SS in both modes (r20-eco2)
   * - B4
     - The incremental router rips up neighbouring nets, so a budget of only the changed nets cannot be met.
     - low
     - Both counts are recorded: the changed nets and sign-off's ``nets_rerouted``.
     - the run record r20-eco2
   * - B5
     - The model tests' misalignment function skips every read whose expected index is below 1, so the reads of the
       first sample and of the zeros before it, which the rule changes, were never compared.
     - medium
     - The model's tests of the rule check every read. The bench's ``first_burst`` run checks every cleaned sample
       against the index it sent.
     - the patched model's tests (141 passed), ``+test=first_burst`` on the ECO (0 misaligned reads) and on release
       2.1's RTL (65, BENCH FAIL)

Testbench against the surviving mutants (release 2.3)
-----------------------------------------------------

Release 2.3 answers the survivors of sign-off's mutant check with better tests and changes nothing in the design.
The plan was checked against release 2.2's bench, run lists, ECO 2's patches, the sign-off configurations, the lock
and the records of the survivors before any test was written.
Cases C1 to C5 failed on the plan as first written, and the plan was corrected before the work.
Each survivor of the release draw and of seeds 2 and 3 was then worked out from the Canceller specification and the
Canceller interface, on release 2.1's RTL and on ECO 2's, before its test.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A new test that finds a design fault cannot sit in one of the twelve runs. The run would fail with no mutant
       on, so the mutant check could judge no draw and the release bars would fail.
     - high
     - Such a test stays in the bench under its name and runs from a make target of its own, and the run record and
       the README list the fault. The functional ECO that fixes it moves the test into the runs.
     - the survivor table of r22-bench; every new test passes on both released RTLs and netlists, so no design fault
       was found and no such target exists
   * - C2
     - Tests were planned for the seven survivors of the release draw that a differential bench at release 1.0 had
       already found invisible at the ports (b01-mutants), and the bars were planned on them.
     - high
     - Those survivors take the state "changes no port" from their invariants, as arguments, with a differential
       run on the current RTLs. The bars are judged on the survivors that a port can show.
     - ``make differential`` (b02-differential, r22-bench), sign-off's mutants with the release draw on both RTLs
       (r23-release)
   * - C3
     - Three planned cases are ruled out by the design: a capture block read while the next one is written, a block
       of 256 rows, and ``current_buffer`` as a swap of capture buffers.
     - medium
     - The capture memory's read flag and ``load_rows_left[8]`` take the state "changes no port" with their
       invariants. ``current_buffer`` selects the half of the row memory and flips at every row end, so an odd
       number of rows shows it.
     - ``+test=short_block,odd_block`` catches the ``current_buffer`` mutant; ``make differential`` for the other
       two (r22-bench)
   * - C4
     - Nothing checks that the bench only grows. The run lists in the design files and ECO 2's bench patch stay
       outside the lock, so a test dropped from a list would pass every check.
     - medium
     - The run record maps each test of release 2.2's runs to its run in both configurations, and each later
       release reads the lists against that map.
     - the map in r22-bench
   * - C5
     - Once the new bench is locked, releases 2.0 to 2.2 no longer pass the lock check from their own checkouts.
     - medium
     - Releases 2.0 to 2.2 rebuild beside the lock of their own release, as releases 1.0 and 1.1 do.
     - the README's releases table

ECO 2 in the RTL and a new implementation (release 3.0)
-------------------------------------------------------

Release 3.0 folds functional ECO 2 into the RTL, model, case generator and bench, implements the block again on
release 2.1's outline, floorplan, pins, macros and power grid, and takes the clock tree back at its cause.
The plan was checked against the project as released in 2.3 (ECO 2's patches and make rules, the sign-off
configurations, the flow's settings, tree and spare stages, the run records of releases 2.1 to 2.3 and the lock)
before any change. Cases D1 to D5 failed on the plan as first written, and the plan was corrected before the work.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Two builds cannot find the tree's cause: releases 2.0 and 2.1 differ both in the netlist (hold multiplexers
       gone) and in 3,224 fixed spare and tie cells, with the same tree stage. The first candidate, spare clock pins
       on the tree, is ruled out, since the spare stage ties every input pin, the clock included.
     - high
     - A third build at 8b4dca1 (release 2.1's RTL before the spare stage): release 2.0 against it for the
       netlist's share, it against release 2.1 for the spares'.
     - the three-build comparison gate by gate in r25-tree (the netlist's share is the whole rise, in the leaves),
       and the new layout's count in r26-candidate
   * - D2
     - The folded release draw has no margin and moves into CI: 26 of 30 against a bar of 26, and survivor 2 (the
       SBI compare) was proved equal only in release 2.1's draw, so an undecided proof under load might fail CI with
       no change to the design.
     - medium
     - Three runs of the folded release draw before the fold lands, one beside a layout run; ``patience`` where a
       proof comes out undecided, with CI's time recorded; the README states a draw with no margin.
     - the three runs and the ``patience`` runs in r24-fold (26 of 30 in each; survivor 2's proof undecided at
       every factor tried, and the count rests on the bench alone); the README's targets table
   * - D3
     - ECO 2's bench patch sets the default case folder to the ECO's build folder, which nothing writes once
       ``eco/`` leaves, so every run fails to load its case and the lock check fails.
     - medium
     - The bench and ``first_burst.hex`` are taken from the lock, whose default folder is ``tests/cases``;
       ``signoff lock`` and ``--only lock,design,bench`` are the fold's first runs.
     - r24-fold (LOCK PASS; bench 16 of 16, 0 misaligned reads)
   * - D4
     - A replacement RTL proof against release 2.2's commit compares release 2.1's text, which has no
       ``tx_started``, and stops; the patched text against itself proves nothing.
     - medium
     - ECO 2's reach proof against release 2.1, with its bad input, moves into the Makefile as release 3.0's RTL
       proof (``make rtl-proof``); the proof against release 2.0 is retired.
     - ``make rtl-proof`` in r24-fold and in the release run
   * - D5
     - A hold budget at release 2.1's +11.5 ps at FF fights a leaner tree: the worst FF arc is a scan input of
       chains stitched by place, whose slack moves with the local skew (+10.2 and +10.9 ps in releases 1.0 and 2.0).
     - medium
     - Hold is held at zero or above at SS and FF, with release 2.1's hold margin in the flow, not at a past figure.
     - sign-off's hold at SS and FF in both modes (r26-candidate, r27-release)

The wide derivative (release 3.1)
---------------------------------

Release 3.1 adds ``canceller_wide``, release 3.0's netlist on the core turned, for a slot whose long edges run east
and west, and keeps ``canceller`` as released. The plan was checked against release 3.0's flow, outline and run
records and the locked limits of both levels before any change. Cases W1 to W5 failed on the plan as first written,
and the plan was corrected before the work.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The turned core breaks the die goal or the memories' pin tracks. Release 3.0's die is 29,001.95 um2 against
       a goal of 29,002. The turned core with release 3.0's margins gives 238.68 x 122.58 um, 29,257 um2 and
       1.947:1. With the margins turned too, the south margin of 1.08 um is 22.5 M4 pitches, so a memory on the
       south core edge has its pins between tracks.
     - high
     - Margins of 2.16 um east and west and 1.08 um north and south (die 240.84 x 120.42 um). A memory on the
       south edge stands at the nearest y that puts its pins on M4 tracks, and the floorplan check allows that
       pitch.
     - sign-off's die area goal (r31-wide-candidate); the floorplan check on the derivative, whose bad input moves
       ``u_factor_ram_1`` half a pitch off its track; router and sign-off DRC on the routed memory pins
   * - W2
     - The tree study would move the released layout. Release 3.0's trials landed in the tree's second state five
       times in eight, so three perturbation builds almost surely show it, and the first plan then fixed the flow
       for both levels, changing ``canceller``'s DEF and the insertion delay to which the first modem's chip is
       balanced.
     - high
     - ``canceller`` stays byte for byte with no exception. A state fix goes into the derivative's settings and is
       tried once on ``canceller``'s placement as a study only. After three well-founded attempts the derivative
       signs off in the state its committed files give, and says so.
     - ``make released-layout`` in ``make signoff`` (r28-levels, r32-release); the perturbation builds and the
       three attempts in r30-wide-tree (no fix found, so no study)
   * - W3
     - CI would overrun by design. Release 3.0's CI takes 1,355 s one step after another, and a second level adds
       its flow, its early run and the equivalence proof of its placed netlist with the bad copy, which the first
       plan left out before raising the aim to 25 minutes.
     - medium
     - The function group runs once beside both flows to detailed placement, then both early runs and both proofs
       side by side. The aim stays 20 minutes.
     - CI's time by step on an idle machine in r32-release
   * - W4
     - The drop is judged at feed points that three of four instances would not get. The derivative is 240.84 um
       wide, 11.15 pitches of the chip's 21.6 um M9 grid, so four instances side by side see the grid at four
       offsets while sign-off's drop uses one.
     - medium
     - The integration notes fix the instance pitch along the slot at 259.2 um (twelve M9 pitches), so every
       instance has the feed points that sign-off used.
     - sign-off's drop on the derivative (r31-wide-candidate); the integration notes' grid table
   * - W5
     - The plan kept an ECO stage that release 3.0 no longer has (its flow is route with repair at global route,
       leakage recovery, finish). Adding one to the shared flow would move ``canceller``'s DEF.
     - low
     - No stage is added after routing. A violation left is fixed at its cause in the derivative's settings.
     - ``canceller``'s final DEF MD5; the derivative's flow log (hold at FF +12.4 ps after detailed routing, with
       no stage added) in r31-wide-candidate
