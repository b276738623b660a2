r20-eco2: functional ECO 2 on release 2.1's spare cells
=======================================================

The run took release 2.1's final routed and filled database as rebuilt by ``make`` from the committed files, applied
the committed list of used spares and moved pins (``eco/spares_used.txt``, ``eco/pins_moved.txt``) with
``flow/eco2.tcl``, wrote the GDS and views, and ran ``make signoff-eco2 SIGNOFF_FLAGS=--record`` beside the lock:
the patched model's tests, the whole sign-off of ``signoff/canceller_eco2.toml`` with 8 jobs and then the project's
own checks on the ECO's layout. The files are those of commit 81c17ce. The flow check at the final stage first
failed on the 103 unused spare flops, whose clocks are tied; commit ba02d7b lets it pass only those, and the own
checks were run again on the same layout.

Cut
---

In release 2.1's final netlist the replace condition ``ready_port & tx_valid_port & after_zero`` is not one net.
The AND3 ``_097165_`` forms it for the idle counter, the write count and the write address, and the AO32
``_086379_`` folds it into the memory address's select of the zero's address, with the buffered write.
A first cut at the AND3's output alone left the memory address ungated: a simulation of the delay line's next
states against the patched RTL's netlist found ``ram_addr`` wrong in the cases of a first sample one or two cycles
after a zero.
Both gates take ``ready_port & tx_valid_port`` from the net ``_026758_`` (AND2 ``_074719_``), which has no other
load, so the cut moved there: one cut point, two load pins moved.
Sign-off's equiv and rtl checks passed on that netlist before routing.

Used spares
-----------

All five come from cluster 8_0, whose cells sit 2.9 um from the centre of the write side's cells.

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Connections
     - Farthest cell joined
   * - ``spare_8_0_flop_0`` (SDFHx1)
     - ``tx_started``, QN = not ``tx_started``
     - CLK on ``clknet_leaf_22_clock_root6083``, D, SE on ``net109``, SI from ``idle_count[0]``, QN to
       ``idle_count[1]``'s SI and the gating
     - 5.4 um (the scan enable buffer)
   * - ``spare_8_0_nand2_0``
     - clear = reset or not ``ready_port``
     - ``net2625`` (reset, low active) and ``_025428_`` (``ready_port``)
     - 4.7 um (a load of the reset net passes at 4 um; its driver is 23.8 um off)
   * - ``spare_8_0_aoi22_0``
     - next state = not (clear or (not ``tx_started`` and not ``tx_valid_port``))
     - A1 flop QN, A2 ``tx_valid_port``'s QN, B1 and B2 the clear
     - 1.2 um
   * - ``spare_8_0_inv_0``
     - not (``ready_port`` and ``tx_valid_port``)
     - ``_026758_``
     - 4.5 um
   * - ``spare_8_0_nor2_0``
     - the cut, gated by ``tx_started``
     - drives ``_097165_``/B and ``_086379_``/A3
     - 5.6 um

