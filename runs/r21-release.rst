r21-release: release 2.2 signed off
===================================

The release run took ``make signoff`` with its default release bars on a clean checkout of commit 954b146, tagged
``v2.2``, beside the lock's reference. ``make signoff`` rebuilt release 2.1 from synthesis to GDS and views at the
flow's default of 4 threads, signed it off and ran its own checks, then built ECO 2's patched copy and synthesis, ran
the ECO stage on release 2.1's final database, wrote its GDS and views, signed off ``canceller_eco2`` and ran the own
checks on the ECO's layout and the RTL reach proof. A CI run of the same commit shared the machine for its first 17
minutes. The run took 113 minutes and ended with exit 0.

Report lines
------------

::

  signoff run signoff/canceller.toml --out build/signoff-full -j 8 --release
  PASS  lock         3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  slack        36 of 36 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        4 of 4 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       23 of 23 items passed
  SIGNOFF PASS canceller: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  floorplan check passed
  spare check passed
  SCAN PASS
  XPROP PASS

  signoff run signoff/canceller_eco2.toml --out build/signoff-eco2 -j 8 --release
  PASS  lock         2 of 2 items passed
  PASS  frozen       8 of 8 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  slack        36 of 36 items passed
  PASS  rtl          7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        11 of 11 items passed
  PASS  record       23 of 23 items passed
  SIGNOFF PASS canceller_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  Check of final in func mode passed
  Check of final in shift mode passed
  floorplan check passed
  spare check passed
  SCAN PASS
  XPROP PASS
  hand-off figures written to build/eco2/flow/handoff/figures.rst
  total 37.566 mW (sign-off 37.56640005320052 mW)
  only the candidate's u_delay_line.tx_started has no partner
  14911 registers paired, 121 and 121 clock gates taken as enables, 0 registers of the golden and 0 of the candidate without partner
  u_delay_line.tx_started reaches 30 registers and memory pins

Results
-------

- Release 2.1's final DEF is byte for byte that of the working build from which r20-eco2 started, so the ECO's
  start is the one r20-eco2 used.
- The ECO's final DEF is byte for byte r20-eco2's, and its figures equal r20-eco2's: 37.566 mW on the workload,
  setup +24.4 ps and hold +11.5 ps, IR drop 0.79%, no cell added, removed, moved or resized, 23 nets rerouted,
  no misaligned read in any run, mutants 26 of 30 and 16 of 20, branches 97.97%.
- Release 2.1's own checks passed as in r19-release, and the bad inputs of the spare check failed as they must.
- On the ECO's layout the bad inputs failed as they must: the spare check's three, the chain trace on a cut chain
  (chain 8, at its first flop that is no spare) and the shift with a scan enable tied low.

What went unchecked
-------------------

- As in r20-eco2: the bench's view of the reads of transmit samples 1 and 2 and of older zeros in the first burst,
  the equivalence tool's own proof of the ECO's netlist, the memories' inside and capture mode timing.
- Seeds other than the release draw were not run for mutants on release 2.2.
