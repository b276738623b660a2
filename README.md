# canceller

The canceller removes the uplink transmitter's second and third harmonics from one downlink antenna's samples in a
5G handset modem (for example a band 3 LTE uplink folding into an n78 downlink). It delays the 61.44 Msps transmit
stream to line up with the downlink, forms six Volterra basis terms mixed to the downlink carrier by two NCOs,
filters them with adaptive coefficients and subtracts the estimate from each downlink sample, two cycles after it
arrives. A square-root block-RLS solver refits the coefficients in the background from captured blocks. The block
is one flat hard macro on ASAP7 at 1105.92 MHz with seven SRAM macros, configured over the modem's register ring.

<img src="doc/layout.png" alt="Floorplan of the canceller" width="400">

The picture is the final floorplan, 120.42 x 240.84 um: the seven memories in the east and west columns and on the
north edge, the placed cells in red, the transmit and ring pins on the west edge, the downlink pins on the east
edge and the clock, reset and scan pins on the south edge. `doc/layout_routed.png` shows the routed block. Both are
drawn by `make picture` from the final layout.

From release 3.1 the same netlist is also built as `canceller_wide`, 240.84 x 120.42 um with its long edges north
and south, for a modem whose slot runs east and west (`make picture LEVEL=canceller_wide`):

<img src="doc/layout_wide.png" alt="Floorplan of canceller_wide" width="600">

Capture and its memories take the west end and the solver's memories the east end; the downlink and cleaned samples
enter and leave on the north edge, the transmit stream, clock, reset, scan and ring on the south edge, and the east
and west edges, which face the neighbouring instances, carry no pins.

## Releases

| Release | Tag | Commit signed off | Rebuild | Signed off against |
|---|---|---|---|---|
| 1.0 | `v1.0` | 12989b0 | check out 12989b0 and run `make signoff` | the limits locked then (no power goal) |
| 1.1 | `v1.1` | 0fdc098 | check out 0fdc098 and run `make signoff`: release 1.0, then ECO 1 on its routed database | the limits locked then (no power goal, no workload named) |
| 2.0 | `v2.0` | d68d73e | check out d68d73e and run `make signoff` beside the lock of release 2.0 | the limits in force, with the power goal of 55 mW on the workload run |
| 2.1 | `v2.1` | 8553038 | check out 8553038 and run `make signoff` beside the lock of release 2.1 | the same limits as release 2.0 |
| 2.2 | `v2.2` | 954b146 | check out 954b146 and run `make signoff` beside the lock of release 2.2: release 2.1 from the RTL, then ECO 2 on its final database | the same limits as release 2.0 |
| 2.3 | `v2.3` | ddc0723 | check out ddc0723 and run `make signoff` beside the lock of release 2.3: the layouts of release 2.2, byte for byte, with the new bench | the same limits as release 2.0 |
| 3.0 | `v3.0` | 1242b01 | check out 1242b01, copy the lock's files in (release 3.1's lock adds `signoff/canceller_wide.limits.toml`) and run `make signoff` | the same limits as release 2.0, with ECO 2's bench and `first_burst.hex` in the lock |
| 3.1 | `v3.1` | cb17620 | check out cb17620 and run `make signoff` beside the lock: `canceller`, byte for byte release 3.0's, and `canceller_wide` | the same limits for both levels, `canceller_wide`'s in a locked file of its own |

Release 2.0 carries release 1.1's function folded into `rtl/`, `model/`, `tb/` and `tests/cases/`: functional ECO
1's patches, the jitter run among the bench's twelve runs and its case data with the generator. Release 3.0 does the
same for functional ECO 2: `tx_started` in the delay line, the model's and the case generator's patches, the locked
bench with `first_burst` as the twelfth run and `ring_writes,jitter` sharing one. Each ECO's patches, stage and
sign-off configuration left main with its fold, since they rebuild only from the database of the release they
patched; the commits above rebuild each release. Releases 1.0 and 1.1 were signed off against the limits in force
then, which had neither the power goal nor the workload run. From release 2.3 on the lock also holds the bench and
its case files, and release 3.0's lock holds ECO 2's bench, so releases 2.0 to 2.3 rebuild from their own commits
beside the lock of their own release, as releases 1.0 and 1.1 do.

## Release 3.1

