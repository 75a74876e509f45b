# r2c: row-to-column page converter

`r2c` converts 8 KB slotted heap pages of the host database, received on a
256-bit AXI4-Stream, into 128-row columnar chunks sent on a second 256-bit
AXI4-Stream. Four walker lanes decode tuple headers, null bitmaps and
variable-length headers and extract up to eight projected columns, which a
scatter crossbar writes into skewed column buffers for the drain. It is one
flat ASAP7 block at 850 MHz with 14 SRAM macros of the current memory
release, placed four times in the storage offload controller.

![r2c after routing](runs/signoff_third.png)

The picture is the final layout of run `signoff_third`, drawn from the
hand-off DEF: cells in grey, the 14 macros (page store along the south-west,
column buffers in the east), and the M7 wires in pink, which keep out of the
reserved stripes.

## Release

This is release 1.0, commit `b27d6ca`. In a fresh clone of that commit with
an empty build folder, `make` built every view, `make signoff` passed with
SIGNOFF PASS (29 checks) and every one of the project's own 17 steps, and
`signoff run signoff/r2c.toml --release` gave SIGNOFF PASS under the release bars, with no
item on the pending list
(run `release_1_0`). Its figures equal those of run `signoff_third`, which
renewed `runs/signoff.csv` from a fresh clone of `47450aa`, and the table
names that run. The RTL was frozen at commit `d1fc696`, with 8,194 um2 of
standard cells and 12,991 um2 of macros after synthesis, which fix the 3:2
outline at a die of 258.39 x 172.26 um and a core of 256.23 x 170.10 um.
Bench figures are the sign-off command's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sign-off, func and shift at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 29 checks, release bars met | `release_1_0` |
| outline goal, die area | at most 44,511 um2 | 44,510 um2 | `signoff_third` |
| page time, workload, 4 lanes | at most 320 cycles | 293 cycles | `test=workload` |
| line fetch, address register to window | at most 3 cycles | 3 cycles | `test=workload` |
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | 0 ps | +66.2 ps | `signoff_third` |
| hold at FF (and SS, TT), both modes | 0 ps | +11.1 ps | `signoff_third` |
| shift mode setup at SS | 0 ps | +830.9 ps | `signoff_third` |
| static IR drop per rail | at most 2% | 0.73% (5.1 mV) | `signoff_third` |
| SLVT share of instances | at most 32% | 3.6% | `signoff_third` |
| utilization at the floorplan | 52% | 51.8% | `signoff_third` |
| synthesized cells | about 50,000 | 53,913 (44,889 at 3 lanes) | `lanes_trial`, `signoff_third` |
| hold buffers in the final layout | | 2,187, 185 on scan paths (10,142 before) | `signoff_third`, `hold_restitch` |
| free M7 tracks over the block | at least a third | 1,750 of 4,004 (43.7%) | `signoff_third` |
| macros | released shapes only | 5 x 256x128, 8 x 256x64, 1 x 256x32 | `check-macros`, `check-macros-gds` |
| coverage, lines and branches | 90% | 98.9%, 99.2% | `signoff_third` |
| mutants caught | 85% of 30, 70% of 20 | 90%, 100% | `signoff_third` |
| power, workload at TT | | 81.3 mW | `signoff_third` |
| hand-off SDC read back against sign-off | record tolerance, 23.5 ps | within 3.2 ps, every mode and corner | `signoff_third` |
| timing models against the flat block | 10 ps after the clock offset | within 0.9 ps at every port | `signoff_third` |

The memories are fakeram models with a typical timing view only, so timing at
their pins, the timing models' memory paths, the power and the IR drop are
estimates.

Closed in this release:

- Hold is repaired at its cause. The scan chains are stitched again by clock
  leaf after the tree, and the extra repair margin is kept to the memories,
  which took the hold buffers from 10,142 to 2,187 and the cells apart from
  taps, fill and decap from 72,020 to 63,307 (record `hold_restitch`).
- The run records name the worst setup and hold paths and what dominates
  them (record `signoff_third`).
- The hand-off views pass from a clean build: plain SDC for each mode and
  corner, read back against sign-off; a timing model for each corner,
  compared with the flat block; an abstract that reads over the kit's
  technology LEF with every port on its edge and layer and the M7 stripes
  free; GDS and netlist with released memory shapes only. The integration
  notes give pins, M7, supplies and IR budget, clock latency, resets, scan
  chains, banking and the estimates.

Open items:

- Global routing ends with 8 gcell edges one track over the routing reserve,
  and 10 after the repair that follows it, so detailed routing starts against
  the rule of no overflow. Each edge still has free tracks, and detailed
  routing ends with no violation. The edges lie at the top of the gap between
  the page store and the south-east columns, on the lanes' walk and window
  logic that timing-driven placement puts there. Five attempts (a density
  limit in the gap, the gap's mouth open or at 30%, router effort, cell
  padding) each did worse (record `route_third`).
- Three mutants of sign-off's draw survive the top-level testbench, because
  no port shows them: a round-robin priority bit of a page-store bank (only
  the order of grants changes), bit 27 of the `CHUNKS` counter (2^27 chunks
  are out of reach of a run), and column macro 5's write enable stuck at 1
  (it rewrites only the entry being read). Each is caught by a unit
  testbench, which sign-off's mutant check does not run: the page-store
  testbench's bound on grants to others, the register file's carry into every
  counter bit, and the drain path's check that every column macro write was
  granted by the crossbar.
- The views' parasitics come from the layout tool's extraction and read
  12.4 ps less setup at SS than sign-off's own (`signoff_third`).
- Delay cells freed for hold repair are also taken as port buffers (476) and
  repair buffers (381); keeping them to hold repair alone made global routing
  and setup worse (record `hold_restitch`).

## Building

The project needs the machine's EDA tools: the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, KLayout, and the
sign-off command `signoff`, which is the project's sign-off. The ASAP7 kit
comes from `$FLOW_HOME/platforms/asap7` and is copied into `build/` without
the withdrawn 256x256 macro.

| Command | Result |
|---|---|
| `make ci` | the test command: model and unit testbenches, sign-off function checks (bench, coverage, mutants), synthesis, placement, placed-design, floorplan, macro, abstract, scan and four-state checks, equivalence and the early sign-off run |
| `make` | every hand-off view: `build/final/r2c.gds`, `build/final/r2c.v`, `build/views/r2c.lef`, `build/views/r2c_{SS,TT,FF}.lib`, `build/views/r2c_{SS,TT,FF}.spef` and `build/views/sdc/r2c_{func,shift}_{SS,TT,FF}.sdc` |
| `make synth` | `build/synth/r2c.v` |
| `make place` | the placed design in `build/layout/results` |
| `make signoff` | every stage to GDS, the ECO and the views, then the whole sign-off and the project's own checks (about 22 minutes) |
| `make integration-tables INTEGRATION_RUN=NAME` | the generated tables of the integration notes from a run's views and report |
| `tb/run_bench.sh` | the testbench runs in Verilator |
| `python3 model/gen_cases.py` | regenerates the testbench cases in `tests/cases` |

## Documents

- Row-to-column page converter specification, with the floorplan and clocking (`doc/spec.rst`)
- Interface: ports, registers and handshakes (`doc/interface.rst`)
- Integration notes: views, pins, M7, supplies, clocks, resets, scan and the page-store banking (`doc/integration.rst`)
- Floorplan, as built (`doc/floorplan.rst`)
- Design review of the plan (`doc/design_review.rst`)
- Runs: the table of runs, with a record of each run that decided something (`runs/README.rst`)
- Tools: versions and which tool runs each step (`tools/README.rst`)
