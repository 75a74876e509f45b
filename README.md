# r2c: row-to-column page converter

`r2c` converts 8 KB slotted heap pages of the host database, received on a
256-bit AXI4-Stream, into 128-row columnar chunks sent on a second 256-bit
AXI4-Stream. Four walker lanes decode tuple headers, null bitmaps and
variable-length headers and extract up to eight projected columns, which a
scatter crossbar writes into skewed column buffers for the drain. It is one
flat ASAP7 block at 850 MHz with 14 SRAM macros of the current memory
release, placed four times in the storage offload controller.

![r2c after routing](runs/release_1_1.png)

The picture is the final layout of release 1.1 in run `release_1_1`, drawn
from the hand-off DEF: cells in grey, the 14 macros (page store along the
south-west, column buffers in the east), and the M7 wires in pink, which keep
out of the reserved stripes.

## Release

This is release 1.1, commit `adc1a84`. It is release 1.0 (commit `b27d6ca`)
with one functional ECO: `IRQ_STATUS` bit 2 `OVERFLOW` is set in every cycle
in which `ROWS_OVERFLOW` counts a row, and `IRQ_ENABLE` bit 2 lets it raise
`reg_irq` (Interface, Register map). No port, address or other register
changes. Release 1.0's RTL, testbench, model, constraints and flow scripts are
unchanged, so `make` still builds release 1.0's layout in `build/final`. The
ECO is the patches in `eco/`, applied to a copy under `build/eco/src`, and a
scripted stage on release 1.0's final database (`flow/eco_patch.tcl`), which
writes release 1.1's layout to `build/eco/final` and its hand-off views to
`build/eco/views`.

In a fresh clone of commit `adc1a84` with an empty build folder and an empty
home (run `release_1_1`), `make signoff` rebuilt release 1.0 to GDS and then
the ECO, and gave SIGNOFF PASS on both configurations, `signoff/r2c.toml`
(29 checks) and `signoff/r2c_eco.toml` (30 checks), with every one of
the project's own steps passing on both layouts (17 on release 1.0, 15 on the
ECO). Release 1.0's final
DEF came out byte for byte equal to that of run `release_1_0`, and its GDS
equal apart from the dates in its headers.
`signoff run signoff/r2c_eco.toml --release` then gave SIGNOFF PASS under the
release bars, with nothing pending.

`make signoff` took 49 minutes in run `release_1_1`, on a machine of 15
cores and 48 GB, with the layout stages on 8 threads (`LAYOUT_CORES`, the
default) and the sign-off command on its own default threads; release 1.0's
level took 27.4 minutes of it and the ECO's level 21.5. A CI run shared the
machine during the first 14 minutes, and release 1.0's level alone took 21.5
minutes in run `signoff_third` without it. The time of each step is written
to `build/signoff/make_signoff.txt`. Most of it is the
two complete runs of the sign-off command and the detailed routing of release
1.0, which scale with the cores, so a machine with fewer cores takes
correspondingly longer.

| Target | Limit | Release 1.1 | Run |
|---|---|---|---|
| sign-off, func and shift at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS on both configurations, release bars met | `release_1_1` |
| ECO against release 1.0's layout | ports, pins, pin order, outline, placement, clock tree, M8 and M9 kept | kept, with 15 removed gates and 2 new clock-tree sinks named and explained | `release_1_1` |
| ECO cells added, removed, moved | at most 106, 15, 0, from the patch's cones | 106, 15, 0 (none resized) | `release_1_1` |
| ECO nets rerouted | at most 237, from the patch's cones | 223 | `release_1_1` |
| outline goal, die area | at most 44,511 um2 | 44,510 um2 | `release_1_1` |
| page time, workload, 4 lanes | at most 320 cycles | 293 cycles | `test=workload` |
| line fetch, address register to window | at most 3 cycles | 3 cycles | `test=workload` |
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | 0 ps | +66.4 ps | `release_1_1` |
| hold at FF (and SS, TT), both modes | 0 ps | +11.1 ps | `release_1_1` |
| slack at the ECO's registers and scan hops | 0 ps | setup +488.9 ps, hold +19.8 ps | `release_1_1` |
| shift mode setup at SS | 0 ps | +830.8 ps | `release_1_1` |
| static IR drop per rail | at most 2% | 0.73% (5.1 mV) | `release_1_1` |
| SLVT share of instances | at most 32% | 3.7% | `release_1_1` |
| synthesized cells | about 50,000 | 54,220 (release 1.0: 53,913) | `release_1_1` |
| hold buffers in the final layout | | 2,187, 185 on scan paths | `release_1_1` |
| free M7 tracks over the block | at least a third | 1,750 of 4,004 (43.7%) | `release_1_1` |
| macros | released shapes only | 5 x 256x128, 8 x 256x64, 1 x 256x32 | `check-macros`, `check-macros-gds` |
| coverage, lines and branches | 90% | 98.9%, 99.2% | `release_1_1` |
| mutants caught | 85% of 30, 70% of 20 | 90%, 100% | `release_1_1` |
| power, workload at TT | | 81.3 mW | `release_1_1` |
| hand-off SDC read back against sign-off | record tolerance, 23.5 ps | within 2.5 ps, every mode and corner | `release_1_1` |
| timing models against the flat block | 10 ps after the clock offset | within 0.9 ps at every port | `release_1_1` |

