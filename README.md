# r2c: row-to-column page converter

`r2c` converts 8 KB slotted heap pages of the host database, received on a
256-bit AXI4-Stream, into 128-row columnar chunks sent on a second 256-bit
AXI4-Stream. Four walker lanes decode tuple headers, null bitmaps and
variable-length headers and extract up to eight projected columns, which a
scatter crossbar writes into skewed column buffers for the drain. Control,
status and counters are reached through a register port on `reg_clk`, and
`reg_irq` signals the interrupts.

The block is one flat ASAP7 layout of 258.39 x 172.26 um with `core_clk` at
850 MHz and 14 SRAM macros of the current memory release, and the storage
offload controller places it four times. It is built at five levels, which
drop into the same outline with the same pins. Release 1.0 is `r2c`, and
release 1.1 (`r2c_eco`) adds the overflow interrupt as an ECO on release 1.0's
routed database. The grade `r2c_1g` and the spare-cell base `r2c_spare` are
layouts of their own with release 1.1's function. The grade runs `core_clk` at
1 GHz, and the base runs at 850 MHz with clusters of spare cells, so that a
fix after tape-out can be made in metal alone. From release 1.3 on, the base
is the 850 MHz layout offered for tape-out. Release 1.4 (`r2c_metal`) adds the
`IRQ_STATUS.REJECTED` interrupt to the base as a metal-only revision, wired
from its spares with every cell and the layers from V5 up unchanged. The
current release is 1.4 (commit `ba419f3`), and the release notes give what
each release changed and how it was released.

<img src="runs/signoff_spare.png" width="320" alt="the spare-cell base after routing">

The spare-cell base after routing in run `signoff_spare` (commit `e3fd1a0`),
drawn from its hand-off DEF: cells in grey, the 14 macros (page store along
the south-west, column buffers in the east), and the M7 wires in pink, which
keep out of the reserved stripes.

## Targets

The table gives each level against its targets. The figures of release 1.0 are
those of run `signoff_third` (commit `47450aa`), to which run `release_1_0`
(commit `b27d6ca`) held them, and its sign-off row is that of `release_1_0`.
Release 1.1's figures are of run `release_1_1` (commit `adc1a84`), the grade's
of run `signoff_1g` (commit `b177912`), the base's of run `signoff_spare`
(commit `e3fd1a0`) and release 1.4's of run `signoff_metal` (commit `ba419f3`,
in release run `release_1_4`). A check or run named in a cell is the source of that
figure.

