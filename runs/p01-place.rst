p01-place: first placement of the full design
=============================================

The flow ran from synthesis through the floorplan, scan swap, power grid, global placement, scan stitching,
repair and detailed placement at M = 3, with the clock at 904 ps from the start.

Report lines
------------

::

  Setup WNS 62.4 ps, TNS 0.0 ps   (SS, func, scan flops, clock gates, 5% OCV, 10% on the memories, 30 ps)
  Hold WNS -8.6 ps                (ideal clocks)
  Vt RVT 94.0%  LVT 6.0%  SLVT 0.0%

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst setup slack (ps)
     - Path
   * - solver
     - +62.4
     - ``u_angle.partial[0]`` to ``u_angle.partial[8]``
   * - filter
     - +67.0
     - ``u_lane_1.tap[17]`` to ``u_lane_1.u_real.stage_one[0][17]``
   * - NCO
     - +89.7
     - ``index[7]`` to ``value_mirror[5]``
   * - basis generator
     - +105.3
     - ``u_power_unit.stage_two[2][5]`` to ``u_power_unit.result[31]``
   * - downlink port
     - +131.8
     - ``u_sample_control.restart`` to ``difference_real[15]``

Ports: ``clean_*`` +127.0 ps, ``dl_*`` +175.1 ps, ``tx_*`` +422.9 ps. Memory request pins +490 ps or more.

Diagnosis
---------

- Placed timing is within the 5% of the period that the trial netlist allows, with 62 ps to spare, so no RTL
  stage was added.
- The core came out at 119.07 x 238.14 um (2:1, 54.0%), larger than the plan's outline, because the cells take
  about 9,700 um2 and not 6,500.
- The hold misses are input ports whose minimum delay of 0 goes straight into a port register, against the 10 ps
  hold uncertainty with ideal clocks. They were left to the repair after the clock tree (r02-cts).
- One signal in the basis generator's mix unit drives 1,240 register pins; placement buffered it without a miss.
