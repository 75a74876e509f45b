# r2c: row-to-column page converter

`r2c` converts 8 KB slotted heap pages of the host database, received on a
256-bit AXI4-Stream, into 128-row columnar chunks sent on a second 256-bit
AXI4-Stream. Four walker lanes decode tuple headers, null bitmaps and
variable-length headers and extract up to eight projected columns, which a
scatter crossbar writes into skewed column buffers for the drain. It is one
flat ASAP7 block at 850 MHz with 14 SRAM macros of the current memory
release, placed four times in the storage offload controller. Two further
implementations of the same function drop into the same outline with the same
pins: the grade `r2c_1g` runs `core_clk` at 1 GHz, and the spare-cell base
`r2c_spare` runs at 850 MHz with clusters of spare cells, so that a fix after
tape-out can be made in metal alone. From release 1.3 on, the base is the 850
MHz layout offered for tape-out.

![the spare-cell base after routing](runs/signoff_spare.png)

The picture is the final layout of the spare-cell base in run
`signoff_spare`, drawn from its hand-off DEF: cells in grey, the 14 macros
(page store along the south-west, column buffers in the east), and the M7
wires in pink, which keep out of the reserved stripes.

## Release

This is release 1.3, commit `31d5f55`. It is release 1.2 with a fourth
level, the spare-cell base `r2c_spare`: release 1.1's RTL synthesized at
1.176 ns (its netlist is byte for byte the ECO's reference netlist, sha256
`f64f18e15998`), laid out on its own in `build/spare` in the release's
outline, with the same pins in the same order on the same edges and layers,
the same 14 macros, M7 reserve, supply layers, scan chains and modes, and 24
clusters of spare cells (696 spares and 24 tie cells) placed by the plan in
the floorplan document (section Spare cells). Its settings are
`flow/config_spare.mk`, and its sign-off configuration
`signoff/r2c_spare.toml` takes the specification's `signoff/r2c.limits.toml`
with release 1.1's macros, modes, crossings and allowances. The spares carry
no function until a change connects them; `build/spare/views/r2c_spares.txt`
lists them, and the integration notes give the layers that a metal-only
change may touch. Releases 1.0, 1.1 and 1.2 are unchanged: `make` and `make
signoff` still build them, and their final DEFs are byte for byte those of
runs `release_1_0`, `release_1_1` and `signoff_1g`.

In a fresh clone of commit `31d5f55` with an empty build folder and an empty
home (run `release_1_3`, record `runs/release_1_3.rst`), `make` built every
hand-off view of the four levels in 21.9 minutes, and `make signoff` rebuilt
nothing and gave SIGNOFF PASS on all four configurations,
`signoff/r2c.toml`, `signoff/r2c_eco.toml`, `signoff/r2c_1g.toml` and
`signoff/r2c_spare.toml`, with all 75 of the project's own steps passing (17
on release 1.0, 15 on the ECO, 19 on the grade, 24 on the base) and each
record held. It took 53.4 minutes on a machine of 15 cores and 48 GB, with the
layout stages on 8 threads (`LAYOUT_CORES`, the default) and the sign-off
command on its own default threads. The four final DEFs came out byte for
byte equal to those of runs `release_1_0`, `release_1_1`, `signoff_1g` and
`signoff_spare`. `signoff run signoff/r2c_spare.toml --release` then gave
SIGNOFF PASS under the release bars, with nothing pending (12.5 minutes). No
copy of the locked specification lay beside that clone, so sign-off's lock
check did not apply there; CI of the same commit ran it and passed all 45
steps in 13.7 minutes.

Release 1.2 (commit `d77bdba`) is release 1.1 (commit
`adc1a84`) with a second implementation, the 1 GHz grade `r2c_1g`: release
1.1's RTL, cycle latencies and page rate with `core_clk` at 1.000 ns, laid
out on its own in `build/1g` in the same outline, with the same pins in the
same order on the same edges and layers, the same 14 macros, M7 reserve,
supply layers, scan chains and modes. Its limits are the specification's
`signoff/r2c_1g.limits.toml`, its constraints `constraints/r2c_1g`, its
settings `flow/config_1g.mk` and its sign-off configuration
`signoff/r2c_1g.toml`. Releases 1.0 and 1.1 are unchanged: `make` and `make
signoff` still build them as before, and release 1.0's final DEF is byte for
byte that of run `release_1_0`.