The memories are fakeram models with a typical timing view only, so timing at
their pins, the timing models' memory paths, the power and the IR drop are
estimates.

Closed in release 1.1:

- The overflow interrupt, as an ECO on the routed database (record
  `eco_overflow_irq`). The registers that the patch changes are found by
  comparing the patched module with release 1.0's (two new, `irq_level` and
  `response_rdata[2]`), and their cones, 104 gates, are taken from the
  patched copy's netlist into release 1.0's final database by register name.
  The 15 gates that only the old cones read are removed, the new cells are
  placed with every other cell locked, the two new flops join the nearest
  leaf of the `core_clk` tree and stand in front of the nearest flop of
  chain 2, and the changed nets are routed again. The scan shift passes
  through all 16 chains of the ECO's netlist, and no wire enters the M7
  stripes.
- The ECO has its own sign-off configuration, `signoff/r2c_eco.toml`, with the
  same limits, the patched copy's RTL and testbench, the resynthesized netlist
  as the reference of the equivalence check, a frozen table against release
  1.0's final layout, and goals on the cells and nets that it changes,
  bounded from its cones before the layout stage ran.
- The new top-level run `test=irq_overflow` covers the new bit. It fails on
  release 1.0's RTL. The specification and the interface give release 1.1's
  register map beside release 1.0's.

Open items:

- Global routing of release 1.0 ends with 8 gcell edges one track over the
  routing reserve, and 10 after the repair that follows it, so detailed
  routing starts against the rule of no overflow. Each edge still has free
  tracks, and detailed routing ends with no violation. The edges lie at the
  top of the gap between the page store and the south-east columns, on the
  lanes' walk and window logic that timing-driven placement puts there. Five
  attempts (a density limit in the gap, the gap's mouth open or at 30%, router
  effort, cell padding) each did worse (record `route_third`). The ECO's
  incremental route reports no overflow of its own.
- Three mutants of sign-off's draw survive the top-level testbench in both
  releases, because no port shows them: a round-robin priority bit of a
  page-store bank (only the order of grants changes), bit 27 of the `CHUNKS`
  counter (2^27 chunks are out of reach of a run), and column macro 5's write
  enable stuck at 1 (it rewrites only the entry being read). Each is caught by
  a unit testbench, which sign-off's mutant check does not run: the page-store
  testbench's bound on grants to others, the register file's carry into every
  counter bit, and the drain path's check that every column macro write was
  granted by the crossbar.
- The views' parasitics come from the layout tool's extraction and read about
  12 ps less setup at SS than sign-off's own (`signoff_third`).
- Delay cells freed for hold repair are also taken as port buffers (476) and
  repair buffers (381); keeping them to hold repair alone made global routing
  and setup worse (record `hold_restitch`).
- The sweep of `test=irq_overflow` searches a fixed window of distances
  between the register write and the page's last beat (-26 to -12) for the
  overflow row's cycle, which lies at -19. A change of the row latency by
  more than about six cycles makes the test fail rather than follow it. The testbench's own `OVERFLOW` expectation is exact only for
  reads taken while the block is idle, as every case does.

## Building

The project needs the machine's EDA tools: the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys (for the ECO's register
comparison), Verilator, KLayout, and the
sign-off command `signoff`, which is the project's sign-off. The ASAP7 kit
comes from `$FLOW_HOME/platforms/asap7` and is copied into `build/` without
the withdrawn 256x256 macro.

| Command | Result |
|---|---|
| `make ci` | the test command: model and unit testbenches, sign-off function checks (bench, coverage, mutants), the ECO's patched model, register unit testbench and sign-off bench, synthesis, placement, placed-design, floorplan, macro, abstract, scan and four-state checks, equivalence and the early sign-off run |
| `make` | every hand-off view of both releases: release 1.0's `build/final/r2c.gds`, `build/final/r2c.v`, `build/views/r2c.lef`, `build/views/r2c_{SS,TT,FF}.lib`, `build/views/r2c_{SS,TT,FF}.spef` and `build/views/sdc/r2c_{func,shift}_{SS,TT,FF}.sdc`, and release 1.1's, the same files in `build/eco/final` and `build/eco/views` |
| `make eco-src` | the ECO's patched copy of RTL, model, testbench and cases in `build/eco/src` |
| `make eco-layout` | the ECO on release 1.0's final database, in `build/eco/final` with the renewed chain listing |
| `make synth` | `build/synth/r2c.v` |
| `make place` | the placed design in `build/layout/results` |
| `make signoff` | release 1.0 to GDS with its views, sign-off and own checks, then the same for the ECO (49 minutes in run `release_1_1`, see above) |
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