Left: 207 INV, 207 NAND2, 207 NOR2, 103 AOI22, 104 OAI22, 104 BUF, 103 SDFH and 104 ICG, 1,139 spares in all.
Cluster 8_0 keeps a BUFx2, an INVx1, a NAND2, a NOR2, an OAI22 and the ICG.
Of the 13 spare inputs that now take logic, 10 leave a tie cell whose net has no load; the tie cells stay in place
on those nets, since a cell with no net at all reads as removed in the netlist (a first try that took them off the
nets gave sign-off's ``cells_removed`` 10).

Nets
----

- Changed by the list: 12 (5 new nets, ``_014376_``, ``_014768_``, ``_025428_``, ``_026758_``,
  ``clknet_leaf_22_clock_root6083``, ``net109`` and ``net2625``).
- Rerouted, by the DEF's wiring and by sign-off's ``nets_rerouted``: 23, the 12 and 11 tie nets that lost a load.
  The router ripped up no neighbour.
- Router DRC 0, antenna violations 0, and the stage's own check found no cell added, removed, moved or resized.

New arcs
--------

Slack in ps from the stage, on extracted wires (``build/eco2/flow/arcs_routed.rpt``). Before routing, on
estimated wires (``make eco2-trial``), the hold slacks read within 2 ps of these (FF: D +38.6, the SIs +24.8 and
+28.0), so no arc needed hold delay and no spare buffer was taken.

.. list-table::
   :header-rows: 1

   * - Arc
     - Setup, SS func
     - Hold, SS func
     - Hold, FF func
   * - flop D (from the flop's own QN or ``tx_valid_port``)
     - +381.2
     - +91.8
     - +37.7
   * - flop SI from ``idle_count[0]``
     - +744.3
     - +68.2
     - +23.5
   * - ``idle_count[1]`` SI from the flop
     - +729.3
     - +76.2
     - +27.4
   * - through the cut to the write side
     - +176.4 (to ``head[7]``)
     - +157.9
     - +69.0

Shift mode gives the same hold figures, and setup there is above 9 ns.

Report lines
------------

::

  signoff run signoff/canceller_eco2.toml --out build/signoff-eco2 -j 8 --record
  PASS  frozen       8 of 8 items passed
          note: clock_tree: frozen.except allows 1 changes
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
          note: not a full proof: 2 of 45441 compare points rest on 20000 random cycles
  PASS  bench        16 of 16 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        11 of 11 items passed
  SIGNOFF PASS canceller_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check kept ports, pins, pin order, outline, placement, base layers (every cell, fill included, in its
place) and the clock tree, with the new flop as the one excepted sink. Its figures: ``cells_added`` 0,
``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 23.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r18-candidate (release 2.1)
     - r20-eco2
   * - setup slack at SS, func and shift
     - +24.4 ps, +108.3 ps
     - +24.4 ps, +108.3 ps
   * - hold slack at SS and FF
     - +39.5 ps, +11.5 ps
     - +39.5 ps, +11.5 ps
   * - power on the workload at TT
     - 37.564 mW
     - 37.566 mW
   * - static IR drop, VDD and VSS
     - 0.71%, 0.79%
     - 0.71%, 0.79%
   * - cells placed, spares among them used
     - 75,960, none
     - 75,960, 5
   * - cells synthesized (the equivalence reference)
     - 58,116
     - 58,159
   * - timed endpoints
     - 58,954
     - 58,958
   * - wire length
     - 384,018 um
     - 384,053 um
   * - scan chains on ``clk``
     - 2 x 1,328 and 9 x 1,327
     - 3 x 1,328 and 8 x 1,327 (chain 5 gains the flop)
   * - misaligned reads, ``+test=first_burst``
     - 65, BENCH FAIL (release 2.1's RTL, patched bench)
     - 0
   * - branches covered, mutants
     - 97.97%, 27 of 30 and 16 of 20
     - 97.97%, 26 of 30 and 16 of 20

The worst setup and hold paths are release 2.1's, away from the delay line, so the slacks did not move.

Mutants
-------

The draw changes with the RTL's text, and the patched delay line moved it: 26 of 30 at a bar of 26, and 16 of 20.
The survivors of the whole draw are release 2.1's three (the angle unit's SBR operation code, a capture memory's
read flag, the shadow bank's reset value) and the angle unit's SBI operation code, which release 2.0's draw also
left (r16-candidate). The control draw leaves release 2.1's four: ``ready_port`` stuck at 1, the solver's ``busy``
on a swap and ``diagonal_hit[2]``, and the filter's ``tail`` without its reset and restart branch. None is in
``tx_started`` or the gated replace condition.

Own checks
----------

All passed on the ECO's layout with ``SPARES_USED=eco/spares_used.txt`` (``make eco2-checks`` after ba02d7b, and
the hand-off figures, worst paths and power table again after 749cca2, which mended the hand-off figures' call of
the chain trace):

::

  Check of final in func mode passed
  Check of final in shift mode passed
  floorplan check passed
  spare check passed
      5 clk         1328       1332     true
  scan chain trace passed: 12 chains, 14890 flops
  SCAN PASS
  XPROP PASS
  ECO 2 final: VT rvt_pct 99.6
  ECO 2 final: VT lvt_pct 0.4
  ECO 2 final: VT slvt_pct 0.0
  ECO 2 final: LEAKAGE cells_tt_mw 0.01021
  hand-off figures written to build/eco2/flow/handoff/figures.rst
  total 37.566 mW (sign-off 37.56640005320052 mW)

The bad inputs failed as they must: the spare check on a cluster short of a NAND2, on a spare inverter driving a
net and on a list that names a still-tied flop; the chain trace on a cut chain and the shift on a scan enable tied
low, both now on the first flop that is no spare; the power table on a short row. ``make eco2-rtl-reach`` gave:

::

  only the candidate's u_delay_line.tx_started has no partner
  14911 registers paired, 121 and 121 clock gates taken as enables, 0 registers of the golden and 0 of the candidate without partner
  u_delay_line.tx_started reaches 30 registers and memory pins
  Found difference for PO: u_delay_line.ram_addr[0]:data

The 30 are ``tx_started`` itself and the 29 registers of ``idle_count``, ``head``, ``write_address`` and
``ram_addr``. The last line is the bad input, the patched RTL with ``tx_started`` held clear.

What failed or went unchecked
-----------------------------

- The flow check at the final stage failed at first on the unused spares' tied clock pins, a fault of the check
  that release 2.1 never met because its flow check runs at the scan stitch; fixed as above.
- The bench cannot see the reads of transmit samples 1 and 2 in the cases with one zero before the first sample, nor
  the reads of older zeros: the estimate is zero before sample max(DELAY, 5) + M, and the coefficients are zero
  until the first swap. ``first_burst`` starts each block's rows after them. The model's tests check every read.
- the equivalence tool's own proof of the ECO's netlist against the patched RTL gave no answer (tools/README.rst, Known faults).
  The ECO's equivalence rests on sign-off's equiv and rtl checks, and the RTL change's reach on ``make
  eco2-rtl-reach``.
- The record was written by this run, so it was not compared; r21-release compares it.
