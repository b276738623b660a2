s01-taps: tap count from the first synthesis
============================================

The first synthesis of the full RTL ran at SS with RVT first and LVT, at 904 ps, with registers kept, for each tap
count the RTL supports. The plan asked for the M whose cell count comes nearest 50,000.

Report lines
------------

::

  Note: [FLOW-040] 60557 cells, 15514 of them registers, area 15204.5; the clock of 904 ps is missed by 55 ps,
  by an estimate of the layout (wires, clock tree, buffers at the ports)

.. list-table::
   :header-rows: 1

   * - M
     - Cells (seven macros included)
     - Registers
     - Area (um2)
   * - 2
     - 58,764
     - 14,880
     - 14,918.7
   * - 3
     - 60,557
     - 15,514
     - 15,204.5
   * - 4
     - 62,816
     - 16,144
     - 15,524.1
   * - 5
     - 64,736
     - 16,774
     - 15,850.3

At M = 3 the design placed 64,671 cells (p01-place), taps and endcaps left out.

Diagnosis
---------

- Every M lies above the estimate of 50,000, because the solver alone took about 26,000 cells against the plan's
  20,000 and the datapath keeps about 8,700 registers. One step of M moves the count by only about 3%.
- The smallest M is therefore nearest, and the design uses M = 2 from this run on.
- The 55 ps miss that synthesis reported ran from ``rst_n`` through the test-mode bypass of a reset synchronizer,
  a path that case analysis closes in functional mode. Placement met timing (p01-place).
- The counts for M = 2, 4 and 5 came from RTL a few minutes older than that of M = 3, while the solver and
  sample control were still changing.