Release 1.1 is release 1.0 (commit `b27d6ca`) with one functional ECO:
`IRQ_STATUS` bit 2 `OVERFLOW` is set in every cycle in which `ROWS_OVERFLOW`
counts a row, and `IRQ_ENABLE` bit 2 lets it raise `reg_irq` (Interface,
Register map). The ECO is the patches in `eco/`, applied to a copy under
`build/eco/src`, and a scripted stage on release 1.0's final database
(`flow/eco_patch.tcl`), which writes release 1.1's layout to
`build/eco/final` and its hand-off views to `build/eco/views`. The grade
takes its RTL from the same copy.

In release 1.2's run, in a fresh clone of commit `d77bdba` with an empty
build folder and an empty home (run `release_1_2`, record
`runs/release_1_2.rst`), `make` built every
hand-off view of the three levels in 18.7 minutes, and `make signoff` rebuilt
nothing and gave SIGNOFF PASS on all three configurations,
`signoff/r2c.toml` (29 checks), `signoff/r2c_eco.toml` (30) and
`signoff/r2c_1g.toml` (29), with every one of the project's own steps passing
(17 on release 1.0, 15 on the ECO, 19 on the grade) and each record held.
Release 1.0's final DEF came out byte for byte equal to that of run
`release_1_0`, release 1.1's to that of `release_1_1`, and the grade's to that
of `signoff_1g`. `signoff run signoff/r2c_1g.toml --release` then gave SIGNOFF PASS
under the release bars, with nothing pending (16.8 minutes).

`make signoff` took 49.0 minutes in run `release_1_2`, on a machine of 15
cores and 48 GB, with the layout stages on 8 threads (`LAYOUT_CORES`, the
default) and the sign-off command on its own default threads: 14.5 minutes
for release 1.0, 14.8 for the ECO and 19.7 for the grade, most of each in
the sign-off command. `make` took 18.7 minutes before it, while a CI run of
the same commit shared the machine for 17 of them. The time of each step is
written to `build/signoff/make_signoff.txt`.

![the 1 GHz grade after routing](runs/signoff_1g.png)

The picture is the grade's final layout in run `signoff_1g`, drawn from its
hand-off DEF: the same outline, macros, pins and stripes as release 1.1.

![the spare clusters of the base](runs/signoff_spare_cells.png)

The second picture marks the base's 24 spare clusters in run `signoff_spare`
(hatched squares around each cluster's cells, drawn with the macros; two pairs
of clusters share a point).

Each implementation against its targets. Release 1.1's figures are of run
`release_1_1`, the grade's of run `signoff_1g` (record `runs/signoff_1g.rst`)
and the base's of run `signoff_spare` (record `runs/signoff_spare.rst`).

