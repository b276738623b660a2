# canceller

The canceller removes the uplink transmitter's second and third harmonics from one downlink antenna's samples in a
5G handset modem (for example a band 3 LTE uplink folding into an n78 downlink). It delays the 61.44 Msps transmit
stream to line up with the downlink, forms six Volterra basis terms mixed to the downlink carrier by two NCOs,
filters them with adaptive coefficients and subtracts the estimate from each downlink sample, two cycles after it
arrives. A square-root block-RLS solver refits the coefficients in the background from captured blocks. The block
is one flat hard macro on ASAP7 at 1105.92 MHz with seven SRAM macros, configured over the modem's register ring.

<img src="doc/layout.png" alt="Routed layout of the canceller" width="140">

The picture is the routed block, 120.4 x 240.8 um, memories in the east and west columns, the transmit and ring
pins on the west edge, the downlink pins on the east edge.

## Targets and results

Figures come from the run named in the last column (records in `runs/`). Figures that rest on the SRAMs'
abstract, typical-only timing and power views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps | 904 ps, setup slack >= 0 | +24.4 ps (shift mode +224.7 ps) | r09-signoff |
| Hold at SS and FF, 10 ps | >= 0 | +23.7 ps at SS, +10.1 ps at FF | r09-signoff |
| Ring clock, and scan shift at 100 MHz | 10 ns | met in every mode and corner | r09-signoff |
| Port registers against the mean clock arrival | within 30 ps | 9.8 ps (mean insertion 361 ps at SS) | r09-signoff |
| Sample interval | 18 cycles | 18 cycles | bench `+test=workload` |
| Latency, downlink in to cleaned out | at most 3 cycles | 2 cycles | bench `+test=workload` |
| Dropped samples | 0 | 0 | bench `+test=workload` |
| Residual on the bench's synthetic case, before and after the first swap | | -31.4 and -58.8 dBFS | bench `+test=workload` |
| SLVT share | at most 25% | 0.0% | r09-signoff |
| RVT share | at least 30% | 99.8% (94.2% before leakage recovery) | r09-signoff |
| TT leakage | recorded | cells 8.71 uW (10.46 uW before recovery), block with memories 0.911 mW (estimate) | r09-signoff |
| Static IR drop per rail | at most 3% | 1.76% VDD, 1.91% VSS (estimate) | r09-signoff |
| Outline | 2:1, long edges east and west, 54% at the floorplan | die 120.42 x 240.84 um, core 118.26 x 236.52 um, 54.1% | r07-grid |
| Signal layers | M1 to M7 | M2 to M7 used, supply pins on M8 | r09-signoff |
| Scan | 12 chains, 11 on `clk` within one flop | 11 x 1,326 on `clk`, 290 on `ring_clk`, all shift | `make scan-shift` |
| Cells | about 50,000 | 59,454 synthesized, 69,155 placed (M = 2, the nearest M) | s01-taps, r09-signoff |

## Status

The whole sign-off run r09-signoff, on the committed RTL, constraints and flow, gave **SIGNOFF PASS** (28 checks
passed; frozen, antenna, rebuilt, levels, faults and record had nothing to judge), and the project's own checks
passed after it: the flow and floorplan checks, the scan shift through all twelve chains, the four-state reset
simulation of the final netlist, and the Vt report. Its figures stand in `runs/signoff.csv`.

- After r09-signoff the bench changed twice: its reset pulses moved from the plan's 40 ns to the specified 50 ns,
  and its swap windows now follow the vector files, so that every run also passes at M = 3 to 5. The bench,
  coverage and mutant checks ran again in CI on the final bench, and so did gate simulation on the synthesized and
  final netlists (`--only bench,gatesim`), and all passed.
- The RTL is frozen from this state on. A later change needs a reason from a report, a review or a failing test.
- The design uses M = 2 taps (12 coefficients), because every M from 2 to 5 synthesized above the 50,000 cells
  that the specification estimates and the smallest is nearest (`runs/s01-taps.rst`).
- The locked limits plan 100,000 cells, twice the specification's estimate, so the size check allows up to
  150,000 synthesized cells. We keep the limits as locked, list this in `signoff/pending` and report the
  specification's figure here.
- The bench also runs on a copy of the RTL at another tap count (`scripts/bench_at_taps.sh M`), and all eleven
  runs pass at M = 2, 3, 4 and 5.
- The compute reset's test-mode bypass gate is rebuilt by the scan swap stage, because synthesis wrote it with a
  redundant term that case analysis cannot close (`runs/r07-grid.rst`). Equivalence of the placed netlist with the
  RTL is proved after that stage.
- SRAM timing, power and leakage rest on the kit's abstract, typical-only views with a 10% derate, so the IR drop,
  power and leakage figures and the memory paths are estimates.

## Building and testing

The test command is `make ci`. It runs the sign-off command on the lock, design, bench, coverage and mutants, the
reference model's unit tests, the four-state reset simulation, the flow through global placement and scan
stitching with its checks (floorplan, pins, macros, chains, layers, and a seeded bad copy that must fail),
`signoff run --early` on the placed DEF, and the equivalence proof of the placed netlist against the RTL. It ends
with a line `N passed, N failed`. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds everything from a clean checkout to GDS and the hand-off views (`make views`: LEF, Liberty
at SS and FF, netlist, SPEF, SDC), runs the whole sign-off and the project's own checks. `make` needs these tools
on the machine:

- the `signoff` command, which is the project's sign-off;
- the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with their versions and the
  step each one runs;
- OpenROAD (pictures, Vt and leakage report), Verilator 5, KLayout with its Python module, Python 3 with pytest,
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
| `scripts/` | the project's own checks (floorplan and scan, chains, Vt and leakage, bench at another M) |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and a record of each run that decided something |
