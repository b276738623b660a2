r28-levels: one flow for two levels, canceller rebuilt byte for byte
=====================================================================

The flow now builds the same netlist on more than one outline. Each level's outline, margins, memory places, pin
plan, grid offsets, spare grid and build folder are its settings in ``flow/levels/LEVEL.tcl``, which
``flow/settings.tcl`` reads at its end for the level that ``LEVEL`` names (canceller when unset). The stage scripts
are shared. The floorplan places each memory from the level's list (flush with a core edge, a distance from the
west edge, below or between other memories) and each port group from the level's pin plan (windows, rows and
regions by edge), and the grid takes its strap offsets from the level. The views carry the level's name.

canceller's level file holds release 3.0's values. The macro list and pin plan give the memory places and pin
regions that release 3.0's column code computed, in the same order of commands.

Run
---

Commit a899eee, from an empty build folder: ``make synth``, then ``make LEVEL=canceller finish`` at the flow's
4 threads, then the DEFs compared by MD5 with release 3.0's clean release build (r27-release).

.. list-table::
   :header-rows: 1

   * - File
     - MD5, this build
     - release 3.0
   * - ``build/synth/canceller.v``
     - 7b87174909c4506c7c0145d082222da4
     - equal
   * - ``floorplan.def``
     - 2e260478baa65f9ed079b436c7dfee2c
     - equal
   * - ``cts.def``
     - 97d40b2378c55a5559e5d483a28d770d
     - equal
   * - ``final.def``
     - 03af2fcc922b6e37a1198556e5a140f5
     - equal

The tree has 605 buffers on ``clk`` besides the root buffer, as in release 3.0. Synthesis reads only the shared
settings, so both levels take the same netlist.

Checks
------

- ``make released-layout`` compares canceller's final DEF with release 3.0's MD5 and is part of ``make signoff``.
  Its bad input, a copy with one placement moved by one database unit, fails it (``released-layout-bad``).
- The floorplan check, its bad input, the hand-off figures and both pictures, taught the level's lists
  (c129549), give on release 3.0's layout exactly what the earlier scripts gave.

The first attempt at running both levels' flows side by side failed: two makes rewrote the synthesis stamp at the
same moment through one temporary file. Each stamp now writes a temporary file of its own, and the levels' layouts
start after synthesis.