| Target | Limit | Release 1.1, 850 MHz | Grade `r2c_1g`, 1 GHz | Base `r2c_spare`, 850 MHz |
|---|---|---|---|---|
| sign-off, func and shift at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS on both configurations, release bars met | SIGNOFF PASS, 29 checks, record held | SIGNOFF PASS, 28 checks, recorded |
| ECO against release 1.0's layout | ports, pins, pin order, outline, placement, clock tree, M8 and M9 kept | kept, with 15 removed gates and 2 new clock-tree sinks named and explained | n/a (own layout) | n/a (own layout) |
| ECO cells added, removed, moved | at most 106, 15, 0, from the patch's cones | 106, 15, 0 (none resized) | n/a | n/a |
| ECO nets rerouted | at most 237, from the patch's cones | 223 | n/a | n/a |
| drop-in: abstract against release 1.1's | same size, pins, order, sides, layers, positions | (the reference) | equal, 635 pins (`grade-check-dropin`) | equal, 635 pins (`spare-check-dropin`) |
| outline goal, die area | at most 44,511 um2 | 44,510 um2 | 44,510 um2 | 44,510 um2 |
| page time, workload, 4 lanes | at most 320 cycles | 293 cycles | 293 cycles | 293 cycles |
| line fetch, address register to window | at most 3 cycles | 3 cycles | 3 cycles | 3 cycles |
| core_clk period | 1.176 ns; grade 1.000 ns | 1.176 ns | 1.000 ns | 1.176 ns |
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | 0 ps | +66.4 ps | +40.9 ps | +86.0 ps |
| hold at FF (and SS, TT), both modes | 0 ps | +11.1 ps | +8.2 ps | +2.8 ps |
| slack at the ECO's registers and scan hops | 0 ps | setup +488.9 ps, hold +19.8 ps | n/a | n/a |
| shift mode setup at SS | 0 ps | +830.8 ps | +580.8 ps | +741.5 ps |
| global route, gcell edges over the reserve before detailed routing | none | 10 (release 1.0's route) | none (fresh route: 11) | none (fresh route: 2) |
| static IR drop per rail | at most 2% | 0.73% (5.1 mV) | 0.85% (6.0 mV) | 0.73% (5.1 mV) |
| SLVT share of instances | at most 32% | 3.7% | 2.7% | 2.8% |
| synthesized cells | about 50,000 | 54,220 (release 1.0: 53,913) | 54,832 | 54,220 |
| hold buffers in the final layout | | 2,187, 185 on scan paths | 2,938, 313 on scan paths | 3,198, 285 on scan paths |
| free M7 tracks over the block | at least a third | 1,750 of 4,004 (43.7%) | 1,591 of 4,004 (39.7%) | 1,686 of 4,004 (42.1%) |
| macros | released shapes only | 5 x 256x128, 8 x 256x64, 1 x 256x32 | the same | the same |
| coverage, lines and branches | 90% | 98.9%, 99.2% | 98.9%, 99.2% | 98.9%, 99.2% |
| mutants caught | 85% of 30, 70% of 20 | 90%, 100% | 90%, 100% | 90%, 100% |
| power, workload at TT | | 81.3 mW | 95.0 mW | 81.5 mW |
| spares' power at TT | | n/a | n/a | leakage 0.07 uW (0.20% of the cells'), clock 28.5 uW |
| spare plan met (`spare-check-spares`) | counts by type and region, ties, open outputs, clocks, no chain, same from placement | n/a | n/a | 696 spares and 24 ties as planned, all checks pass |
| spare plan sufficient (mapping trial) | release 1.1's change from spares in reach | n/a | n/a | 91 gates and 2 flops on 8 clusters, no function short |
| spare share | | n/a | n/a | 720 of 61,507 placed instances (1.17%), 77.7 um2 of cell area (0.77%), utilization 53.5% (53.3% without) |
| hand-off SDC read back against sign-off | record tolerance | within 2.5 ps, every mode and corner | within 2.8 ps, every mode and corner | within 2.0 ps, every mode and corner |
| timing models against the flat block | 10 ps after the clock offset | within 0.9 ps at every port | within 0.6 ps at every port | within 0.9 ps at every port |

The memories are fakeram models with a typical timing view only, so timing at
their pins, the timing models' memory paths, the power and the IR drop are
estimates.

Closed in release 1.3:

- The spare-cell base `r2c_spare`, signed off in `func` and `shift` at SS, TT
  and FF with nothing pending, in release 1.1's outline and pins. Its spare
  plan (the floorplan document, section Spare cells) derives the mix from
  release 1.1's change mapped onto the spare functions (91 gates, 2 flops), a
  cluster of a quarter of it with two XOR gates for control fixes, a reach of
  65 um from the slack that change had, a grid of clusters over the core and
  enough clusters in the register file for a whole change within reach of each
  of its registers (record `spare_plan`). The plan was reviewed on its own;
  its 16 rows stand in the design review with the test or run that covers each.
- Spares are created after global placement with one tie cell a cluster,
  outputs open, set dont-touch (the flops only once the clock tree is built,
  which they join as sinks), fixed after legalization and kept off the chains.
  `spare-check-spares` holds the final DEF and netlist to the plan, and fails on
  a DEF with one spare's output connected and on one with a spare missing
  (`spare-check-spares-selftest`).
- The first layouts set the base's repair margin at 15 ps, which ends global
  routing with no edge over the reserve and setup at +86.0 ps; the grade's 25
  ps left two edges (record `spare_first`, router excerpts in
  `tools/logs/route_spare.txt`).
- The mapping trial, the first stage of a metal-only change flow, puts release
  1.1's change on the base's spares with no function short (record
  `spare_map`), and the spare list view is generated from the final DEF.
- `make signoff` runs the four levels, `make` builds every level's views, and
  CI runs the base's synthesis, placement, placed-design, floorplan and spare
  checks with the spare check's failing inputs and its early sign-off.

