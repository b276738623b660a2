r11-release: release 1.0 signed off
===================================

The release run took ``make signoff`` with its default release bars on a clean checkout of commit 12989b0, the
commit that carries every change since r09-signoff and the figures of r10-candidate in ``runs/signoff.csv``. The
checkout stood beside the lock's reference, so the lock was compared this time.

Report lines
------------

::

  signoff run signoff/canceller.toml --out build/signoff-full -j 8 --release
  PASS  lock         2 of 2 items passed
  PASS  slack        36 of 36 items passed
  PASS  rtl          7 of 7 items passed
  PASS  goals        4 of 4 items passed
  PASS  record       22 of 22 items passed
  SIGNOFF PASS canceller: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  floorplan check passed
  SCAN PASS
  XPROP PASS
  hand-off figures written to build/flow/handoff/figures.rst

Diagnosis
---------

- Every check passed under the release bars, with nothing open, and ``signoff/pending`` is empty.
- The record check found every figure of r10-candidate again. The final DEF, the worst paths by group and the
  hand-off figures are byte for byte those of r10-candidate, so the figures of that record, of the integration
  notes and of the README stand for this run too.
- The project's own checks passed after it: the flow and floorplan checks, the scan shift on all 12 chains, the
  Vt report, the four-state reset simulation of the final netlist, the worst paths by group and the hand-off
  figures.
- CI (``make ci``) passed on the same commit on a clean clone with an empty HOME, 6 steps in 467 s.
- The whole run took 28 minutes.

What went unchecked is as r10-candidate lists it, but for the lock, which passed here.
