Runs
====

Each run that decided something has a record here, named by its id. Setup WNS and TNS are at SS in functional mode,
hold WNS at FF, all in ps. Figures from sign-off are in parentheses, the others are the flow's own after the stage
named. The DRC count is the router's markers on the routed database. Area and cells leave out taps, fill and the
memories. Runs up to r04-route are at M = 3 and the later ones at M = 2. Every figure that rests on the memories'
typical-only views is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - `s01-taps <s01-taps.rst>`_
     - synthesis at M = 2 to 5
     - (estimate) -55
     -
     -
     -
     -
     - 14,918.7 (M = 2) to 15,850.3 (M = 5), macros included
     - 58,764 to 64,736
   * - `s02-model-cases <s02-model-cases.rst>`_
     - reference model only: blocks refused against FORGET at M = 2 and 5, and four delay-line cases of release 2.2
     -
     -
     -
     -
     -
     -
     -
   * - `p01-place <p01-place.rst>`_
     - detailed placement, M = 3
     - +62.4
     - 0
     - -8.6 (ideal clocks)
     -
     -
     - 9,703.5 (synthesized)
     - 64,671
   * - `r01-cts <r01-cts.rst>`_
     - clock tree, repair stopped
     - -4,737 (false paths)
     - -1,369,755
     -
     -
     -
     - not reported
     - not reported
   * - `r02-cts <r02-cts.rst>`_
     - clock tree and repair
     - +51.8
     - 0
     - +15.0
     -
     -
     - 11,761.4
     - 69,436
   * - `r03-route <r03-route.rst>`_
     - detailed route
     - +46.6 (estimate)
     - 0
     - +12.5 (estimate)
     - 0
     - 1
     - 11,890.4
     - 70,885
   * - `r04-route <r04-route.rst>`_
     - detailed route, extracted
     - +52.4
     - 0
     - +8.7
     - 0
     - 1
     - 11,890.4
     - 70,885
   * - `r05-final <r05-final.rst>`_
     - fill, GDS, views, sign-off timing
     - +59.5 (+65.6)
     - 0
     - +12.3 (+10.4)
     - 0
     - 1
     - 11,522.4
     - 68,612
   * - `r06-signoff <r06-signoff.rst>`_
     - fill, GDS, views, sign-off by parts
     - +55.0 (+53.6)
     - 0
     - +13.4 (+11.6)
     - 0
     - 1
     - 11,482.0
     - 68,021
   * - `r07-grid <r07-grid.rst>`_
     - fill, GDS, views, sign-off of routing, power, IR drop and crossings
     - +20.2 (+67.3 before recovery)
     - 0
     - +12.1
     - 0
     - 0
     - 11,671.0
     - 69,267
   * - `r08-signoff <r08-signoff.rst>`_
     - fill, GDS, views, whole sign-off
     - +20.2 (+25.4)
     - 0
     - +10.3 (+11.8)
     - 0
     - 0
     - 11,701.3
     - 69,166
   * - `r09-signoff <r09-signoff.rst>`_
     - fill, GDS, views, whole sign-off (PASS)
     - +20.2 (+24.4)
     - 0
     - +9.6 (+10.1)
     - 0
     - 0
     - 11,711.3
     - 69,155
   * - `r10-candidate <r10-candidate.rst>`_
     - clean checkout to GDS, views, whole sign-off (PASS, lock not applied), frozen outline
     - +10.5 (+13.2)
     - 0
     - +11.3 (+10.2)
     - 0
     - 0
     - 11,693.6
     - 68,678
   * - `r11-release <r11-release.rst>`_
     - clean checkout to GDS, views, whole sign-off with the release bars (PASS)
     - +10.5 (+13.2)
     - 0
     - +11.3 (+10.2)
     - 0
     - 0
     - 11,693.6
     - 68,678
   * - `r12-eco1 <r12-eco1.rst>`_
     - functional ECO 1 on release 1.0's routed database, GDS, views, whole sign-off of the ECO (PASS)
     - +10.5 (+9.7)
     - 0
     - +11.3 (+10.2)
     - 0
     - 0
     - (11,701)
     - 68,768
   * - `r13-release <r13-release.rst>`_
     - clean checkout to GDS, views, whole sign-off of release 1.0 and of ECO 1 with the release bars (PASS, both)
     - +10.5 (+9.7)
     - 0
     - +11.3 (+10.2)
     - 0
     - 0
     - (11,701)
     - 68,768
   * - `r14-fold <r14-fold.rst>`_
     - folded RTL to GDS, sign-off's power alone (74.2 mW)
     - +20.3
     - 0
     - +10.1
     - 0
     - 0
     - 11,536.8
     - 68,523
   * - `r15-gates <r15-gates.rst>`_
     - gated RTL to GDS, views, whole sign-off (FAIL: slew at the memory gates)
     - +20.1 (+24.7)
     - 0
     - +10.8 (+9.7)
     - 0
     - 0
     - 13,581.2
     - 86,849
   * - `r16-candidate <r16-candidate.rst>`_
     - gated RTL to GDS, views, whole sign-off with figures recorded (PASS, lock not applied), 38.3 mW
     - +20.4 (+26.2)
     - 0
     - +11.0 (+10.9)
     - 0
     - 0
     - 13,278.6
     - 85,161
   * - `r17-release <r17-release.rst>`_
     - clean checkout to GDS, views, whole sign-off with the release bars (PASS), 38.3 mW
     - +20.4 (+26.2)
     - 0
     - +11.0 (+10.9)
     - 0
     - 0
     - 13,278.6
     - 85,161
   * - `r18-candidate <r18-candidate.rst>`_
     - RTL without repeated hold arms, spare cells, to GDS, views, whole sign-off with figures recorded (PASS),
       37.6 mW, 53.7% at the floorplan
     - +20.2 (+24.4)
     - 0
     - +12.5 (+11.5)
     - 0
     - 0
     - 12,240.6 (239.6 of it spares)
     - 75,960
   * - `r19-release <r19-release.rst>`_
     - clean checkout to GDS, views, whole sign-off with the release bars (PASS), 37.6 mW
     - +20.2 (+24.4)
     - 0
     - +12.5 (+11.5)
     - 0
     - 0
     - 12,240.6 (239.6 of it spares)
     - 75,960
   * - `r20-eco2 <r20-eco2.rst>`_
     - ECO 2 on release 2.1's final database (5 spares, no cell changed), GDS, views, whole sign-off of
       ``canceller_eco2`` with figures recorded (PASS), 37.6 mW
     - +20.1 (+24.4)
     - 0
     - +12.5 (+11.5)
     - 0
     - 0
     - 12,240.6 (239.6 of it spares)
     - 75,960
   * - `r21-release <r21-release.rst>`_
     - clean checkout of 954b146: release 2.1 and ECO 2 to GDS and views, both whole sign-offs with the release bars
       (PASS, PASS)
     - +20.1 (+24.4)
     - 0
     - +12.5 (+11.5)
     - 0
     - 0
     - 12,240.6 (239.6 of it spares)
     - 75,960
   * - `b02-differential <b02-differential.rst>`_
     - RTL only: 19 surviving mutants beside the unmutated RTL under the bench of both configurations, no port
       difference
     -
     -
     -
     -
     -
     -
     -
   * - `r22-bench <r22-bench.rst>`_
     - RTL only: sign-off's mutants with the release draw and seeds 2 to 5 on both RTLs, with release 2.2's bench
       and the new one; every survivor's state
     -
     -
     -
     -
     -
     -
     -
   * - `r23-release <r23-release.rst>`_
     - clean checkout of ddc0723: release 2.1 and ECO 2 to GDS and views, both whole sign-offs with the release bars
       and the new bench (PASS, PASS)
     - +20.1 (+24.4)
     - 0
     - +12.5 (+11.5)
     - 0
     - 0
     - 12,240.6 (239.6 of it spares)
     - 75,960
   * - `r24-fold <r24-fold.rst>`_
     - RTL only: ECO 2 folded into the RTL, model, case generator and bench; lock, design and bench checks,
       release 2.1's first burst, the release draw four times and seeds 2 and 3, the RTL proof
     -
     -
     -
     -
     -
     -
     -
   * - `r25-tree <r25-tree.rst>`_
     - the tree stage of releases 2.0, 2.1 and 2.1's RTL before the spares, and trials on release 2.1's
       placement and release 3.0's netlist; the cause of release 2.1's 1,121 clock buffers
     - +31.2 (release 2.1, estimate)
     - 0
     - +14.6
     -
     -
     -
     -
   * - `r26-candidate <r26-candidate.rst>`_
     - release 3.0: synthesis to GDS and views, whole sign-off with figures recorded (PASS), 37.0 mW, 619 clock
       buffers
     - +25.2 (+27.2)
     - 0
     - +6.1 (+5.7)
     - 0
     - 0
     - 12,244.5 (239.6 of it spares)
     - 76,089
   * - `r27-release <r27-release.rst>`_
     - clean checkout of 1242b01 to GDS and views, whole sign-off with the release bars (PASS), the DEF byte for
       byte r26-candidate's
     - +25.2 (+27.2)
     - 0
     - +6.1 (+5.7)
     - 0
     - 0
     - 12,244.5 (239.6 of it spares)
     - 76,089
   * - `r28-levels <r28-levels.rst>`_
     - canceller from synthesis to the final DEF with the settings split by level: floorplan, tree and final DEF
       byte for byte release 3.0's
     - +25.2 (as r26-candidate)
     - 0
     - +6.1
     - 0
     - 0
     - 12,244.5
     - 76,089
   * - `r29-wide-place <r29-wide-place.rst>`_
     - canceller_wide to detailed placement, three floorplans; placement review of the third beside canceller's
     - +75.2 (ideal clocks)
     - 0
     - -8.7 (ideal clocks)
     - 0
     -
     - 11,174.3
     - 64,934
   * - `r30-wide-tree <r30-wide-tree.rst>`_
     - canceller_wide's tree gate by gate, three perturbation builds and three attempts at the tree's state
     - +39.1
     - 0
     - +14.0
     -
     -
     -
     -
   * - `r31-wide-candidate <r31-wide-candidate.rst>`_
     - release 3.1's canceller_wide: floorplan to GDS and views, whole sign-off with figures recorded (PASS),
       36.8 mW, 604 clock buffers
     - +25.1 (+28.3)
     - 0
     - +12.4 (+10.7)
     - 0
     - 0
     - 12,119.5 (235.0 of it spares)
     - 74,959
   * - `r32-release <r32-release.rst>`_
     - clean checkout of cb17620: both levels to GDS and views, whole sign-off of each with the release bars
       (PASS), canceller's DEF release 3.0's byte for byte, the derivative's r31-wide-candidate's; CI in 862 s
     - +25.1 (+28.3), canceller +25.2 (+27.2)
     - 0
     - +12.4 (+10.7), canceller +6.1 (+5.7)
     - 0
     - 0
     - 12,119.5 and 12,244.5
     - 74,959 and 76,089
   * - `r33-logic <r33-logic.rst>`_
     - sign-off's logic group on release 3.1's layouts without the power unit's retimed entry: the RTL check a full
       proof on both levels (PASS)
     -
     -
     -
     -
     -
     -
     -
   * - `r34-release <r34-release.rst>`_
     - clean checkout of 9cd9fa3: both levels to GDS and views, whole sign-off of each with the release bars
       (PASS), the RTL check a full proof, both final DEFs release 3.1's byte for byte
     - +25.1 (+28.3), canceller +25.2 (+27.2)
     - 0
     - +12.4 (+10.7), canceller +6.1 (+5.7)
     - 0
     - 0
     - 12,119.5 and 12,244.5
     - 74,959 and 76,089