Closed in release 1.2:

- The 1 GHz grade `r2c_1g`, signed off in `func` and `shift` at SS, TT and FF
  with nothing pending, in release 1.1's outline and pins. A trial of
  synthesis and placement at 1 GHz read the worst 50 paths and wrote the plan
  (record `grade_trial`): one path failed by 3.4 ps at placement, and 47 of
  the 50 lay in the lanes' walk recurrence, so the grade keeps the release's RTL and macro
  placement and is synthesized at its own period, with a repair margin of 25
  ps after the tree and after global routing. Its first global route left 38
  gcell edges one track over the reserve where only M6 crosses the macros;
  routability-driven placement at 80% of capacity and global routing by
  congestion alone took that to none before detailed routing (record
  `route_1g_first`). No macro moved, so the floorplan needed no new review.
- The grade takes the release's outline and pins from its placed DEF, and a
  new check, `grade-check-dropin`, holds its abstract to release 1.1's in
  size, pin names, order, sides, layers and positions; it fails on a pin
  moved by one track (`check-dropin-selftest`, in CI).
- Every own step of release 1.0's sign-off runs on the grade too, with the
  drop-in check: `make signoff` runs the three levels, and `SIGNOFF_LEVELS`
  picks one. CI runs the grade's lock and bench check, its synthesis,
  placement, placed-design and floorplan checks and its early sign-off.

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

- Global routing of release 1.0 (and so of release 1.1, whose ECO starts from
  it) ends with 8 gcell edges one track over the
  routing reserve, and 10 after the repair that follows it, so detailed
  routing starts against the rule of no overflow. Each edge still has free
  tracks, and detailed routing ends with no violation. The edges lie at the
  top of the gap between the page store and the south-east columns, on the
  lanes' walk and window logic that timing-driven placement puts there. Five
  attempts (a density limit in the gap, the gap's mouth open or at 30%, router
  effort, cell padding) each did worse (record `route_third`). The ECO's
  incremental route reports no overflow of its own.
