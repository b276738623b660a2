r24-fold: functional ECO 2 folded into the RTL
==============================================

Release 3.0 carries functional ECO 2 in its sources: ``rtl/delay_line.sv`` gains ``tx_started`` line for line as
release 2.2's patched RTL, the model and its tests, and the case generator take ECO 2's patches, and the bench
and ``tests/cases/first_burst.hex`` are the locked files (ECO 2's bench on release 2.3's, with the default case
folder ``tests/cases``). The sign-off configuration takes ECO 2's twelve runs, the workload run first and alone.
``eco/``, the ECO stage and ``signoff/canceller_eco2.toml`` left main. The runs below were made on the fold's files
(commit 8024ea4 for the RTL, model, bench and configuration; the flow changes that followed touch none of them).

Fold checks
-----------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Run
     - Result
   * - the patched case generator, ``gen_cases.py --m 2`` into a scratch folder
     - all 11 case files byte for byte the committed ones, ``first_burst.hex`` the locked one
   * - ``signoff lock``
     - LOCK PASS, 0 of 20 locked files missing or changed, 0 pending rows off the locked list
   * - ``signoff run signoff/canceller.toml --only lock,design,bench``
     - lock 3 of 3, design 14 of 14 (54 s), bench 16 of 16 (121 s); ``bench_misaligned_reads`` 0, the other bench
       figures as release 2.3's (latency 2 cycles, residual -31.4 to -58.8 dBFS, 829 cycles a solver row)
   * - ``make model-tests``
     - 141 passed in 46 s, ECO 2's tests included
   * - ``make first-burst-release-2-1`` (the locked bench's ``first_burst`` on release 2.1's RTL from commit
       8553038)
     - BENCH FAIL with 65 misaligned reads, the first at offset 1 (58 at DELAY 9): the reason for the RTL change

Mutants
-------

Sign-off's mutant check with the bench (``signoff run signoff/canceller.toml --only bench,mutants``), the release
draw three times and seeds 2 and 3 once. The survivor states are those of release 2.3's run record r22-bench
for ECO 2's RTL, with the same mutants drawn on the same lines.

.. list-table::
   :header-rows: 1
   :widths: 16 26 14 14 30

   * - Draw
     - Beside
     - All
     - Control
     - Survivors
   * - release, run 1
     - the three tree builds of r25-tree and six tree trials (layout runs of 4 threads each), 6 jobs, 676 s
     - 26 of 30
     - 17 of 20
     - 2, 22, 25, 29; control 94, 105, 108
   * - release, run 2
     - the seed 2 run and the new layout's flow to the tree (8 threads), 6 jobs, 617 s
     - 26 of 30
     - 17 of 20
     - the same
   * - release, run 3, ``patience = 3``
     - the seed 3 run and layout runs, 4 jobs, 835 s
     - 26 of 30
     - 17 of 20
     - the same
   * - release, run 4, ``patience = 10``
     - the new layout's flow (8 threads) and the RTL proof, 4 jobs, 809 s
     - 26 of 30
     - 17 of 20
     - the same
   * - seed 2
     - release run 2, 6 jobs, 563 s
     - 29 of 30
     - 16 of 20
     - 25; control 93, 94, 105, 108
   * - seed 3
     - release run 3, 4 jobs, 975 s
     - 27 of 30
     - 16 of 20
     - 4, 13, 21; control 96, 100, 103, 107

Every survivor keeps its state from r22-bench: release draw 2, 22, 25, 29, 94 (``ready_port`` stuck at 1), 105 and
108 argued there for ECO 2's RTL; seed 2's 25, 93, 94, 105 and 108 argued; seed 3's 4, 13, 21, 96, 100, 103 and 107
argued, and seed 3's 19 and 26 still caught by ``test_mode_reset`` and ``odd_block``. Release 2.1's ``ready_port``
survivor, which r22-bench left unsettled, leaves with release 2.1's RTL: the folded RTL's mutant 94 is ECO 2's,
argued from ``tx_started``.

The release draw sits at the bar (26 of 30 against 26) in every run, so it has no margin. Survivor 2's proof (the
SBI result's operation compare), which was proved equal in release 2.1's draw, came out undecided in all four runs:
its log is empty, since the proof's CPU limit ended it (20 s a proof, 60 s under ``patience = 3`` and 200 s under
``patience = 10``). No factor tried lets it decide, so the committed configuration keeps the default patience and CI
pays nothing for it. The count does not rest on the proof: the 26 are caught by the bench in every run, loaded or
not, and an undecided proof leaves a survivor a survivor. A proof of another survivor that decided as equal would
raise the share, never lower it. The survivor stays argued (r22-bench: it differs only for operation code 7, which
is never issued).

RTL proof
---------

``make rtl-proof`` (release 3.0's RTL against release 2.1's, commit 8553038, from the git history), 128 s:

- each text's reference against its single-bit gates: equal;
- release 2.1's gates against release 3.0's: stopped at the 29 points that rest on registers without partner, and
  the only register without partner is the candidate's ``u_delay_line.tx_started``;
- release 3.0's gates with ``tx_started`` held at 1 against release 2.1's: EQUIVALENT, 14,911 registers paired,
  121 clock gates on each side taken as enables, none without partner;
- ``tx_started`` reaches 30 registers and memory pins, all within the delay line's own register, idle counter, head,
  write address and memory address (``REACH_WITHIN``);
- bad input: the copy held at 0 differs from release 2.1 (``Found difference for PO:
  u_delay_line.ram_addr[0]:data``).
