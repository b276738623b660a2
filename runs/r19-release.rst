r19-release: release 2.1 signed off
===================================

The release run took ``make signoff`` with its default release bars on a clean checkout of commit 8553038, which
carries the RTL of release 2.1, its flow with the spare cells and the figures of r18-candidate in
``runs/signoff.csv``. The checkout stood beside the lock's reference, so the lock was compared. The run rebuilt the
design from synthesis to GDS and views at the flow's default of 4 threads, ran the whole sign-off with 8 jobs and
then the project's own checks. It took 61 minutes, while a CI run of the same commit shared the machine for its
first 17.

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
  PASS  rtl          7 of 7 items passed
          note: not a full proof: 2 of 45438 compare points rest on 20000 random cycles
  PASS  gatesim      24 of 24 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        6 of 6 items passed
  PASS  record       23 of 23 items passed
  SIGNOFF PASS canceller: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  floorplan check passed
  spare check passed
  SCAN PASS
  final: VT rvt_pct 99.6
  final: LEAKAGE cells_tt_mw 0.01021
  XPROP PASS

Results
-------

The synthesized netlist and the final DEF are byte for byte those of r18-candidate, so every figure of that record
stands: 37.56 mW on the workload, setup +24.4 ps at SS, hold +11.5 ps at FF, IR drop 0.71% and 0.79%, branches
97.97%, 27 of 30 and 16 of 20 mutants caught with the same seven survivors, 58,116 cells at synthesis and 75,960
placed. The record check found all 23 recorded figures within their bars.

The project's own checks all passed on the final layout: the flow and floorplan checks (53.7% at the floorplan),
the spare check and its bad input, the scan shift through all 12 chains, the Vt and leakage report, the four-state
reset simulation of the final netlist, the worst paths by group, the hand-off figures and the power table with its
bad input.

CI (``make ci`` on a clean clone of 8553038 with an empty HOME) passed its 6 steps in 1,043 s.

What failed or went unchecked
-----------------------------

Nothing failed. As in r18-candidate: the filter's ``tail`` mutant survives in the release draw, two compare points
of the RTL check rest on random cycles, the spares' farthest row site is 13.7 um away, the memories are abstract
views, capture mode is not timed and DRC ran on 65 of the 325 windows.
