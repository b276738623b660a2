r25-tree: the cause of release 2.1's clock tree
==============================================

Release 2.0 had 721 clock buffers (705 on ``clk`` with the root buffer, 16 on ``ring_clk``) and release 2.1 had
1,134 (1,122 and 12) for the same 14,897 registers and 130 clock gates. Releases 2.0 and 2.1 differ in their
netlist (the hold multiplexers gone) and in the 3,224 fixed spare and tie cells, while the tree stage is the same,
so three builds were taken through the tree stage, each from its own commit in its own build folder with
``make cts`` at 4 threads, before any setting changed:

- release 2.0, commit d68d73e;
- release 2.1's RTL before the spare stage existed, commit 8b4dca1, whose synthesized netlist is release 2.1's;
- release 2.1, commit 8553038.

Each tree was then read gate by gate from its ``cts.def`` with ``scripts/clock_tree_table.py`` (``make clock-tree``,
with ``TREE_COMPARE`` for a second tree; it fails on a copy whose first leaf net reaches a register's data pin,
``make clock-tree-bad``), and from the tree builder's log in ``cts.log``.

The three builds
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - release 2.0 (d68d73e)
     - release 2.1's RTL, no spares (8b4dca1)
     - release 2.1 (8553038)
   * - clock buffers, ``clk`` and ``ring_clk``
     - 705 and 16
     - 1,186 and 13
     - 1,122 and 12
   * - leaf nets on ``clk``
     - 523
     - 902
     - 871
   * - registers a leaf, half-perimeter of a leaf (mean)
     - 27.9, 20.8 um
     - 16.2, 13.3 um
     - 16.8, 13.9 um
   * - leaf drivers (most used)
     - BUFx16f 359, BUFx8 47, BUFx4 36, BUFx12 28
     - BUFx8 486, BUFx16f 239, BUFx12 93, BUFx4 34
     - BUFx8 420, BUFx16f 207, BUFx12 165, BUFx4 29
   * - buffers under the 54 gates of 64 registers or more, under the 76 smaller ones, above the gates
     - 503, 108, 110
     - 943, 149, 107
     - 921, 123, 90
   * - path depth, builder's log (CTS-0102)
     - 7 to 9
     - 8 to 10
     - 8 to 10
   * - latency and skew, builder's log (CTS-0901, ``clk``)
     - 375.8 to 394.5 ps, 18.7 ps
     - 376.7 to 386.6 ps, 9.9 ps
     - 398.5 to 408.1 ps, 9.6 ps
   * - largest slew at a register, builder's log
     - 44.8 ps
     - 37.5 ps
     - 37.5 ps
   * - utilization before the tree, after repair (DPL-0009)
     - 64.3%, 67.0%
     - 59.4%, 62.6%
     - 60.4%, 63.3%
   * - hold buffers of the tree stage's repair
     - 8,198
     - 7,775
     - 7,657
   * - setup WNS, hold WNS after the stage (estimate)
     - +50.8 ps, +15.0 ps
     - +39.2 ps, +14.6 ps
     - +31.2 ps, +14.6 ps

Gate by gate (2.0 against 8b4dca1), the same 130 gates hold the same registers, and their registers spread over
about the same boxes: the largest, ``u_solver.u_rotation.g_stage[0]`` with 2,658 registers, over 95 x 131 um in
release 2.0 and 83 x 116 um in 8b4dca1, with 65 and 153 buffers under it; ``u_filter.u_shadow_gate`` with 432
registers over 56 x 16 and 19 x 58 um, with 8 and 21; ``u_solver.u_clock_gate`` with 561 over 75 x 214 and
73 x 195 um, with 104 and 155. The levels under each gate moved by one at most. 8b4dca1 against 2.1 moves little
(1,186 to 1,122): the spares take some room from the rows and the count falls, so the spares are not the cause.

Cause
-----

