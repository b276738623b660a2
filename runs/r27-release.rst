r27-release: release 3.0 signed off
===================================

The release run took ``make signoff`` with its default release bars on a clean checkout of commit 1242b01 beside
the lock, with 8 threads and an empty build folder. It rebuilt the block from synthesis to GDS and views, signed it
off and ran the project's own checks, release 3.0's RTL proof and release 2.1's first burst. The differential runs
of the folded RTL and the final netlist's own equivalence proof shared the machine for part of it. The run took
80 minutes and ended with exit 0. Its final DEF is byte for byte the one of r26-candidate (MD5
03af2fcc922b6e37a1198556e5a140f5), so every figure of r26-candidate holds for the release.

Report lines
------------

::

  signoff run signoff/canceller.toml --out build/signoff-full -j 8 --release
  PASS  lock         3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  slack        36 of 36 items passed
  PASS  rtl          7 of 7 items passed
  PASS  coverage     3 of 3 items passed
  PASS  power        4 of 4 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 2 (all): rtl/angle_unit.sv:348: bit 0 of 'operation[PRODUCT_LATENCY]' stuck at 0 in 'OP_SBI: sbi <= product[33:16];'
          note: survivor 22 (all): rtl/sram_256x128.sv:41: '~we' stuck at 1 in 'ce & ~we'
          note: survivor 25 (all): bit 32 of a constant inverted in 'memwr_v2', in the logic of u_filter.u_coefficient_file.shadow
          note: survivor 29 (all): rtl/angle_unit.sv:260: bit 0 of a constant inverted in 'OP_SBR: begin'
          note: survivor 94 (control): rtl/delay_line.sv:53: u_delay_line.ready_port stuck at 1
          note: survivor 105 (control): rtl/solver.sv:232: u_solver.busy inverted in 'if (swap_done) begin'
          note: survivor 108 (control): rtl/solver.sv:614: u_solver.diagonal_hit[2] stuck at 0 in '!diagonal_hit[bank]'
  PASS  goals        7 of 7 items passed
  PASS  record       23 of 23 items passed
  SIGNOFF PASS canceller: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: ... power_mw=36.966 period_ns=0.904 setup_slack_ns=0.027236 hold_slack_ns=0.005735 ...

The release draw's fifth run gave 26 of 30 and 17 of 20 again, with the survivors of r24-fold.

Own checks
----------

All passed, each with its bad input where it has one: flow and floorplan checks (53.8%, 12 chains), the spare
check (every row site within 10.56 um of a spare of each kind; its bad copy fails on the three planted faults), the
scan shift on 12 chains with 14,890 flops (1,428 cycles, 0 errors), Vt and leakage (99.6% RVT, 0.4% LVT, no SLVT;
cells 10.02 uW at TT), the four-state reset simulation of the final netlist (0 errors), worst paths by group, the
hand-off figures, the power table (36.966 mW, equal to sign-off's) and its bad input, ``make rtl-proof`` (only
``tx_started`` without partner, equal with it held set, 30 registers and memory pins reached, the copy held clear
differs at ``u_delay_line.ram_addr[0]``) and release 2.1's first burst (65 misaligned reads, BENCH FAIL as it
must).

Beside the release run, on the candidate's build of the same files:

- ``make equiv EQUIV_STAGE=final``: the final netlist against the folded RTL, with ``scan_en`` held at 0 and the
  scan outputs taken off the reference, EQUIVALENT (exit 0) in 47 s.
- ``make differential`` on the folded RTL (19 patches, 2 at a time with 2 threads each, 77 minutes): 19 of 19
  pass, each with 12 of 12 runs and no port difference, so the arguments of r22-bench for ECO 2's RTL hold on
  release 3.0's.
- ``make differential-bad``: the ring port's ``ring_out_valid`` stuck at 0 fails in all 12 runs (12 port
  differences).
