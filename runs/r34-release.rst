r34-release: both levels from a clean checkout with the RTL check a full proof
===============================================================================

``make signoff`` with the release bars on a clean clone of 9cd9fa3 beside the lock, with ``build/`` linked to an
empty folder, at the flow's 4 threads and ``-j 8`` for sign-off. 9cd9fa3 is release 3.1 (cb17620) with the power
unit's retimed entry dropped from both sign-off configurations (r33-logic); the commits between change documents,
run records and the README only. The two layouts were built side by side from one synthesis, each level was signed
off in turn with its own checks, then the RTL proof and release 2.1's first burst ran. The whole run took 127
minutes, exit 0, while the reference model's FORGET sweep of s02-model-cases used four other cores for its first 35
minutes.

Verdicts::

    PASS  lock         3 of 3 items passed
    PASS  rtl          6 of 6 items passed, 788 s
    PASS  record       23 of 23 items passed
    SIGNOFF PASS canceller: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    build/flow/final.def is release 3.0's, MD5 03af2fcc922b6e37a1198556e5a140f5
    PASS  lock         3 of 3 items passed
    PASS  rtl          6 of 6 items passed, 509 s
    PASS  record       23 of 23 items passed
    SIGNOFF PASS canceller_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    Found difference for PO: u_delay_line.ram_addr[0]:data
    FIGURE misaligned_reads 65

No RTL check in the run leaves a point to random cycles. Every figure equals r32-release's.

.. list-table::
   :header-rows: 1

   * - Figure
     - canceller
     - canceller_wide
   * - final DEF MD5
     - 03af2fcc922b6e37a1198556e5a140f5, release 3.0's
     - fe062872639575a94aa63485e84941bb, release 3.1's
   * - setup at SS, shift at SS
     - +27.2 ps, +119.5 ps
     - +28.3 ps, +112.4 ps
   * - hold at SS and FF
     - +29.0 ps, +5.7 ps
     - +35.1 ps, +10.7 ps
   * - power on the workload, IR drop
     - 36.97 mW, 0.66%
     - 36.81 mW, 0.96%
   * - mutants, branches
     - 26 of 30 and 17 of 20, 97.97%
     - 26 of 30 and 17 of 20, 97.97%

Own checks on each layout passed: flow and floorplan checks with the bad input, spare check with its bad input
(which printed its three FAIL lines and failed as it must), scan shift on all 12 chains, Vt and leakage, four-state
reset simulation of the final netlist, worst paths by group, hand-off figures, power table and its bad input, and
for ``canceller`` the released layout's MD5 with its bad copy. ``make rtl-proof`` passed with its bad input, and
the locked bench's first burst failed on release 2.1's RTL with 65 misaligned reads, as it must.

What was not run
----------------

- ``handoff-figures-bad``, ``clock-tree-bad`` and ``scan-shift-bad`` are not part of ``make signoff`` and were not
  run on this checkout; nothing they read changed since r32-release, where they failed as they must.
- As before: the memories are abstract views, capture mode is not timed, DRC covers 65 of the 325 windows.
