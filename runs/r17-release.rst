r17-release: release 2.0 signed off
===================================

The release run took ``make signoff`` with its default release bars on a clean checkout of commit d68d73e, which
carries the gated RTL, the flow of release 2.0 and the figures of r16-candidate in ``runs/signoff.csv``. The
checkout stood beside the lock's reference, so the lock was compared. The run rebuilt the design from synthesis to
GDS and views at the flow's default of 4 threads, ran the whole sign-off and then the project's own checks. It
took 64 minutes at 8 sign-off jobs, while a CI run shared the machine for its first 18.

Report lines
------------

::

  signoff run signoff/canceller.toml --out build/signoff-full -j 8 --release
  PASS  lock         3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        6 of 6 items passed
  PASS  record       23 of 23 items passed
  SIGNOFF PASS canceller: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  floorplan check passed
  scan chain trace passed: 12 chains, 14889 flops
  SCAN PASS
  final: VT rvt_pct 99.7
  final: VT slvt_pct 0.0
  final: LEAKAGE cells_tt_mw 0.01084
  XPROP PASS
  hand-off figures written to build/flow/handoff/figures.rst
  total 38.326 mW (sign-off 38.32618726457315 mW)
    130 clock gates, 14208 of 14897 clocked flops behind one, 721 clock buffers, 0 other clock loads

Diagnosis
---------

- Every check passed under the release bars with nothing open. There is no ``signoff/pending``, and ``tb/pending``
  is empty.
- The record check found every figure of r16-candidate again (power 38.3 mW, setup +26.2 ps, hold +10.9 ps,
  70,995 cells synthesized, 0 misaligned reads), and the final DEF and the path report by group are byte for byte
  those of r16-candidate, so the figures of ``runs/r16-candidate.rst``, the README and the Canceller integration
  notes stand for this run.
- The project's own checks passed: the flow checks in both modes, the floorplan check at 58%, the scan shift on
  all 12 chains, the four-state reset simulation of the final netlist, the Vt and leakage report, the worst paths
  by group, the hand-off figures, and the power table, which failed as it must on its bad input.
- CI (``make ci``) passed on the same commit on a clean clone with an empty HOME: 6 passed, 0 failed, in 1,072 s.

What went unchecked is as r16-candidate lists it, but for the lock, which passed here.
