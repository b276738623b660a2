r33-logic: the RTL check without the power unit's retimed entry, both levels
=============================================================================

Both sign-off configurations listed ``u_basis_generator.u_power_unit.stage_two*`` as retimed, for release 1.0's
naming mismatch (the RTL check named ``stage_two[98]`` where synthesis writes ``stage_two[0][32]``, r10-candidate).
The pattern covers all 99 registers of the power unit's carry-save stage, three rows of 33 bits. Since release 2.1
the check left only ``stage_two[1][0]`` and ``stage_two[2][0]`` to random cycles: bit 0 of the two carry rows, which
is constant zero, so synthesis removes both registers. A register listed as retimed goes to the random runs, so the
entry itself put those two bits there.

We rebuilt both levels at fd394ce (final DEFs 03af2fcc922b6e37a1198556e5a140f5 and
fe062872639575a94aa63485e84941bb, release 3.1's) and ran the RTL check three ways on each, at ``-j 4`` or ``-j 2``.

.. list-table::
   :header-rows: 1

   * - Entry
     - canceller
     - canceller_wide
   * - ``stage_two*`` (releases 2.1 to 3.1)
     - 2 of 45,438 points on random cycles in r18-candidate, as the README stated for release 3.1
     - a PASS in r31-wide-candidate and r32-release, points not recorded
   * - the two bits by name
     - PASS, 1 of 45,441 points on random cycles (``stage_two[1][0]``, undecided in ``points.txt``), 14,908 of
       14,909 registers proved, 506 s
     - PASS, 2 of 45,441 points on random cycles
   * - none
     - PASS, full proof: 14,907 of 14,907 registers, 50 of 50 outputs, 690 of 690 macro inputs, ``points.txt``
       empty, 189 s
     - PASS, full proof, the same counts, ``points.txt`` empty

No register needs the entry, so both configurations drop it (9cd9fa3), and no ``[[retimed]]`` entry is left in
either. Sign-off's logic group then ran on both levels with the committed configurations.

Report lines
------------

::

  signoff run signoff/canceller.toml --only logic --out build/signoff-logic -j 4 -v
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 41 s
  PASS  structure    6 of 6 items passed, 49 s
  PASS  equiv        6 of 6 items passed, 91 s
  PASS  crossings    6 of 6 items passed, 128 s
  PASS  rtl          6 of 6 items passed, 178 s
          pass registers: 14907 of 14907 registers' next states proved equal to the RTL
          pass macros: 690 of 690 macro inputs proved equal to the RTL
  SIGNOFF PARTIAL canceller (not signed off): 5 passed; not applicable: frozen; not run: ...

  signoff run signoff/canceller_wide.toml --only logic --out build/signoff-logic-wide -j 4 -v
  PASS  rtl          6 of 6 items passed, 179 s
          pass registers: 14907 of 14907 registers' next states proved equal to the RTL
  SIGNOFF PARTIAL canceller_wide (not signed off): 5 passed; not applicable: frozen; not run: ...

The equiv, crossings, size and structure items are the same as in r32-release on both levels. The whole sign-off of
both levels with these configurations is r34-release.

What was not checked
--------------------

- The RTL check compares with ``scan_en`` at 0, and the twelve ``scan_out`` pins are not compared, as before.
- The narrowed entry's runs differ between the levels (one point against two) on the same netlist; we did not look
  for the cause, since the entry is gone.