- The grade's global route is judged by the router's own messages: its first
  route ends with 2 gcell edges one track over the reserve (both at the
  variable-length macro's pin edge), the route after the repair of slew and
  capacitance with the same 2, and the last incremental route, after timing
  repair and power recovery, stores no congestion marker (router log
  excerpts in `tools/logs/route_1g_first.txt`). A fresh global route of the final global-route database in a
  session of its own, without timing, found 11 edges over the reserve, so the
  figure of none holds for the routes that detailed routing took, not for
  every route of that placement. Detailed routing ended with no violation.
- The grade's chunk output budget in its limits is 550 ps, 1.5 ps over the
  share of the period rounded to the tighter picosecond (549 ps). It is the
  tighter of the two, so the grade meets the share too.
- Three mutants of sign-off's draw survive the top-level testbench in every
  level (release 1.0, release 1.1, the grade and the base), because no port shows them: a round-robin priority bit of a
  page-store bank (only the order of grants changes), bit 27 of the `CHUNKS`
  counter (2^27 chunks are out of reach of a run), and column macro 5's write
  enable stuck at 1 (it rewrites only the entry being read). Each is caught by
  a unit testbench, which sign-off's mutant check does not run: the page-store
  testbench's bound on grants to others, the register file's carry into every
  counter bit, and the drain path's check that every column macro write was
  granted by the crossbar.
- The base's global-route stage ends with no edge over the reserve, but a
  fresh global route of the database that detailed routing starts from finds
  2 gcell edges one track over it: over the low macro of the odd page-store
  bank and in its channel, where an M8 stripe's via stacks leave M6, the only
  horizontal layer over the macro, two tracks. More congestion rounds and a
  density limit under the stripe moved the edges but did not remove them
  (record `spare_first`). Detailed routing ended with no violation.
- The base's hold slack at FF is +2.8 ps, on `scan_in[15]` into the register
  port's last chain, against +11.1 ps in release 1.1: the repair margin swapped
  cells to faster Vts, and the base has 3,198 hold buffers against 2,187.
- The spare plan's limits, from its review (design review rows S2 to S7, S10,
  S14, S16): only one cluster, a quarter of release 1.1's change, is in reach
  of some registers outside the register file; the lane walk recurrence cannot
  take a spare in series; the mix has no buffer or delay cell; one flop a
  cluster and one `reg_clk` spare flop in all; spares are not tested by scan;
  one shared tie net a cluster, which a change reroutes in metal to free an
  input. No change has yet been routed or timed on the spares, so the reach
  rests on the derivation, and the mapping trial's lengths run between
  instance origins.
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
| `make ci` | the test command: model and unit testbenches, sign-off function checks (bench, coverage, mutants), the ECO's patched model, register unit testbench and sign-off bench, the grade's lock and bench check, synthesis, placement, placed-design, floorplan, macro, abstract, drop-in, scan and four-state checks, equivalence and the early sign-off run, for release 1.0, for the grade and for the spare-cell base, with the base's spare check on its placement and the check's two failing inputs (each level's layout after placement, its views and its whole sign-off are left to `make signoff`) |
| `make` | every hand-off view of the four levels: release 1.0's `build/final/r2c.gds`, `build/final/r2c.v`, `build/views/r2c.lef`, `build/views/r2c_{SS,TT,FF}.lib`, `build/views/r2c_{SS,TT,FF}.spef` and `build/views/sdc/r2c_{func,shift}_{SS,TT,FF}.sdc`, release 1.1's, the same files in `build/eco/final` and `build/eco/views`, the 1 GHz grade's, the same files in `build/1g/final` and `build/1g/views`, and the spare-cell base's, the same files in `build/spare/final` and `build/spare/views` with the spare list `build/spare/views/r2c_spares.txt` |
| `make eco-src` | the ECO's patched copy of RTL, model, testbench and cases in `build/eco/src` |
| `make eco-layout` | the ECO on release 1.0's final database, in `build/eco/final` with the renewed chain listing |
| `make grade-src`, `make grade-synth` | the grade's design description `build/1g/design.json` (release 1.1's at 1.000 ns) and its netlist `build/1g/synth/r2c.v` |
| `make grade-place`, `make grade-grt`, `make grade-eco`, `make grade-views` | the grade's layout up to a stage, in `build/1g` (`grade-STAGE` for each stage of the release) |
| `make grade-check-dropin` | the grade's abstract against release 1.1's |
| `make spare-src`, `make spare-synth`, `make spare-netlist` | the base's design description `build/spare/design.json`, its netlist `build/spare/synth/r2c.v`, and its hash against the ECO's reference netlist |
| `make spare-place`, `make spare-grt`, `make spare-eco`, `make spare-views`, `make spare-list` | the base's layout up to a stage, in `build/spare` (`spare-STAGE` for each stage of the release), and its spare list |
| `make spare-grt-fresh` | a fresh global route of the base's global-route database, with its count of gcell edges over the reserve |
| `make spare-check-spares`, `make spare-check-spares-placed`, `make spare-check-spares-selftest` | the spare check on the final or placed layout, and its two failing inputs |
| `make spare-map-trial` | the mapping trial of release 1.1's change onto the base's spares, in `build/spare/map` |
| `make spare-check-dropin`, `make spare-power`, `make spare-cells-picture RUN=NAME` | the base's abstract against release 1.1's, the spares' power at TT, and the picture of its clusters |
| `make synth` | `build/synth/r2c.v` |
| `make place` | the placed design in `build/layout/results` |
| `make signoff` | release 1.0 to GDS with its views, sign-off and own checks, then the same for the ECO, the grade and the spare-cell base; `SIGNOFF_LEVELS=spare` (or `release`, `eco`, `grade`) runs one level alone |
| `make integration-tables INTEGRATION_RUN=NAME` | the generated tables of the integration notes from a run's views and report |
| `tb/run_bench.sh` | the testbench runs in Verilator |
| `python3 model/gen_cases.py` | regenerates the testbench cases in `tests/cases` |

## Documents

- Row-to-column page converter specification, with the floorplan and clocking (`doc/spec.rst`)
- Interface: ports, registers and handshakes (`doc/interface.rst`)
- Integration notes: views, pins, M7, supplies, clocks, resets, scan and the page-store banking (`doc/integration.rst`)
- Floorplan, as built, with the spare plan (`doc/floorplan.rst`)
- Design review of the plan and of the spare plan (`doc/design_review.rst`)
- Runs: the table of runs, with a record of each run that decided something (`runs/README.rst`)
- Tools: versions and which tool runs each step (`tools/README.rst`)
