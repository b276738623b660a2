r02-cts: tree from the centre, memories on the leaves
=====================================================

The trunk runs from the ``clk`` pin on the south edge to a BUFx24 root buffer at the die's centre, routed on M5 to
M7, and the tree is built below it with a skew bound of 30 ps and clock wires estimated on M5. The seven memory
clock pins are taken off before the tree is built and each is put on the leaf net of its own clock whose driver
stands nearest to it.

Report lines
------------

::

  [INFO CTS-0901]  Latency 338.3 - 348.9 ps, skew 10.5 ps, largest slew at a register 37.9 ps, wire 20070 um
  [INFO CTS-0901]  Latency 101.8 - 102.8 ps, skew 1.0 ps, largest slew at a register 31.1 ps, wire 373 um
  Memory clock u_delay_line.u_delay_ram.u_macro/clk on clknet_leaf_5_clock_root4976, 72.0 um from its driver
  Scene func_fast  setup WNS   169.0 ps, TNS       0.0 ps, hold WNS    15.0 ps, TNS       0.0 ps

Diagnosis
---------

- The tree meets its bound, and setup and hold are met in all four scenes after repair, with 3,976 hold buffers
  (+1.9% of cell area). The worst hold misses before repair were at the memories' write data pins (-61.8 ps), which
  need 50 ps of hold.
- The first port-register report counted the crossing bound's paths, which carry no clock latency, and showed
  clean_valid 155 ps early. The report now takes each register's clock arrival from the path's capture clock.
- The delay line's memory sits on the ungated clock, whose nearest leaf driver is 65 to 72 um away. Timing is met,
  so it stays on that leaf.

.. list-table::
   :header-rows: 1

   * - Figure
     - detailed placement
     - r02-cts
   * - Setup WNS, SS func (ps)
     - +62.4
     - +51.8
   * - Hold WNS, FF func (ps)
     - -9.0
     - +15.0
   * - Cells
     - 64,671
     - 69,436
   * - Cell area (um2)
     - 11,320.4
     - 11,761.4
