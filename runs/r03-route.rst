r03-route: first global and detailed route
==========================================

Global routing on M2 to M7 with a quarter of each layer held back, a repair round on the global routes, then
detailed routing.

Report lines
------------

::

  Scene func_fast  setup WNS   174.3 ps, TNS       0.0 ps, hold WNS    -2.8 ps, TNS      -2.9 ps
  [INFO RSZ-0032] Inserted 1449 hold buffers.
  [WARNING DRT-9910] 1 violations are left after 11 rounds; this layout does not close.
  violation type: Metal Spacing
        srcs: net:_015547_ inst:u_solver.u_factor_ram_1.u_macro
        bbox = (103.4300, 198.2880) - (103.4540, 198.3360) on Layer M4
  [INFO LPN-0014] Timing and power keep their estimates until write_spef and read_spef bring them this extraction

Diagnosis
---------

- Global routing ended without overflow, and detailed routing took 11 rounds (5,544 violations after the first).
- The one violation left lies where u_factor_ram_2 stands on top of u_factor_ram_1 with no gap. Its pin
  ``rd_out[0]`` is 0.048 um above its bottom edge, and the wire into it comes within the M4 spacing of the lower
  memory's obstruction. No route can reach the pin cleanly while the two memories abut, so the fix belongs to the
  floorplan (a gap of a few M4 pitches between stacked memories).
- The timing reported after extraction was still the estimate, because the extraction was never handed to the
  timer. The stage now writes the SPEF and reads it back before its reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - global route
     - detailed route
   * - Setup WNS, SS func (ps)
     - +46.6
     - +46.6 (estimate)
   * - Hold WNS, FF func (ps)
     - +15.0
     - +12.5 (estimate)
   * - Overflow
     - 0
     - 0
   * - Router violations
     -
     - 1