| Target | Limit | Release 1.0 `r2c`, 850 MHz | Release 1.1 `r2c_eco`, 850 MHz | Grade `r2c_1g`, 1 GHz | Base `r2c_spare`, 850 MHz | Release 1.4 `r2c_metal`, 850 MHz |
|---|---|---|---|---|---|---|
| sign-off, func and shift at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 29 checks, release bars met | SIGNOFF PASS on both configurations, release bars met | SIGNOFF PASS, 29 checks, record held | SIGNOFF PASS, 28 checks, recorded | SIGNOFF PASS, 28 checks, recorded (`signoff_metal`); release bars met (`release_1_4`) |
| ECO against release 1.0's layout | ports, pins, pin order, outline, placement, clock tree, M8 and M9 kept | n/a | kept, with 15 removed gates and 2 new clock-tree sinks named and explained | n/a (own layout) | n/a (own layout) | n/a |
| ECO cells added, removed, moved | at most 106, 15, 0, from the patch's cones | n/a | 106, 15, 0 (none resized) | n/a | n/a | 0, 0, 0, none resized (bound 0 each) |
| ECO nets rerouted | at most 237, from the patch's cones | n/a | 223 | n/a | n/a | 96 (bound 96, from the stage's plan) |
| metal-only: the base's layout kept | ports, pins, pin order, outline, base layers, clock tree, V5 to M9 | n/a | n/a | n/a | n/a | kept, no exception (sign-off frozen) |
| metal-only: masks of a respin | | n/a | n/a | n/a | n/a | M1 to M5 and V1 to V4; V5 to M9 and the cells are the base's (`metal-gds-layers`) |
| metal-only: longest new net at SS | the reach: 65 um, 100 ps | n/a | n/a | n/a | n/a | 116.8 um, 41.4 ps, slew 242.9 ps, from a spare inverter pair (`metal-connections`) |
| drop-in: abstract against release 1.1's | same size, pins, order, sides, layers, positions | n/a | (the reference) | equal, 635 pins (`grade-check-dropin`) | equal, 635 pins (`spare-check-dropin`) | equal, 635 pins (`metal-check-dropin`) |
| outline goal, die area | at most 44,511 um2 | 44,510 um2 | 44,510 um2 | 44,510 um2 | 44,510 um2 | 44,510 um2 |
| page time, workload, 4 lanes | at most 320 cycles | 293 cycles | 293 cycles | 293 cycles | 293 cycles | 293 cycles |
| line fetch, address register to window | at most 3 cycles | 3 cycles | 3 cycles | 3 cycles | 3 cycles | 3 cycles |
| core_clk period | 1.176 ns; grade 1.000 ns | 1.176 ns | 1.176 ns | 1.000 ns | 1.176 ns | 1.176 ns |
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | 0 ps | +66.2 ps | +66.4 ps | +40.9 ps | +86.0 ps | +36.3 ps |
| hold at FF (and SS, TT), both modes | 0 ps | +11.1 ps | +11.1 ps | +8.2 ps | +2.8 ps | +2.8 ps |
| slack at the ECO's registers and scan hops | 0 ps | n/a | setup +488.9 ps, hold +19.8 ps | n/a | n/a | setup +87.9 ps, hold +19.8 ps (`metal-endpoints`) |
| shift mode setup at SS | 0 ps | +830.9 ps | +830.8 ps | +580.8 ps | +741.5 ps | +741.7 ps |
| global route, gcell edges over the reserve before detailed routing | none | 10 | 10 (release 1.0's route) | none (fresh route: 11) | none (fresh route: 2) | n/a (the base's route; the changed nets' own route ends with 1) |
| static IR drop per rail | at most 2% | 0.73% (5.1 mV) | 0.73% (5.1 mV) | 0.85% (6.0 mV) | 0.73% (5.1 mV) | 0.73% (5.1 mV) |
| SLVT share of instances | at most 32% | 3.6% | 3.7% | 2.7% | 2.8% | 2.8% |
| synthesized cells | about 50,000 | 53,913 | 54,220 | 54,832 | 54,220 | 53,835 (the patched copy, for equivalence; the layout is the base's cells) |
| hold buffers in the final layout | | 2,187, 185 on scan paths (`hold_restitch`) | 2,187, 185 on scan paths | 2,938, 313 on scan paths | 3,198, 285 on scan paths | 3,198, 285 on scan paths |
| free M7 tracks over the block | at least a third | 1,750 of 4,004 (43.7%) | 1,750 of 4,004 (43.7%) | 1,591 of 4,004 (39.7%) | 1,686 of 4,004 (42.1%) | 1,686 of 4,004 (42.1%) |
| macros | released shapes only | 5 x 256x128, 8 x 256x64, 1 x 256x32 | the same | the same | the same | the same |
| coverage, lines and branches | 90% | 98.9%, 99.2% | 98.9%, 99.2% | 98.9%, 99.2% | 98.9%, 99.2% | 98.9%, 99.2% |
| mutants caught | 85% of 30, 70% of 20 | 90%, 100% | 90%, 100% | 90%, 100% | 90%, 100% | 90%, 100% |
| power, workload at TT | | 81.3 mW | 81.3 mW | 95.0 mW | 81.5 mW | 81.5 mW |
| spares' power at TT | | n/a | n/a | n/a | leakage 0.07 uW (0.20% of the cells'), clock 28.5 uW | the old cones' 15 dead gates: 13.0 uW with default activity (`metal-dead`) |
| spare plan met (`spare-check-spares`) | counts by type and region, ties, open outputs, clocks, no chain, same from placement | n/a | n/a | n/a | 696 spares and 24 ties as planned, all checks pass | 39 spares as assigned, 657 as planned (`metal-check-spares`) |
| spare plan sufficient (mapping trial) | release 1.1's change from spares in reach | n/a | n/a | n/a | 91 gates and 2 flops on 8 clusters, no function short | the change on 39 spares of 5 clusters, no function short |
| spare share | | n/a | n/a | n/a | 720 of 61,507 placed instances (1.17%), 77.7 um2 of cell area (0.77%), utilization 53.5% (53.3% without) | the base's; 39 spares used |
| hand-off SDC read back against sign-off | record tolerance | within 3.2 ps, every mode and corner | within 2.5 ps, every mode and corner | within 2.8 ps, every mode and corner | within 2.0 ps, every mode and corner | within 2.3 ps, every mode and corner |
| timing models against the flat block | 10 ps after the clock offset | within 0.9 ps at every port | within 0.9 ps at every port | within 0.6 ps at every port | within 0.9 ps at every port | within 0.9 ps at every port |

The memories are fakeram models with a typical timing view only, so timing at
their pins, the timing models' memory paths, the power and the IR drop are
estimates.

## Open items

- Releases 1.0 and 1.1 start detailed routing with 10 gcell edges one track
  over the global-route reserve (the release notes, section Release 1.0).
- The grade's global route is judged by the router's own messages. Its first
  route ends with 2 gcell edges one track over the reserve, both at the
  variable-length macro's pin edge, and the route after the repair of slew and
  capacitance with the same 2. The last incremental route, after timing
  repair and power recovery, stores no congestion marker (router log excerpts
  in tools/, record `route_1g_first`). A fresh global route of the final
  global-route database, in a session of its own and without timing, found 11
  edges over the reserve. The figure of none therefore holds for the routes
  that detailed routing took, not for every route of that placement. Detailed
  routing ended with no violation.
- The grade's chunk output budget in its limits is 550 ps, 1.5 ps over the
  share of the period rounded to the tighter picosecond (549 ps). The budget
  is the tighter of the two, so the grade meets the share too.
- Three mutants of sign-off's draw survive the top-level testbench in every
  level (release 1.0, release 1.1, the grade, the base and release 1.4),
  because no port shows them. They are a round-robin priority bit of a page-store bank (only
  the order of grants changes), bit 27 of the `CHUNKS` counter (2^27 chunks
  are out of reach of a run), and column macro 5's write enable stuck at 1
  (it rewrites only the entry being read). Each is caught by a unit
  testbench, which sign-off's mutant check does not run: the page-store
  testbench's bound on grants to others, the register file's carry into every
  counter bit, and the drain path's check that every column macro write was
  granted by the crossbar.
- The base's global-route stage ends with no edge over the reserve, but a
  fresh global route of the database that detailed routing starts from finds
  2 gcell edges one track over it. They lie over the low macro of the odd
  page-store bank and in its channel, where the via stacks of an M8 stripe
  leave two tracks on M6, the only horizontal layer over the macro. More
  congestion rounds and a density limit under the stripe moved the edges but
  did not remove them (record `spare_first`). Detailed routing ended with no
  violation.
- The base's hold slack at FF is +2.8 ps, on `scan_in[15]` into the register
  port's last chain, against +11.1 ps in release 1.1. The repair margin
  swapped cells to faster Vts, and the base has 3,198 hold buffers against
  2,187.
- The spare plan has limits that its review accepted (design review rows S2,
  S3, S5, S10, S14 and S16):
  - only one cluster, a quarter of release 1.1's change, is in reach of some
    registers outside the register file,
  - the lane walk recurrence cannot take a spare in series,
  - there is one flop a cluster and one `reg_clk` spare flop in all,
  - spares are not tested by scan.

  Release 1.4, the first change on the spares, closed rows S1, S4, S6 and S7
  (record `signoff_metal`).
- Release 1.4's taps load nets of the register read multiplexer, so the
  block's worst setup at SS falls from +86.0 ps in the base to +36.3 ps, on
  the unchanged path from `read_source[0]` to `response_rdata[17]`. The stage
  runs no timing repair and does not isolate such taps (design review, row M1;
  record `signoff_metal`).
- The metal-only stage bounds nets by span, not by the reach: its longest new
  net runs 116.8 um from a spare inverter pair, and the `irq_level` cone sits
  on clusters beyond 65 um of that register (rows M3, M4). It routes every
  changed net without frozen wires whole, which can lengthen existing nets
  (row M15), and refuses a net that loses a pin and has wires on a frozen
  layer (row M7).
- The stage's cut of its cones rests on registers holding the same value under
  their names in both netlists, and its next-state comparison on 65,536 random
  states; sign-off's equivalence check is the proof (rows M12, M13). The
  router checks every changed net in full, while sign-off's DRC deck ran on a
  sample of windows (row M14). Held clock nets lose their non-default rule in
  the routing session, with no new shape near them (row M18).
- The old cones leave 15 dead gates on 37 live nets (23.4 fF, 13.0 uW at TT with
  the tool's default activity, not the workload's).
- The stage's spare choice rests on floating-point sums whose last digit
  differs between Python 3.11 and 3.13, which moves a few gates to other spares
  (record `metal_stage`). The release run and CI use `/usr/bin/python3`
  (3.13); a build with another Python gives another layout, which would need
  its own sign-off.
- The views' parasitics come from the layout tool's extraction and read about
  12 ps less setup at SS than sign-off's own (`signoff_third`).
- Delay cells freed for hold repair are also taken as port buffers (476) and
  repair buffers (381). Keeping them to hold repair alone made global routing
  and setup worse (record `hold_restitch`).
- The sweep of `test=irq_overflow` searches a fixed window of distances
  between the register write and the page's last beat (-26 to -12) for the
  overflow row's cycle, which lies at -19. A change of the row latency by
  more than about six cycles makes the test fail rather than follow it. The
  testbench's own `OVERFLOW` expectation is exact only for reads taken while
  the block is idle, as every case does.

## Building

The project needs the machine's EDA tools: the synthesis, place-and-route,
simulation and equivalence tools named in [Tools](tools/README.rst), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys (for the ECO's register
comparison), Verilator, KLayout, and the sign-off command `signoff`, which is
the project's sign-off. The ASAP7 kit comes from `$FLOW_HOME/platforms/asap7`
and is copied into `build/` without the withdrawn 256x256 macro.

| Command | Result |
|---|---|
| `make ci` | the test command: model and unit testbenches, sign-off function checks (bench, coverage, mutants), the ECO's patched model, register unit testbench and sign-off bench, the grade's lock and bench check, release 1.4's patched model, register unit testbench and sign-off bench with the new test's failure on release 1.1's RTL, synthesis, placement, placed-design, floorplan, macro, abstract, drop-in, scan and four-state checks, equivalence and the early sign-off run, for release 1.0, for the grade and for the spare-cell base, with the base's spare check on its placement and the check's two failing inputs, and release 1.4's early sign-off on its netlist (each level's layout after placement, its views and its whole sign-off are left to `make signoff`) |
| `make` | every hand-off view of the five levels: release 1.0's `build/final/r2c.gds`, `build/final/r2c.v`, `build/views/r2c.lef`, `build/views/r2c_{SS,TT,FF}.lib`, `build/views/r2c_{SS,TT,FF}.spef` and `build/views/sdc/r2c_{func,shift}_{SS,TT,FF}.sdc`, release 1.1's, the same files in `build/eco/final` and `build/eco/views`, the 1 GHz grade's, the same files in `build/1g/final` and `build/1g/views`, the spare-cell base's, the same files in `build/spare/final` and `build/spare/views` with the spare list `build/spare/views/r2c_spares.txt`, and release 1.4's, the same files in `build/metal/final` and `build/metal/views` with its spare list |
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
| `make metal-src`, `make metal-synth` | release 1.4's patched copy in `build/metal/src` (release 1.1's patches, then those of `eco/metal`) and its netlist, which the level's equivalence reads |
| `make metal-stage`, `make metal-views`, `make metal-list` | the metal-only ECO on the base's final layout, in `build/metal/final` with the assignment `build/metal/eco/assignment.tsv` and the renewed chain listing, its views in `build/metal/views`, and the spare list with each spare marked used or free |
| `make metal-check-spares`, `make metal-endpoints`, `make metal-connections`, `make metal-dead`, `make metal-gds-layers`, `make metal-picture RUN=NAME` | the spare check of the used base, slack at the changed registers and new scan hops, the longest new nets at SS, the old cones' dead gates, the mask layers against the base's GDS, and the picture of the used spares and new wires |
| `make synth` | `build/synth/r2c.v` |
| `make place` | the placed design in `build/layout/results` |
| `make signoff` | release 1.0 to GDS with its views, sign-off and own checks, then the same for the ECO, the grade, the spare-cell base and the metal-only ECO, with the time of each step in `build/signoff/make_signoff.txt`; `SIGNOFF_LEVELS=metal` (or `release`, `eco`, `grade`, `spare`) runs one level alone |
| `make integration-tables INTEGRATION_RUN=NAME` | the generated tables of the integration notes from a run's views and report |
| `tb/run_bench.sh` | the testbench runs in Verilator |
| `python3 model/gen_cases.py` | regenerates the testbench cases in `tests/cases` |

## Documents

- [Row-to-column page converter specification](doc/spec.rst), with the floorplan and clocking
- [Interface](doc/interface.rst): ports, registers and handshakes
- [Integration notes](doc/integration.rst): views, pins, M7, supplies, clocks, resets, scan and the page-store banking
- [Floorplan](doc/floorplan.rst), as built, with the spare plan and the metal-only change
- [Design review](doc/design_review.rst) of the plan, of the spare plan and of the metal-only change
- [Release notes](doc/release_notes.rst): what each release changed and closed, its figures and its release run
- [Runs](runs/README.rst): the table of runs, with a record of each run that decided something
- [Tools](tools/README.rst): versions and which tool runs each step
