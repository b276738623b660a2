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

Figures come from the run named in the last column (records in `runs/`). r10-candidate ran on commit 74af055,
the last commit that changes anything the build reads. Figures that rest on the SRAMs' abstract, typical-only
timing and power views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps | 904 ps, setup slack >= 0 | +13.2 ps (shift mode +118.1 ps) | r10-candidate |
| Hold at SS and FF, 10 ps | >= 0 | +39.1 ps at SS, +10.2 ps at FF | r10-candidate |
| Ring clock, and scan shift at 100 MHz | 10 ns | met in every mode and corner | r10-candidate |
| Port registers against the mean clock arrival | within 30 ps | 15.4 ps (mean insertion 296 ps at SS) | r10-candidate |
| Sample interval | 18 cycles | 18 cycles | bench `+test=workload` |
| Latency, downlink in to cleaned out | at most 3 cycles | 2 cycles | bench `+test=workload` |
| Dropped samples | 0 | 0 | bench `+test=workload` |
| Residual on the bench's synthetic case, before and after the first swap | | -31.4 and -58.8 dBFS | bench `+test=workload` |
| SLVT share | at most 25% | 0.0% | r10-candidate |
| RVT share | at least 30% | 99.8% (95.3% before leakage recovery) | r10-candidate |
| TT leakage | recorded | cells 8.78 uW (9.99 uW before recovery), block with memories 0.911 mW (estimate) | r10-candidate |
| Static IR drop per rail | at most 3% | 1.77% VDD, 1.92% VSS (estimate) | r10-candidate |
| Outline | 2:1, long edges east and west, 54% at the floorplan, die at most 29,002 um2 | die 120.42 x 240.84 um (29,002 um2), core 118.26 x 236.52 um, 54.0% | r10-candidate |
| Signal layers | M1 to M7 | M2 to M7 used, supply pins on M8 | r10-candidate |
| Scan | 12 chains, 11 on `clk` within one flop | 11 x 1,326 on `clk`, 290 on `ring_clk`, all shift | r10-candidate |
| Cells | about 50,000 (ceiling 100,000) | 59,164 synthesized, 68,678 placed (M = 2) | r10-candidate |

The cell figures are those of the Canceller specification, section Tap count: an estimate of about 50,000 placed
cells and a ceiling of twice that, which the locked limits hold as their cell count.

## Status

The release candidate r10-candidate ran `make signoff` on a clean checkout and gave **SIGNOFF PASS** (27 checks
passed; frozen, antenna, rebuilt, levels, faults and record had nothing to judge, and the lock had no reference in
that checkout). The release run r11-release repeated it on 12989b0 with the release bars and the lock compared,
and passed with the same layout byte for byte. The project's own checks passed after it: the flow and floorplan checks, the scan shift through all
twelve chains, the four-state reset simulation of the final netlist, the Vt report, the worst paths by group and
the hand-off figures. Its figures stand in `runs/signoff.csv`. No item is open, and there is no `signoff/pending`.

- The RTL was frozen at r09-signoff. One change followed: a review of the flow found that the scan swap stage
  rebuilt the compute reset synchronizer's test-mode bypass, which synthesis had written with a redundant term, so
  the laid-out netlist was not the one synthesis wrote. The bypass is now an inverter and an AOI22 of the kit,
  instantiated in `reset_sync` as `clock_gate` holds its cell, and the stage no longer edits it. Sign-off's
  crossing check, equivalence of the placed netlist with the RTL, the four-state reset simulation and the bench
  passed on it (`runs/r10-candidate.rst`).
- The outline is frozen: the floorplan takes the core from `flow/settings.tcl`, and the floorplan check fails a
  netlist that no longer gives about 54% in it.
- The design uses M = 2 taps (12 coefficients), because every M from 2 to 5 synthesized above the 50,000 cells
  that the specification estimates and the smallest is nearest (`runs/s01-taps.rst`).
- The bench also runs on a copy of the RTL at another tap count (`scripts/bench_at_taps.sh M`), and all eleven
  runs pass at M = 2, 3, 4 and 5.
- The RTL check pairs one bit of the power unit's carry-save stage by function only, so the stage is listed for it
  in `signoff/canceller.toml`, and two of its 45,456 compare points rest on random runs.
- The kit ships no layout for the memories. The GDS holds them as empty cells, DRC and LVS saw only their LEF
  abstracts, and the chip must merge their layouts (Canceller integration notes, section Layout view and memories).
- SRAM timing, power and leakage rest on the kit's abstract, typical-only views with a 10% derate, so the IR drop,
  power and leakage figures and the memory paths are estimates.
- Capture mode is not a sign-off mode and is not timed.

## Building and testing

The test command is `make ci`. It runs the sign-off command on the lock, design, bench, coverage and mutants, the
reference model's unit tests, the four-state reset simulation, the flow through global placement and scan
stitching with its checks (floorplan, pins, macros, chains, layers, and a seeded bad copy that must fail),
`signoff run --early` on the placed DEF, and the equivalence proof of the placed netlist against the RTL. It ends
with a line `N passed, N failed`. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds everything from a clean checkout to GDS and the hand-off views (`make views`: LEF, Liberty
at SS and FF, netlist, SPEF at SS and FF, SDC for each mode), runs the whole sign-off with the release bars and the
project's own checks. `make signoff SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` in place of
the release bars. `make` needs these tools on the machine:

- the `signoff` command, which is the project's sign-off;
- the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with their versions and the
  step each one runs;
- OpenROAD (pictures, Vt and leakage report, worst paths by group), Verilator 5, KLayout with its Python module, Python 3 with pytest,
  and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `canceller` |
| `model/` | bit-exact reference model and its unit tests |
| `tb/`, `tests/cases/` | top-level bench, four-state and scan benches, macro models, generated vectors with their generator |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout stages, one Tcl script each, and their settings |
| `tools/` | everything that names the team's own tools |
| `scripts/` | the project's own checks and reports (floorplan and scan, chains, Vt and leakage, worst paths by group, hand-off figures, bench at another M) |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and a record of each run that decided something |
