r13-release: release 1.1 signed off
===================================

The release run took ``make signoff`` with its default release bars on a clean checkout of commit 0fdc098, which
carries the ECO's patches, stage, sign-off configuration and documents and the figures of r12-eco1 in
``runs/signoff.csv``. The checkout stood beside the lock's reference, so the lock was compared in both
configurations. The run rebuilt release 1.0 from synthesis to GDS and views and signed it off, then built the
patched copy, synthesized it, ran the ECO stage on release 1.0's routed database before fill, wrote the ECO's GDS
and views and signed off ``signoff/canceller_eco1.toml``, with the project's own checks after each. The whole run
took 58 minutes (3,500 s) at 8 threads.

Report lines: release 1.0
-------------------------

::

  signoff run signoff/canceller.toml --out build/signoff-full -j 8 --release
  signoff 1.6d: canceller (block, asap7)
  PASS  lock         2 of 2 items passed
  PASS  slack        36 of 36 items passed
  PASS  rtl          7 of 7 items passed
  PASS  goals        4 of 4 items passed
  PASS  record       22 of 22 items passed
  SIGNOFF PASS canceller: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  floorplan check passed
  scan chain trace passed: 12 chains, 14876 flops
  SCAN PASS
  before recovery: VT rvt_pct 95.3
  final: VT rvt_pct 99.8
  final: VT PASS
  XPROP PASS

Report lines: release 1.1 (ECO 1)
---------------------------------

::

  signoff/canceller_eco1.toml: 100 removed gates excepted
  signoff run signoff/canceller_eco1.toml --out build/signoff-eco1 -j 8 --release
  signoff 1.6d: canceller_eco1 (block, asap7)
  PASS  lock         1 of 1 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  frozen       7 of 7 items passed
          note: placement: frozen.except allows 100 changes
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        6 of 6 items passed
  PASS  record       23 of 23 items passed
  SIGNOFF PASS canceller_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  Check of final in func mode passed
  Check of final in shift mode passed
  floorplan check passed
  scan chain trace passed: 12 chains, 14876 flops
  SCAN PASS
  XPROP PASS
  ECO 1 final: VT rvt_pct 99.7
  ECO 1 final: VT lvt_pct 0.3
  ECO 1 final: VT slvt_pct 0.0
  ECO 1 final: LEAKAGE cells_tt_mw 0.00879
  ECO 1 final: VT PASS
  hand-off figures written to build/eco1/handoff/figures.rst

Diagnosis
---------

- Both configurations passed every check under the release bars, with nothing open, and there is no
  ``signoff/pending``.
- Release 1.0's record check found every figure of r10-candidate again (setup +13.2 ps, hold +10.2 ps, 59,164
  cells synthesized), so r11-release's figures stand for it.
- The ECO's record check found every figure of r12-eco1 again (setup +9.7 ps, hold +10.2 ps, 59,714 cells
  synthesized, 0 misaligned reads), so the figures of ``runs/r12-eco1.rst``, the README and the Canceller
  integration notes stand for this run. The ECO's hand-off figures of this run are those in the notes.
- The ECO configuration counts one more passed check than r12-eco1 because the record check, which r12-eco1 wrote
  rather than compared, was judged here.
- The writers of the feed points and of ``[frozen] except`` left ``signoff/canceller_eco1.toml`` as committed.
- The project's own checks passed on both layouts: the flow and floorplan checks, the scan shift on all 12
  chains, the four-state reset simulation of the final netlist, the Vt and leakage report and the hand-off
  figures; and on release 1.0's layout the worst paths by group too.
- CI (``make ci``) passed on the same commit on a clean clone with an empty HOME: 7 passed, 0 failed, in 701 s.
  Its ECO step ran the jitter run on release 1.0's RTL with the patched bench, which printed ``BENCH FAIL`` and
  ``FIGURE misaligned_reads 791`` as it must.

What went unchecked is as r12-eco1 and r10-candidate list it, but for the lock, which passed here in both
configurations.
