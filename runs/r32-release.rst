r32-release: release 3.1 from a clean checkout, both levels
============================================================

``make signoff`` with the release bars on a clean clone of cb17620 beside the lock, with ``build/`` linked to an
empty folder, at the flow's 4 threads and ``-j 8`` for sign-off. The two layouts were built side by side from one
synthesis, then each level was signed off in turn with its own checks, then the RTL proof and release 2.1's first
burst ran. The whole run took 137 minutes and ended with SIGNOFF PASS for both levels and every own check passed.

Verdicts::

    PASS  lock         3 of 3 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS canceller: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    build/flow/final.def is release 3.0's, MD5 03af2fcc922b6e37a1198556e5a140f5
    PASS  lock         3 of 3 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS canceller_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - canceller
     - canceller_wide
   * - final DEF MD5
     - 03af2fcc922b6e37a1198556e5a140f5, release 3.0's
     - fe062872639575a94aa63485e84941bb, r31-wide-candidate's
   * - clock buffers on ``clk`` besides the root buffer (builder's log)
     - 605
     - 586
   * - setup and hold (SS, FF)
     - +27.2 ps, +5.7 ps
     - +28.3 ps, +10.7 ps
   * - power on the workload, IR drop
     - 36.97 mW, 0.66%
     - 36.81 mW, 0.96%
   * - mutants, branches
     - 26 of 30 and 17 of 20, 97.97%
     - 26 of 30 and 17 of 20, 97.97%

Own checks
----------

Each passed on its level's layout: the flow check in both modes, the floorplan check and its bad input, the spare
check and its three bad inputs, scan shift on all 12 chains, the four-state reset simulation of the final netlist,
the Vt and leakage report, the worst paths by group, the hand-off figures, the power table and its bad input, and
for ``canceller`` the comparison with release 3.0's DEF and its bad copy. ``make rtl-proof`` passed (only
``tx_started`` without a partner against release 2.1, 14,911 registers paired with it held set, the copy held clear
differs), and release 2.1's RTL failed the first-burst run as it must.

The bad inputs that ``make signoff`` does not run were run afterwards in the same checkout for both levels:
``handoff-figures-bad`` (a slow view without ``dl_data[0]``'s setup arcs), ``clock-tree-bad`` (a leaf net on a data
pin) and ``scan-shift-bad`` (a chain cut at its first scan input, and a flop's scan enable tied low).Each failed as it must on both
layouts (``chain 6 is cut`` on canceller, ``chain 7 is cut`` on canceller_wide, ``SCAN FAIL`` with the scan enable
tied low, ``dl_data[0] has no setup_rising arc``, a leaf net reaching pin D).

CI
--

``make ci`` through ``.ci/run`` on a clean clone of ddaf14e (the files of cb17620 for everything CI reads, with
documents after it) with an empty HOME, on an otherwise idle machine after the release run: ``CI PASS`` in 862 s,
within the 20-minute aim (release 3.0: 1,355 s one step after another).

.. list-table::
   :header-rows: 1

   * - Group
     - Step
     - Time
   * - 1 (567 s)
     - ci-function: sign-off's lock, design, bench, coverage and mutants, release 2.1's first burst beside them
     - 567 s
   * - 1
     - model-tests
     - 49 s
   * - 1
     - xprop-rtl
     - under 2 s
   * - 1
     - ci-place-canceller, ci-place-canceller_wide: synthesis once, then each layout to detailed placement with
       the flow and floorplan checks
     - 130 s, 132 s
   * - 2 (295 s)
     - ci-early-canceller, ci-early-canceller_wide: ``signoff run --early``
     - 218 s, 225 s
   * - 2
     - ci-equiv-canceller, ci-equiv-canceller_wide: the placed netlist's proof and its bad copy
     - 286 s, 295 s

The function group sets the first group's time and the proofs the second's. The same CI passed earlier on cef03ce
in 983 s while the derivative's candidate sign-off shared the machine.