| Item | Value |
|---|---|
| Release | 3.1, tag `v3.1`: the wide derivative `canceller_wide`, release 3.0's netlist on the core turned, signed off beside `canceller`, which stays byte for byte release 3.0's |
| Levels | one flow with shared stage scripts; each level's outline, margins, memory places, pin plan, grid offsets, spare grid and build folder in `flow/levels/LEVEL.tcl`, its sign-off configuration in `signoff/LEVEL.toml`; `make LEVEL=canceller_wide ...` builds the derivative |
| `canceller` | rebuilt from the split settings, its final DEF is release 3.0's, MD5 03af2fcc922b6e37a1198556e5a140f5 (`make released-layout` in `make signoff`, with a bad copy; r28-levels) |
| Outline | die 240.84 x 120.42 um (29,001.95 um2, 2:1), margins 2.16 um east and west and 1.08 um north and south, 53.8% at the floorplan; the south memories stand half an M4 pitch in, with their pins on tracks |
| Floorplan | capture and its memories at the west end, the solver's four memories at the east end, the delay memory on the south edge beside the transmit window; every row between memories at least 14 um; judged at placement with no overflow and +75.2 ps of setup before the tree (r29-wide-place) |
| Pins | north: `clean_*`, `dl_*` in one window over the filter; south: `ring_in_*` group at the west end, scan inputs and test controls, `clk`, `rst_n`, `tx_*` at the middle, scan outputs, `ring_out_*` at the east end; none on the east and west edges |
| Clock tree | **587 buffers on `clk`** with the root buffer and 17 on `ring_clk`, leaves of 29.7 registers: the large-leaf state. Of three perturbation builds two gave the small-leaf state (979 and 966); three attempts to set the state by the builder's options (slew aim, cluster size and span, load limit) failed, so it is signed off in the state its committed files give and the state is left to chance (r30-wide-tree) |
| Timing at SS, OCV, 30 ps | setup **+28.3 ps**, shift mode +112.4 ps; hold +35.1 ps at SS and **+10.7 ps at FF**; flow hold at FF after detailed routing +12.4 ps, with no stage added after routing |
| Power, drop | **36.8 mW** on the workload at TT (estimate); static drop 0.96% VDD and 0.75% VSS at 66 feed points a rail, with the instances 259.2 um apart in the slot (estimate) |
| Spares | 102 clusters of release 3.0's kinds, every row site within 10.82 um of a spare of each kind |
| Function | bench, coverage and mutants as `canceller`'s, as they must be with the same RTL and bench: 26 of 30 and 17 of 20, lines 100%, branches 97.97% |
| Commit signed off | cb17620 |
| Runs | r28-levels, r29-wide-place, r30-wide-tree, r31-wide-candidate (the derivative's sign-off with the figures recorded), r32-release (`make signoff` with the release bars on a clean checkout, both levels) |
| Verdicts | r32-release: **SIGNOFF PASS** for `canceller` (29 checks passed, record 23 of 23 equal, final DEF release 3.0's MD5) and for `canceller_wide` (29 passed, record 23 of 23 equal, final DEF r31-wide-candidate's), lock compared, nothing open, own checks passed on both layouts, 137 minutes; r31-wide-candidate: SIGNOFF PASS for `canceller_wide` with the figures recorded (28 passed) |
| CI | `make ci` passed on ddaf14e (cb17620's files with documents after it) on a clean clone with an empty HOME, on an otherwise idle machine, in **862 s**: two groups of steps side by side, the function group (567 s) beside both layouts to detailed placement, then both early runs and both equivalence proofs (295 s); release 3.0 took 1,355 s one step after another |

## Release 3.0

| Item | Value |
|---|---|
| Release | 3.0, tag `v3.0`: functional ECO 2 in the RTL, and a new implementation on release 2.1's outline, floorplan, pins, macros and power grid |
| Change | the function is release 2.2's: a zero written before the first transmit sample after the configuration load is never replaced (`tx_started` in the delay line, line for line as release 2.2's patched RTL); the bench and `first_burst.hex` are the locked ones, with `first_burst` as the twelfth run and `ring_writes,jitter` sharing one |
| Built as | synthesis, placement, spares, scan, clock tree, routing and fill redone from the folded RTL: 58,159 cells at synthesis, 53.8% of the frozen core at the floorplan, 76,089 placed cells (3,224 of them spares and their tie cells) |
| Clock tree | **619 clock buffers**, 606 on `clk` with the root buffer and 13 on `ring_clk` (release 2.1: 1,122 and 12; release 2.0: 705 and 16). The leaves are named BUFx16f: release 2.1's tree builder had taken BUFx8 with half-size clusters where the rows had room (`runs/r25-tree.rst`). mean insertion at SS 372.7 ps in the hand-off views (release 2.1: 388.7) and 346.6 ps at the port registers by sign-off (372.8), sign-off's clock skew 30.7 ps (25.2) and clock slew 35.2 ps (26.1), clock buffers' power 3.70 mW (4.30) in the power table |
| Spare cells | release 2.1's 104 clusters, 1,144 spares and 2,080 tie cells, all unused; every row site within 10.56 um of a spare of each kind (release 2.1: 13.7 um) |
| Timing at SS, OCV, 30 ps | setup **+27.2 ps** (release 2.1: +24.4), shift mode +119.5 ps; hold +29.0 ps at SS and **+5.7 ps at FF** (release 2.1: +39.5 and +11.5), with release 2.1's 15 ps hold margin in the flow |
| Power on the workload at TT | **37.0 mW** (36.97 against release 2.2's 37.57), 21.0 mW of it the memories' stated power (estimate) |
| IR drop | 0.66% (release 2.1: 0.79%, estimate) |
| Mutants | release draw 26 of 30 and 17 of 20 in each of four runs, at the bar with **no margin**; survivor 2's proof stays undecided at every patience tried; seed 2: 29 of 30 and 16 of 20; seed 3: 27 of 30 and 16 of 20; every survivor keeps its state from r22-bench |
| Coverage | lines 100% (1,938), branches 97.97% (918 of 937): the same 19 branches as release 2.3, each with its reason (Canceller specification, section Verification) |
| Proofs | `make rtl-proof`: against release 2.1's RTL only `tx_started` has no partner, the RTL with it held set equals release 2.1 with 14,911 registers paired, it reaches 30 registers and memory pins of the delay line, and the copy held clear differs |
| Commit signed off | 1242b01 |
| Runs | r24-fold: the fold's checks, mutants and RTL proof; r25-tree: the tree's cause; r26-candidate: the whole sign-off with the figures recorded; r27-release: `make signoff` with the release bars on a clean checkout |
| Verdicts | r27-release: **SIGNOFF PASS** with the release bars, 29 checks passed, lock compared, record 23 of 23 equal, nothing open, the final DEF byte for byte r26-candidate's; r26-candidate: SIGNOFF PASS with the figures recorded (28 passed) |
| CI | `make ci` passed on 194453a (1242b01's build with documents after it) on a clean clone with an empty HOME, 6 steps in 1,355 s on an otherwise idle machine (1,327 s while the differential run shared it), over the 20-minute aim by about 3 minutes: sign-off's bench, coverage and mutants take 573 s, and the flow to detailed placement before `signoff run --early`, now with the spare places step, 373 s |

## Release 2.3

| Item | Value |
|---|---|
| Release | 2.3, tag `v2.3`: release 2.2's design and both layouts, byte for byte, with a testbench that answers the surviving mutants of sign-off's draws |
| Change | three tests join existing runs as list entries, each from time zero: `restart_in_flight` (restarts while the filter's tail carries a product) in the restart run, `odd_block` (a block whose last row is in the second half of the row memory) in the short-block run, and `test_mode_reset` (a ring reset with `test_mode` high) in the resets run, in both configurations; the bench gains test lists, and ECO 2's bench patch keeps `first_burst` as released (Canceller specification, section Verification) |
| Survivors | every survivor of the release draw and seeds 2 and 3 on both RTLs is caught by a named test (3) or argued to change no port by an invariant of the specification with a differential run that found no port difference (`make differential`, 19 patches), except release 2.1's `ready_port` stuck at 1, which a port shows in ECO 2's first-burst run, a run that release 2.1 fails with no mutant; whether it shows in a case that release 2.1 reads correctly was not separated (`runs/r22-bench.rst`) |
| Mutants, release draw | release 2.1: 27 of 30 and 17 of 20 (2.2's bench: 27 and 16); ECO 2: 26 of 30 and 17 of 20 (26 and 16); the bars are 26 of 30 and 14 of 20, and every survivor left in the whole draw changes no port by its argument |
| Mutants, seeds 2 and 3 | seed 2: 29 of 30 and 16 of 20 on both RTLs, as before, every survivor argued; seed 3: 27 of 30 and 16 of 20 on both (2.2's bench: 25 of 30, below the bar) |
| Mutants, seeds 4 and 5 (not answered) | seed 4: 23 of 30 and 18 of 20 on both RTLs with either bench, below the bar of the whole draw; seed 5: 27 of 30 and 17 of 20 on both with either bench; survivors listed in `runs/r22-bench.rst` |
| Coverage | lines 100%, branches 97.97% (915 of 934), as release 2.2; the 8 branches beyond the kept hold arms have no case at the ports, with each reason in the Canceller specification, section Verification |
| Bench time | the twelve runs take 16.6 s on release 2.1's RTL and 21.2 s on ECO 2's (limit 40 s) |
| Commit signed off | ddc0723 |
| Runs | r22-bench: the survivors, their states and the counts before and after (`runs/r22-bench.rst`); b02-differential: the differential runs (`runs/b02-differential.rst`); r23-release: `make signoff` with the release bars on a clean checkout, both configurations (`runs/r23-release.rst`) |
| Verdicts | r23-release: **SIGNOFF PASS** for `canceller` (29 checks passed, record 23 of 23 equal) and for `canceller_eco2` (30 passed, record 23 of 23 equal), nothing open, both final DEFs byte for byte those of the release 2.2 builds |
| CI | `make ci` passed on b6fcdff (the bench, run lists and patches of ddc0723, with documents after it) on a clean clone with an empty HOME, 6 steps in 914 s; on ddc0723 it passed in 1,258 s while the release run, the mutant runs and the differential runs shared the machine |

Closed: the testbench against the surviving mutants, with its review cases C1 to C5 (Design review, section
Testbench against the surviving mutants). No new test failed on the released design, so no design fault was found.
Open: release 2.1's `ready_port` survivor (above). Listed as before: release 2.1's 1,121 clock buffers on `clk`
against release 2.0's 721.

## Release 2.2

| Item | Value |
|---|---|
| Release | 2.2, tag `v2.2`: release 2.1 with functional ECO 2, made metal-only on release 2.1's spare cells |
| Change | a zero written before the first transmit sample after the configuration load is never replaced, so the first burst after a load keeps every read aligned at any offset from the load's zero grid, provided that at phase 1 its first sample is not late (Canceller interface, section Zeros and late samples); a burst that resumes on a new grid one or two cycles after a zero of the old grid is still absorbed, a limit stated there |
| Built as | patches in `eco/` on a copy of the RTL, model, case generator and bench, and a metal-only change on release 2.1's final routed and filled database: 5 spares of cluster 8_0 connected at one cut (Canceller specification, section Functional ECO 2), no cell added, removed, moved or resized, 23 nets rerouted |
| Power on the workload at TT | **37.6 mW** (37.566 against release 2.1's 37.564), 21.0 mW of it the memories' stated power (estimate) |
| Commit signed off | 954b146 |
| Proofs | `make eco2-rtl-reach`: against release 2.1's RTL only `tx_started` has no partner, the patched RTL with it held set equals release 2.1 register by register (14,911 paired), and it reaches the 29 write-side registers only; sign-off's equiv and rtl checks of the ECO's netlist against the patched RTL |
| Bench | `+test=first_burst`: 18 offsets from the load's zero grid at DELAY 5, 9 and 12, all phases, then on-time, early and late samples: 0 misaligned reads on the ECO, 65 and BENCH FAIL on release 2.1's RTL (`make eco2-bench-release-2-1`); `ring_writes` and `jitter` share one run, since sign-off allows twelve |
| Runs | r20-eco2: the ECO and its whole sign-off with the figures recorded (`runs/r20-eco2.rst`); r21-release: `make signoff` with the release bars on a clean checkout, both configurations (`runs/r21-release.rst`) |
| Verdicts | r21-release: **SIGNOFF PASS** for `canceller` (29 checks passed, record 23 of 23 equal) and for `canceller_eco2` (30 passed, record 23 of 23 equal), nothing open, the ECO's DEF byte for byte r20-eco2's; r20-eco2: **SIGNOFF PASS** for `canceller_eco2`, 29 passed, figures recorded |
| Own checks after it | on both layouts, the ECO's with the list of used spares: flow and floorplan checks, spare check and its bad inputs, scan shift on all 12 chains and its bad inputs, four-state reset simulation of the final netlist, Vt and leakage report, worst paths by group, hand-off figures, power table and its bad input |
| CI | `make ci` passed on 954b146 on a clean clone with an empty HOME, 6 steps in 1,007 s, while the release run shared the machine |

Closed: functional ECO 2 with its review cases B1 to B5 (Design review, section Functional ECO 2). Open: nothing on
the sign-off list of either configuration, and there is no `signoff/pending` or `tb/pending`. Listed as before:
release 2.1's 1,121 clock buffers on `clk` against release 2.0's 721, and the mutants that survive within the bars
(seed 3 below the bar on releases 2.0 and 2.1 alike, not rerun on 2.2). Unchecked: the bench's view of the reads of
transmit samples 1 and 2 and of older zeros, which the model's tests check instead; the equivalence tool's own proof of the ECO's
netlist, which gave no answer (`runs/r20-eco2.rst`).

## Release 2.1

| Item | Value |
|---|---|
| Release | 2.1, tag `v2.1`: release 2.0's function, bit for bit, on 54% of the frozen core again, with spare cells |
| Change | the hold arms that repeated their gate's enable are gone, so synthesis builds no hold multiplexer there (Canceller specification, section Clock gating); 104 clusters of spare cells on a 15 um grid (section Spare cells); the dot products' stage rows load one by one, so sign-off's RTL check proves them |
| Built as | a new implementation from the RTL on the frozen outline: 58,116 cells and 9,531 um2 at synthesis (release 2.0: 70,995 and 10,775), 53.7% at the floorplan (release 2.0: 58.2%) |
| Power on the workload at TT | **37.6 mW** (release 2.0: 38.3 mW; goal at most 55 mW), 21.0 mW of it the memories' stated power (estimate) |
| Commit signed off | 8553038 |
| Proofs before layout | `make rtl-equiv`: the RTL equals release 2.0's register by register, 14,911 registers paired, with clock gates as enables and `scan_en` at 0; `make rtl-equiv-bad` fails as it must; sign-off's bench, coverage and mutants on the RTL with the release draw and seeds 2 and 3, set against release 2.0's RTL with the same seeds |
| Coverage and mutants | lines 100%, branches 97.97% (release 2.0: 94.98%): of the 19 branches left, 11 are the kept hold arms, which the gate never lets the clock reach, and 8 were left in release 2.0 too (`runs/r18-candidate.rst`); mutants 27 of 30 and 16 of 20 in control logic |
| Runs | r18-candidate: the whole sign-off with the figures recorded (`runs/r18-candidate.rst`); r19-release: `make signoff` with the release bars on a clean checkout (`runs/r19-release.rst`) |
| Verdicts | r19-release: **SIGNOFF PASS** with the release bars, 29 checks passed, lock compared, record 23 of 23 equal, nothing open, the DEF byte for byte r18-candidate's; r18-candidate: **SIGNOFF PASS**, 28 checks passed, lock compared, figures recorded |
| Own checks after it | flow and floorplan checks, spare check and its bad input, scan shift on all 12 chains, four-state reset simulation of the final netlist, Vt and leakage report, worst paths by group, hand-off figures, power table and its bad input: all passed |
| CI | `make ci` passed on 8553038, 6 steps in 1,043 s |

Closed: the area recovery with its review cases A1 to A4 (Design review, section Area recovery), the spare cells
and the RTL check's random points. Open: nothing on the sign-off list, and there is no `signoff/pending`. Seven mutants
survive the release draw within the bars; one of them, the filter's `tail` without its reset and restart branch,
is new to the draw and holds in release 2.0's RTL as well, and seed 3 falls below the bar on both releases alike
(`runs/r18-candidate.rst`). Two compare points of the RTL check rested on random cycles. Unchecked:
the memories' inside and capture mode timing, as before.

## Release 2.0

| Item | Value |
|---|---|
| Release | 2.0, tag `v2.0`: release 1.1's function, bit for bit, with clock gating throughout |
| Change | 130 clock gates at three levels (Canceller specification, section Clock gating): one on each memory's clock pin, opened by its accesses, 107 over register banks, opened by their loads, and the eight unit gates over control logic; each gate's reset term from a copy of the reset registered beside it |
| Built as | a new implementation from the RTL on the frozen outline, at 58% utilization of the same core |
| Power on the workload at TT | **38.3 mW** (goal at most 55 mW; release 1.1's RTL laid out again drew 74.2 mW), 21.0 mW of it the memories' stated power (estimate) |
| Commit signed off | d68d73e |
| Runs | r14-fold: the folded RTL's layout and power, the before of the record; r15-gates: the first layout, failed on slew at the memory gates; r16-candidate: the whole sign-off with the figures recorded (`runs/r16-candidate.rst`); r17-release: `make signoff` with the release bars on a clean checkout (`runs/r17-release.rst`) |
| Verdicts | r17-release: **SIGNOFF PASS** with the release bars, 29 checks passed, lock compared, record 23 of 23 equal, nothing open; r16-candidate: **SIGNOFF PASS**, 27 checks passed, figures recorded |
| Own checks after it | flow and floorplan checks, scan shift on all 12 chains, four-state reset simulation of the final netlist, Vt and leakage report, worst paths by group, hand-off figures, power table and its bad input: all passed in both runs |
| CI | `make ci` passed on d68d73e, 6 steps in 1,072 s |

Closed: the power recovery with its review cases P1 to P4 (Design review, section Power recovery). Open: nothing on
the sign-off list; `tb/pending` is empty. Unchecked: the memories' inside and capture mode timing, as in release
1.1. Seven mutants survive within the bars, the same as in release 1.1 (`runs/r16-candidate.rst`).

## Release 1.1

| Item | Value |
|---|---|
| Release | 1.1, tag `v1.1`: release 1.0 with functional ECO 1 |
| Change | a transmit sample one or two cycles after a zero replaces it, so one cycle of jitter either way on each sample keeps every read aligned (Canceller interface, section Transmit stream) |
| Built as | patches (then in `eco/`) on a copy of the RTL, model and bench, and a scripted ECO on release 1.0's routed database before fill: 190 cells added, 100 removed, none resized or moved |
| Commit signed off | 0fdc098 |
| Runs | r12-eco1: the ECO's sign-off with its figures recorded (`runs/r12-eco1.rst`); r13-release: `make signoff` with the release bars on a clean checkout, both configurations (`runs/r13-release.rst`) |
| Verdicts | r13-release: **SIGNOFF PASS** for `canceller` (29 checks passed, record 22 of 22 equal) and for `canceller_eco1` (30 passed, record 23 of 23 equal), nothing open; r12-eco1: **SIGNOFF PASS** for `canceller_eco1`, 29 passed, figures recorded |
| Own checks after it | on both layouts: flow and floorplan checks, scan shift on all 12 chains, four-state reset simulation of the final netlist, Vt and leakage report, hand-off figures: all passed |
| CI | `make ci` passed on 0fdc098, 7 steps in 701 s |
| Jitter run | `+test=jitter`: 0 misaligned reads on the patched RTL, 791 on release 1.0's RTL, which fails as it must |

Closed: the ECO for a late transmit sample, with its review cases E1 to E5 (Design review, section Functional ECO
1), the corrected note on release 1.0's late sample and the allowed transmit phases. Open: nothing on the sign-off
list of either configuration. Unchecked, as in release 1.0: the memories' inside and capture mode timing; and a
burst whose first sample lands one or two cycles after an idle zero of another grid, which the interface states as
a limit (`runs/r12-eco1.rst`).

## Release 1.0

| Item | Value |
|---|---|
| Release | 1.0, tag `v1.0` |
| Commit signed off | 12989b0 |
| Run | r11-release: `make signoff` with the release bars on a clean checkout (`runs/r11-release.rst`) |
| Verdict | **SIGNOFF PASS**, 29 checks passed, nothing open; frozen, antenna, rebuilt, levels and faults had nothing to judge |
| Own checks after it | flow and floorplan checks, scan shift on all 12 chains, four-state reset simulation of the final netlist, Vt report, worst paths by group, hand-off figures: all passed |
| CI | `make ci` passed on 12989b0, 6 steps in 467 s |

Closed: the closure on the frozen design (outline frozen in the settings and held by the floorplan check, one
default for M, the reset bypass built from kit cells in the RTL, no open rows) and the hand-off notes, views and
pictures. Open: nothing on the sign-off list. What the runs leave unchecked is listed in `runs/r10-candidate.rst`:
the memories' inside (abstract views, estimates of their timing, power and leakage), capture mode timing, and the
filter lanes' own paths in the report by group. The commits after 12989b0 change documents only: this section and
the record of r11-release.

## Targets and results

Figures come from the runs named in the column heads (records in `runs/`): release 1.0's from r10-candidate on
commit 74af055, the last commit that changes anything release 1.0's build reads, release 1.1's from r12-eco1,
the ECO's sign-off, release 2.0's from r16-candidate, release 2.1's from r18-candidate, release 2.2's from
r20-eco2, the ECO's sign-off, release 2.3's from r23-release, whose layouts are release 2.2's byte for byte, release 3.0's from r26-candidate, the whole sign-off with the figures recorded, and release 3.1's from
r32-release for `canceller`, whose layout is release 3.0's byte for byte, and r31-wide-candidate for
`canceller_wide`. Bench figures come from the run named in the row. Figures that rest on the SRAMs' abstract,
typical-only timing and power views are estimates.

| Target | Specification | Release 1.0 (r10-candidate) | Release 1.1 (r12-eco1) | Release 2.0 (r16-candidate) | Release 2.1 (r18-candidate) | Release 2.2 (r20-eco2) | Release 2.3 (r23-release) | Release 3.0 (r26-candidate) | Release 3.1, `canceller` (r32-release) | Release 3.1, `canceller_wide` (r31-wide-candidate) |
|---|---|---|---|---|---|---|---|---|---|---|
| Compute clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps | 904 ps, setup slack >= 0 | +13.2 ps (shift mode +118.1 ps) | +9.7 ps (shift mode +111.9 ps) | +26.2 ps (shift mode +186.5 ps) | +24.4 ps (shift mode +108.3 ps) | +24.4 ps (shift mode +108.3 ps) | +24.4 ps (shift mode +108.3 ps) | +27.2 ps (shift mode +119.5 ps) | release 3.0's layout byte for byte | +28.3 ps (shift mode +112.4 ps) |
| Hold at SS and FF, 10 ps | >= 0 | +39.1 ps at SS, +10.2 ps at FF | +39.1 ps at SS, +10.2 ps at FF | +26.5 ps at SS, +10.9 ps at FF | +39.5 ps at SS, +11.5 ps at FF | +39.5 ps at SS, +11.5 ps at FF | +39.5 ps at SS, +11.5 ps at FF | +29.0 ps at SS, +5.7 ps at FF | release 3.0's layout byte for byte | +35.1 ps at SS, +10.7 ps at FF |
| Ring clock, and scan shift at 100 MHz | 10 ns | met in every mode and corner | met in every mode and corner | met in every mode and corner | met in every mode and corner | met in every mode and corner | met in every mode and corner | met in every mode and corner | release 3.0's layout byte for byte | met in every mode and corner |
| Port registers against the mean clock arrival | within 30 ps | 15.4 ps (mean insertion 296 ps at SS) | 15.5 ps (mean insertion 296 ps at SS) | 9.4 ps (mean insertion 378.5 ps at SS) | 5.9 ps (mean insertion 388.7 ps at SS) | 5.9 ps (mean insertion 388.7 ps at SS) | 5.9 ps (mean insertion 388.7 ps at SS) | 8.1 ps (mean insertion 372.7 ps at SS) | release 3.0's layout byte for byte | 10.6 ps (mean insertion 329.9 ps at SS) |
| Sample interval | 18 cycles | 18 cycles (bench `+test=workload`) | 18 cycles | 18 cycles | 18 cycles | 18 cycles | 18 cycles | 18 cycles | release 3.0's layout byte for byte | 18 cycles |
| Latency, downlink in to cleaned out | at most 3 cycles | 2 cycles (bench `+test=workload`) | 2 cycles | 2 cycles | 2 cycles | 2 cycles | 2 cycles | 2 cycles | release 3.0's layout byte for byte | 2 cycles |
| Dropped samples | 0 | 0 (bench `+test=workload`) | 0 | 0 | 0 | 0 | 0 | 0 | release 3.0's layout byte for byte | 0 |
| Misaligned reads with one cycle of transmit jitter, and in the first burst after a load whose first sample is not late at phase 1 | 0 (release 1.1; first burst release 2.2) | 791 (bench `+test=jitter`, patched bench) | 0 (bench `+test=jitter`) | 0 (bench `+test=jitter`) | 0 (bench `+test=jitter`); 65 in the first burst (`+test=first_burst` on release 2.1's RTL, patched bench) | 0 in every run, `first_burst` included (bench_max_misaligned_reads 0) | 0 in every run of both configurations, `first_burst` included | 0 in every run, `first_burst` included; 65 in `first_burst` on release 2.1's RTL (`make first-burst-release-2-1`) | release 3.0's layout byte for byte | 0 in every run, `first_burst` included |
| Residual on the bench's synthetic case, before and after the first swap | | -31.4 and -58.8 dBFS (bench `+test=workload`) | -31.4 and -58.8 dBFS | -31.4 and -58.8 dBFS | -31.4 and -58.8 dBFS | -31.4 and -58.8 dBFS | -31.4 and -58.8 dBFS | -31.4 and -58.8 dBFS | release 3.0's layout byte for byte | -31.4 and -58.8 dBFS |
| SLVT share | at most 25% | 0.0% | 0.0% | 0.0% | 0.0% | 0.0% | 0.0% | 0.0% | release 3.0's layout byte for byte | 0.0% |
| RVT share | at least 30% | 99.8% (95.3% before leakage recovery) | 99.7% | 99.7% (97.7% before leakage recovery) | 99.6% (94.5% before leakage recovery) | 99.6% | 99.6% | 99.6% (95.8% before leakage recovery) | release 3.0's layout byte for byte | 99.5% (94.9% before leakage recovery) |
| TT leakage | recorded | cells 8.78 uW (9.99 uW before recovery), block with memories 0.911 mW (estimate) | cells 8.79 uW, block with memories 0.911 mW (estimate) | cells 10.84 uW, block with memories 0.913 mW (estimate) | cells 10.21 uW with the spares, block with memories 0.913 mW (estimate) | cells 10.21 uW with the spares, block with memories 0.913 mW (estimate) | cells 10.21 uW with the spares, block with memories 0.913 mW (estimate) | cells 10.02 uW with the spares (11.20 uW before recovery), block with memories 0.912 mW (estimate) | release 3.0's layout byte for byte | cells 9.92 uW with the spares (11.48 uW before recovery), block with memories 0.912 mW (estimate) |
| Static IR drop per rail | at most 3% | 1.77% VDD, 1.92% VSS (estimate) | 1.77% VDD, 1.92% VSS (estimate) | 0.62% VDD, 0.72% VSS (estimate) | 0.71% VDD, 0.79% VSS (estimate) | 0.71% VDD, 0.79% VSS (estimate) | 0.71% VDD, 0.79% VSS (estimate) | 0.61% VDD, 0.66% VSS (estimate) | release 3.0's layout byte for byte | 0.96% VDD, 0.75% VSS (estimate) |
| Outline | 2:1, long edges east and west, die at most 29,002 um2, 54% at the floorplan (58% in release 2.0) | die 120.42 x 240.84 um (29,002 um2), core 118.26 x 236.52 um, 54.0% | the same outline, held by the frozen check | the same outline, 58.2% at the floorplan | the same outline, 53.7% at the floorplan | the same outline and cells as release 2.1, held by the frozen check | as release 2.2, both DEFs byte for byte | the same outline, 53.8% at the floorplan | release 3.0's layout byte for byte | die 240.84 x 120.42 um (29,002 um2), long edges north and south, core 236.52 x 118.26 um, 53.8% at the floorplan |
| Signal layers | M1 to M7 | M2 to M7 used, supply pins on M8 | the same | the same | the same | the same | the same | the same | release 3.0's layout byte for byte | M2 to M7 used, supply pins on M8 |
| Scan | 12 chains, 11 on `clk` within one flop | 11 x 1,326 on `clk`, 290 on `ring_clk`, all shift | the same chains, all shift | 2 x 1,328 and 9 x 1,327 on `clk`, 290 on `ring_clk`, all shift | the same chains as release 2.0, all shift; spare flops on no chain | 3 x 1,328 and 8 x 1,327 on `clk` (chain 5 gains the ECO's flop), 290 on `ring_clk`, all shift | 3 x 1,328 and 8 x 1,327 on `clk` (chain 5 gains the ECO's flop), 290 on `ring_clk`, all shift | 3 x 1,328 and 8 x 1,327 on `clk`, 290 on `ring_clk`, all shift; spare flops on no chain | release 3.0's layout byte for byte | 3 x 1,328 and 8 x 1,327 on `clk`, 290 on `ring_clk`, all shift; spare flops on no chain |
| Power on the workload at TT | at most 55 mW (release 2.0) | 75.3 mW (estimate) | 75.3 mW (estimate) | 38.3 mW (estimate) | 37.6 mW (estimate) | 37.6 mW (estimate) | 37.6 mW (estimate) | 37.0 mW (estimate) | release 3.0's layout byte for byte | 36.8 mW (estimate) |
| Clock gates | throughout | 8 | 8 | 130 | 130 | 130 | 130 | 130 | release 3.0's layout byte for byte | 130 |
| Cells | about 50,000 (ceiling 100,000) | 59,164 synthesized, 68,678 placed (M = 2) | 59,714 synthesized, 68,768 placed | 70,995 synthesized, 85,161 placed | 58,116 synthesized, 75,960 placed (3,224 of them spares and their tie cells) | 75,960 placed, release 2.1's, 5 spares of them used; 58,159 in the patched RTL's synthesis, the equivalence reference | as release 2.2, both layouts byte for byte | 58,159 synthesized, 76,089 placed (3,224 of them spares and their tie cells) | release 3.0's layout byte for byte | 58,159 synthesized, 74,959 placed (3,162 of them spares and their tie cells) |
| Mutants caught, release draw | 26 of 30 over all modules and 14 of 20 in control logic | 26 of 30 and 16 of 20 | eight survivors within the bars | 26 of 30 and 17 of 20 | 27 of 30 and 16 of 20 | 26 of 30 and 16 of 20 (`canceller_eco2`) | 27 of 30 and 17 of 20; ECO 2 26 of 30 and 17 of 20 | 26 of 30 and 17 of 20, no margin (four runs) | release 3.0's layout byte for byte | 26 of 30 and 17 of 20, as `canceller` |
| Branch coverage | 90% | 99.2% | not recorded | 94.98% | 97.97% | 97.97% | 97.97% (915 of 934) | 97.97% (918 of 937) | release 3.0's layout byte for byte | 97.97% (918 of 937), as `canceller` |
| Clock buffers on `clk` and `ring_clk` | 721 (release 2.0), or the cause shown (release 3.0) | not recorded | not recorded | 705 and 16 (r25-tree) | 1,122 and 12 | 1,122 and 12 | 1,122 and 12 | 606 and 13 (cause in r25-tree) | release 3.0's layout byte for byte | 587 and 17, the large-leaf state, left to chance (r30-wide-tree) |
| Farthest row site from a spare of each kind | 11 um or less (release 3.0) | no spares | no spares | no spares | 13.7 um | 13.7 um | 13.7 um | 10.56 um | release 3.0's layout byte for byte | 10.82 um |

The cell figures are those of the Canceller specification, section Tap count: an estimate of about 50,000 placed
cells and a ceiling of twice that, which the locked limits hold as their cell count.

## Status

Release 3.1 adds the wide derivative `canceller_wide` and keeps `canceller` byte for byte as release 3.0 built it
(section Release 3.1). r31-wide-candidate signed off the derivative with its figures recorded, and r32-release
rebuilt both levels on a clean checkout of cb17620 and signed them off with the release bars. After cb17620, 9cd9fa3
drops the power unit's retimed entry from both sign-off configurations, so the RTL check is a full proof
(r33-logic), and r34-release signed both levels off again on a clean checkout of 9cd9fa3 with the release bars and
the same final DEFs. The other commits after cb17620 change documents, run records, pictures and the README only.
Nothing is open on either sign-off list, and there is no `signoff/pending` or `tb/pending`. Release 3.0 was signed
off by r27-release, and releases 1.0 to 2.3 by r11-release, r13-release, r17-release, r19-release, r21-release and
r23-release.

- The derivative's tree is in the large-leaf state because its committed files give it, not because a setting
  holds it there: two of three small changes before the tree gave about 970 buffers on `clk`, and the builder's
  slew aim, cluster size and span and load limit do not set the state (r30-wide-tree). Read a changed tree with
  `make LEVEL=canceller_wide clock-tree`.
- The derivative's farthest row site from a spare clock gate is 10.82 um, within the check's 11 um with less room
  than `canceller`'s 10.56 um, and the spare places step left 10.36 um against its 10.5 um.
- The derivative's instances must stand 259.2 um apart in the slot, so that each meets the chip's M9 grid where its
  drop was judged (Canceller integration notes, section The wide derivative). The two levels' views name the same
  macro, `canceller`, so one library holds one level's views only.
- `rtl/`, `model/`, `tb/` and `tests/cases/` carry release 3.0: release 2.1's RTL with `tx_started` in the delay
  line, line for line as release 2.2's patched RTL, and the locked bench. `make rtl-proof` proves it against release
  2.1's RTL (r24-fold).
- The clock tree's leaves are named BUFx16f (`clock_leaf_cell` in `flow/settings.tcl`). Release 2.1's 1,121
  buffers on `clk` came from the tree builder's own leaf choice, BUFx8 with half-size clusters where the rows had
  room, not from the netlist's sinks or the spares (r25-tree). The builder settles in one of two states, leaves of
  about 31 or of about 22 registers, and small changes of the placement before the tree move it; the committed
  flow gives the first, exactly, at its fixed thread count. A change before the tree can give the second (about 900
  buffers) and must be read with `make clock-tree`.
- The release draw of sign-off's mutants sits at the bar, 26 of 30 against 26, in four runs, so it has no margin.
  Survivor 2's proof stays undecided at every patience tried (up to 10), and the count rests on the bench alone
  (r24-fold).
- The twelve `scan_out` pins stand one M5 track (0.096 um) east of release 2.1's, which the pin placer chose
  within the same region; every other pin and the supply pins are release 2.1's (`runs/r26-candidate.rst`).
- The bench cannot see the reads of transmit samples 1 and 2 in the first burst's cases with one zero before it, nor
  those of older zeros, since the estimate is zero before sample max(DELAY, 5) + M; the model's tests check every
  read.
- The outlines are frozen: the floorplan takes each level's core from its settings in `flow/levels/`, and the
  floorplan check fails a netlist that no longer gives about 54% in it (58% in release 2.0, whose gated banks all
  kept a hold multiplexer).
- Spare cells: the clusters of release 2.1 (kinds, count, names), each moved up to 4 um from its 15 um grid point
  toward the slivers beside the memories (`scripts/spare_places.py`) and packed on free sites at its place after
  the clock tree (`flow/spare_packing.tcl`), FIRM from there on, all unused. `make check-spares` holds every row
  site within 11 um of a spare of each kind.
- The design uses M = 2 taps (12 coefficients), because every M from 2 to 5 synthesized above the 50,000 cells
  that the specification estimates and the smallest is nearest (`runs/s01-taps.rst`).
- The bench also runs on a copy of the RTL at another tap count (`scripts/bench_at_taps.sh M`). Release 1.0's
  eleven runs passed at M = 2, 3, 4 and 5; this was not run again for releases 1.1 to 3.0, whose jitter and
  first-burst case data is written at M = 2 only.
- The RTL check is a full proof on both levels: every register (14,907), output and macro input of the final
  netlist is proved equal to the RTL, and neither configuration lists a register as retimed (r33-logic).
- The survivors of sign-off's mutants are listed with their states in `runs/r22-bench.rst`, and release 3.0's
  draws keep them (`runs/r24-fold.rst`): the filter's `tail`, the compute reset's test-mode bypass and the row
  start's `current_buffer` are caught by named tests, and the others change no port by the specification's
  invariants, with a differential run that found no port difference (`make differential`, `make
  differential-bad`); that is an argument, not a proof. Release 2.1's `ready_port` survivor, which no state
  settled, left with release 2.1's RTL; the folded RTL's `ready_port` mutant is ECO 2's, argued.
- `restart_in_flight` and `test_mode_reset` place their stimulus with timings measured on the RTL, which the
  specification bounds only from above; a drift in the design could leave the first passing without reaching its
  case, or fail the second with no fault (`runs/r22-bench.rst`).
- The kit ships no layout for the memories. The GDS holds them as empty cells, DRC and LVS saw only their LEF
  abstracts, and the chip must merge their layouts (Canceller integration notes, section Layout view and memories).
- SRAM timing, power and leakage rest on the kit's abstract, typical-only views with a 10% derate, so the IR drop,
  power and leakage figures and the memory paths are estimates.
- Capture mode is not a sign-off mode and is not timed.

## Building and testing

The test command is `make ci`. It runs two groups of steps, each side by side. The first holds the sign-off
command's lock, design, bench, coverage and mutant checks with, beside them, the locked bench's `first_burst` run on
release 2.1's RTL from the git history (which must fail), the reference model's unit tests, the four-state reset
simulation of the RTL, and both levels' layouts to detailed placement with their flow and floorplan checks (pins,
macros, chains, layers, and a seeded bad copy that must fail). The second holds both levels' `signoff run --early`
on the placed DEF and both equivalence proofs of the placed netlists against the RTL, each with a bad copy whose
first scan flop has its scan enable tied high. Each step reports its time, and the run ends with `CI PASS` or
`CI FAIL`. `.ci/run` installs what it needs and calls it. CI clones need the history back to release 2.1 (commit
8553038).

`make signoff` rebuilds both levels from a clean checkout to GDS and the hand-off views (`make views`: LEF, Liberty
at SS and FF, netlist, SPEF at SS and FF, SDC for each mode), the two layouts side by side, then runs for each level
in turn the whole sign-off with the release bars and the project's own checks on its layout (for `canceller` also
`make released-layout`, which holds its final DEF to release 3.0's MD5), the power table (`make power-table`: power by unit, memory and kind, and each clock gate's
flops and open share, from sign-off's power of the workload run), release 3.0's RTL proof (`make rtl-proof`: against
release 2.1's RTL only `tx_started` has no partner, the RTL with it held set equals release 2.1 register by
register, what it reaches is listed, and the copy held clear must differ) and the first-burst run on release 2.1's
RTL. `make signoff SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` in place of the release bars, and
`make signoff-level LEVEL=canceller_wide` signs off one level. Every layout target takes `LEVEL` (`canceller` when
unset), and `make placement-review` judges a placed layout before the tree: density and congestion pictures,
global routing's overflow and the worst path of each group.
The own checks include the spare check (`make check-spares` and its bad input). Targets outside `make signoff`:
`make clock-tree` reads the built tree gate by gate, with `TREE_COMPARE` set to another tree's DEF to compare
(`make clock-tree-bad` shows it failing); `make hold-muxes` totals the hold multiplexers of the gated banks by bank,
gate and rule, with `HOLD_BEFORE` set to an earlier netlist to compare (`make hold-muxes-bad` shows it failing);
`make differential` runs each mutant patch of `tests/mutants/` beside the unpatched RTL under the unchanged bench
and fails on any difference at an output (`make differential-patch PATCH=...` for one, `make differential-bad`
shows it failing). `make` needs these tools on the machine:

- the `signoff` command, which is the project's sign-off;
- the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with their versions and the
  step each one runs;
- OpenROAD (pictures, Vt and leakage report, worst paths by group), Verilator 5, KLayout with its Python module, Python 3 with pytest and NumPy,
  and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `canceller` |
| `model/` | bit-exact reference model and its unit tests |
| `tb/`, `tests/cases/` | top-level bench, four-state and scan benches, macro models, generated vectors with their generator |
| `tests/mutants/` | sign-off's surviving mutants written as patches to the RTL, and the differential run's make rules |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout stages, one Tcl script each, and their settings; each level's own settings in `flow/levels/` |
| `tools/` | everything that names the team's own tools |
| `scripts/` | the project's own checks and reports (floorplan and scan, chains, spare cells and their places, clock tree by gate, Vt and leakage, worst paths by group, hand-off figures, power table, hold multiplexers, bench at another M, differential runs) |
| `signoff/` | the sign-off configurations (`canceller.toml`, `canceller_wide.toml`) and the locked limits of each level |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and a record of each run that decided something |