The netlist's change (8b4dca1) carries the whole rise, and it is in the leaves: the same registers with the same
spread are cut into 902 leaves of 16 registers instead of 523 of 28, each driven mostly by a BUFx8 instead of a
BUFx16f. The tree builder picks a leaf's cell by its load and aims its leaves at 37.5 ps at the registers "where the
rows have room" (LPN-0154, the same line in all three logs). Release 2.0, with its hold multiplexers, stood at 64.3%
before the tree, its leaves were eased to 44.8 ps with big cells and big clusters; without them release 2.1 stood
at 59.4 to 60.4%, and the builder spent the room on small leaves at the aim. No sink spread, no gate and no spare
cell drove the count.

Trials on release 2.1's placement
---------------------------------

Each trial reran only the tree stage on a copy of release 2.1's build folder, with the options named (the flow's
``-max_skew 30`` in all).

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Options
     - Buffers on ``clk``
     - Leaves, slew, timing after the stage
   * - none (release 2.1)
     - 1,121
     - 871 leaves of 16.8, 37.5 ps; setup +31.2 ps
   * - ``-max_slew 45``
     - 1,080
     - 45.2 ps; setup +55.8 ps
   * - ``-max_slew 50``
     - 1,002
     - 787 leaves of 18.6, 49.8 ps; setup +25.0 ps
   * - ``-max_slew 45 -sink_clustering_size 40 -sink_clustering_max_diameter 30``
     - 1,122
     - 44.2 ps; setup +22.5 ps
   * - ``-no_timing``
     - 1,049
     - 788 leaves of 18.5; setup +36.0 ps
   * - ``-sink_clustering_buffer BUFx16f``
     - 611
     - 467 leaves of 31.3, 405 of them BUFx16f, 45.5 ps; latency 366 to 378 ps; setup +56.6 ps, hold +14.7 ps,
       7,540 hold buffers
   * - ``-sink_clustering_buffer BUFx16f -max_slew 45``
     - 934
     - 666 leaves of 21.9, 44.9 ps; setup +47.8 ps
   * - ``-sink_clustering_buffer BUFx16f -sink_clustering_size 40 -sink_clustering_max_diameter 30``
     - 1,046
     - 37.7 ps

A slew aim alone moves the count by a tenth. Naming the leaf cell gives release 2.0's leaves (about 31 registers a
BUFx16f) and fewer buffers than release 2.0, with the latency 20 to 30 ps lower and setup better. The fix is that
option: the flow names ``BUFx16f_ASAP7_75t_R`` as the leaf cell (``clock_leaf_cell`` in the flow's settings).

The leaves' two states
----------------------

With the leaf cell named, the builder still settles in one of two states, which the figures above show: leaves of
about 31 registers eased to 45 ps, or leaves of about 22 registers at the 37.5 ps aim. On release 3.0's netlist the
same settings gave either, with nothing but the spare cells' arrangement changed before the tree (each build from
the same synthesized netlist, tree stage with 4 or 8 threads):

.. list-table::
   :header-rows: 1
   :widths: 58 14 28

   * - Spare cells before the tree
     - Buffers on ``clk``
     - Leaves
   * - stacked at each cluster's moved place, up to 4 um from the grid point, legalizer spreads them
     - 605
     - 484 leaf buffers, 45.5 ps
   * - the same, up to 5 um
     - 942
     -
   * - packed on free sites at the place, up to 4 um, movable
     - 890
     -
   * - packed, up to 5 um, movable
     - 929
     - 670 leaves of 21.8
   * - packed, up to 5 um, fixed
     - 946
     - 671 leaves of 21.8, 38.0 ps
   * - stacked, up to 4 um, tie cells stacked 4 rows south
     - 632
     - 45.2 ps; 7,376 hold buffers
   * - the same, 5 rows south
     - 1,004
     -
   * - the same, 4 rows north
     - 594
     -

The builder's log gives no line that tells the two states apart; its choice moves with small changes of the
placement. The flow therefore builds the tree on the spares as release 2.1 placed them (stacked at their places,
which is the first row: 605), and packs the spares onto free sites only after the tree and its repair
(``flow/spare_packing.tcl``), where they no longer touch the tree. The count is exact for the committed files,
since every stage repeats at a fixed thread count, but a change before the tree can move it to the other state.
