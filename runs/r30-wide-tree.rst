r30-wide-tree: the derivative's clock tree and its two states
=============================================================

Release 3.0's record shows the tree builder settling in one of two states for the same netlist: large leaves
(about 600 buffers on ``clk``, leaves of about 31 registers, the slew at the registers eased to about 45 ps) or
small ones (about 900 to 1,000 buffers, leaves of about 21 registers at the 37.5 ps aim), chosen by small changes
of the placement before the tree. Every build here ran ``make cts`` (or ``flow/cts.tcl`` on a saved placement) at
the flow's 4 threads, and each tree was read with ``scripts/clock_tree_table.py`` from its ``cts.def``. Buffer
counts on ``clk`` include the root buffer.

The derivative's tree against release 3.0's
-------------------------------------------

``make LEVEL=canceller_wide clock-tree TREE_COMPARE=build/flow/cts.def`` on the committed files (4119187):

.. list-table::
   :header-rows: 1

   * - Figure
     - canceller (release 3.0)
     - canceller_wide
   * - clock buffers, ``clk`` and ``ring_clk``
     - 606 and 13
     - 587 and 17
   * - leaf nets on ``clk``, registers and half-perimeter a leaf (mean)
     - 460, 31.7, 23.5 um
     - 491, 29.7, 22.6 um
   * - leaf drivers (most used)
     - BUFx16f 396, ICGx5 20, BUFx24 12, ICGx4 12
     - BUFx16f 429, ICGx4 18, ICGx8DC 14, BUFx24 10
   * - buffers above the gates, under the 54 large gates, under the 76 small ones
     - 78, 485, 56
     - 79, 475, 50
   * - path depth, latency and skew, largest slew at a register (builder's log, ``clk``)
     - 7 to 10, 367.0 to 378.5 ps, 11.5 ps, 45.5 ps
     - 7 to 9, 325.7 to 343.3 ps, 17.6 ps, 45.1 ps

The same 130 gates hold the same 14,898 registers. Gate by gate the counts follow the outline: the solver's main
gate spans 158 x 82 um on the wide die against 77 x 175 um, with 86 buffers against 102. The derivative's tree is in
the large-leaf state.

Perturbation builds
-------------------

Three builds of the committed derivative, each with one small change before the tree, in folders of their own
(level files that read canceller_wide's and change one setting, not committed):

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Buffers on ``clk``
     - Leaves, registers a leaf
     - Largest slew at a register
     - State
   * - committed
     - none
     - 587
     - 491, 29.7
     - 45.1 ps
     - large leaves
   * - pins
     - north window order turned: downlink west, cleaned samples east
     - 979
     - 709, 20.6
     - 36.2 ps
     - small leaves
   * - macro
     - ``u_delay_ram`` five sites (0.27 um) east
     - 575
     - 487, 30.0
     - 47.0 ps
     - large leaves
   * - spares
     - ``spare_move`` 3.8 um in place of 4.0 (every cluster's place moves slightly)
     - 966
     - 690, 21.2
     - 37.1 ps
     - small leaves

The downlink-west order was in fact the first one set, and gave 978 on the same placement, with earlier macro and
spare perturbations of that order at 998 and 1,005. The cleaned-samples-west order was taken for the committed
files because it gives the large-leaf state. That is a choice by outcome: two of the three perturbations around it
land in the other state.

What sets the state
-------------------

The builder's log differs between the states only in the fanout histogram. Its own line on the leaves (LPN-0154)
reads the same in both: an aim of 37.5 ps where the rows have room, 64 pins at most. In the large-leaf state the
largest slew at a register is 45 to 47 ps, so the aim was eased, which the builder does where rows lack room; in the
small-leaf state it is 36 to 37 ps. Three settings taken from that were tried once each on four placements (the
first floorplan's downlink-west order, the committed order, and the two earlier perturbations), from their saved
detailed placements:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Reason
     - Buffers on ``clk`` (downlink west, committed, macro, spares)
   * - none
     -
     - 978, 586, 998, 1,005
   * - ``-max_slew 45``
     - the large-leaf state's eased slew as the aim everywhere
     - 918, 941, 958, 945
   * - ``-sink_clustering_size 32 -sink_clustering_max_diameter 30``
     - the large-leaf state's cluster size and span
     - 1,058, 1,079, 869, 1,007
   * - ``-sink_buffer_max_cap_derate 1.0``
     - the leaf cells' load limit in full
     - 978, 586, 998, 1,005

With the aim set to 45 ps the builder meets it (44.8 to 46.3 ps at the registers) and still builds leaves of about
21 registers, so the slew aim does not set the state; with the cluster size and span given it does not reach them
either; and the load limit changes nothing. No setting was found that fixes the state, so none is in the
derivative's settings and no study was run on canceller's placement. Following the release's rule after three
attempts, the derivative is signed off in the state its committed files give, 587 buffers on ``clk``, and the tree
count of a later change to anything before the tree is left to chance.
