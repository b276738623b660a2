r01-cts: first clock tree, repair in both modes
===============================================

The first tree was built from the root buffer at the die's centre with the memories' clock pins taken off, and
setup and hold were then repaired over four scenes (func and shift, each at SS and FF). In the shift scene the flow
leaves scan enable free, so that the gated flops stay timed.

Failing paths
-------------

Setup repair stopped far from closure on every ring-side register::

  0 | ... | -5368.737 | -1495357.4 | 290 | u_ring.u_node.in_data\[9\]$_DFF_P_/SE
  final | ... | -4737.078 | -1369754.8 | 290 | u_ring.u_node.block_len\[7\]$_DFFE_PP_/SE
  [WARNING RSZ-0062] Unable to repair all setup violations.

Diagnosis
---------

With its case analysis lifted, ``scan_en`` keeps the shift constraints' input delay of 5 ns on ``clk`` and reaches
the ``SE`` pins of the ``ring_clk`` flops, where the crossing bound of 904 ps applies. In both of sign-off's modes
``scan_en`` is a constant, so these paths do not exist there. The repair still resized 14,003 cells and added 476
buffers chasing them.

Fix
---

The flow's shift scene sets a false path from ``scan_en`` (``flow/scenes.tcl``), with the reason above it. The scan
data paths from ``QN`` to ``SI`` stay timed.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01-cts
     - r02-cts
   * - Setup WNS, SS func (ps)
     - -4737 (shift, false paths)
     - +52.8
   * - Cells resized by setup repair
     - 14,003
     - 4,680
   * - Hold buffers
     - 3,829
     - 3,976
