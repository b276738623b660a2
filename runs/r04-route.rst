r04-route: routed timing from extraction
========================================

The same layout as r03-route, timed from the extracted parasitics.

Report lines
------------

::

  Scene func_slow  setup WNS    52.4 ps, TNS       0.0 ps, hold WNS    14.5 ps, TNS       0.0 ps
  Scene func_fast  setup WNS   173.3 ps, TNS       0.0 ps, hold WNS     8.7 ps, TNS       0.0 ps
  Clock clk at func_slow: mean arrival 323.1 ps, 99 port registers, worst -3.8 ps
  Clock clk at func_fast: mean arrival 186.4 ps, 99 port registers, worst -4.3 ps

Diagnosis
---------

Setup comes out 6 ps better than at global route, and hold at FF loses 6 ps of its 15 ps margin. The 99 port
registers of ``clk`` lie within 4.3 ps of the mean arrival, against the limit of 30 ps. Timing needs no ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03-route (estimate)
     - r04-route (extracted)
   * - Setup WNS, SS func (ps)
     - +46.6
     - +52.4
   * - Hold WNS, FF func (ps)
     - +12.5
     - +8.7
   * - Worst port register off the mean (ps)
     - 
     - 4.3
