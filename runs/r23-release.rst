r23-release: release 2.3 signed off
===================================

The release run took ``make signoff`` with its default release bars on a clean checkout of commit ddc0723 beside
the lock's reference. ``make signoff`` rebuilt release 2.1 from synthesis to GDS and views at the flow's default of
4 threads, signed it off with the new bench and ran its own checks, then built ECO 2's patched copy and synthesis,
ran the ECO stage on release 2.1's final database, wrote its GDS and views, signed off ``canceller_eco2`` and ran
the own checks on the ECO's layout and the RTL reach proof. Mutant runs of r22-bench, the differential runs of
b02-differential and a CI run shared the machine. The run took 131 minutes and ended with exit 0.

Report lines
------------

::

  signoff run signoff/canceller.toml --out build/signoff-full -j 8 --release
  PASS  lock         3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  rtl          7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 22 (all): rtl/sram_256x128.sv:41: '~we' stuck at 1 in 'ce & ~we', in the logic of u_capture.u_capture_ram_a.read_issued
          note: survivor 25 (all): bit 32 of a constant inverted in 'memwr_v2', in the logic of u_filter.u_coefficient_file.shadow
          note: survivor 29 (all): rtl/angle_unit.sv:260: bit 0 of a constant inverted in 'OP_SBR: begin', in the logic of u_solver.u_angle.multiplicand
          note: survivor 94 (control): rtl/delay_line.sv:52: u_delay_line.ready_port stuck at 1
          note: survivor 105 (control): rtl/solver.sv:232: u_solver.busy inverted in 'if (swap_done) begin', in the logic of u_solver.busy
          note: survivor 108 (control): rtl/solver.sv:614: u_solver.diagonal_hit[2] stuck at 0 in '!diagonal_hit[bank]', in the logic of u_solver.fetch_hit
  PASS  goals        6 of 6 items passed
  PASS  record       23 of 23 items passed
  SIGNOFF PASS canceller: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  floorplan check passed
  spare check passed
  SCAN PASS
  XPROP PASS
  total 37.564 mW (sign-off 37.56437743277304 mW)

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
          note: survivor 2 (all), 22 (all), 25 (all), 29 (all), 94 (control), 105 (control), 108 (control): as above,
          with the SBI operation compare of the angle unit (rtl/angle_unit.sv:348) for 2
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

- Both final DEFs are byte for byte those of the working builds of release 2.2 that r20-eco2 made and r21-release
  matched (MD5 c7ee50895e409f77ac1f4109cd7a54e3 for release 2.1's, 0730159018a56f811912d601b3adc2eb for the ECO's).
- The figures equal release 2.2's: setup +24.4 ps at SS (shift +108.3 ps), hold +39.5 ps at SS and +11.5 ps at
  FF, IR drop 0.79%, 37.564 mW and 37.566 mW on the workload, no cell added, removed, moved or resized by the ECO,
  23 nets rerouted, no misaligned read in any run, branches 97.97%.
- The release draw catches 27 of 30 and 17 of 20 on release 2.1's RTL and 26 of 30 and 17 of 20 on ECO 2's. The
  filter's ``tail`` mutant is caught by ``restart_in_flight``. The survivors left are those of r22-bench's table,
  every one argued to change no port except release 2.1's ``ready_port`` (r22-bench).
- The own checks passed on both layouts, and the bad inputs of the spare check and of the ECO's chain trace and
  shift failed as they must.

What went unchecked
-------------------

- As in r21-release: the bench's view of the reads of transmit samples 1 and 2 and of older zeros in the first
  burst, the equivalence tool's own proof of the ECO's netlist, the memories' inside and capture mode timing.
- Seeds other than the release draw come from r22-bench, not from this run.
