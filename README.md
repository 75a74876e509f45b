# r2c: row-to-column page converter

`r2c` converts 8 KB slotted heap pages of the host database, received on a
256-bit AXI4-Stream, into 128-row columnar chunks sent on a second 256-bit
AXI4-Stream. Four walker lanes decode tuple headers, null bitmaps and
variable-length headers and extract up to eight projected columns, which a
scatter crossbar writes into skewed column buffers for the drain. Control,
status and counters are reached through a register port on `reg_clk`, and
`reg_irq` signals the interrupts.

The block is one flat ASAP7 layout with `core_clk` at 850 MHz and 14 SRAM
macros of the current memory release, and the storage offload controller
places it four times. Release 3.0 (`r2c_compact`) is the current release:
release 2.0's function, memory and register clock gates and targets in a die
of 237.33 x 158.22 um, 15.6% smaller than release 2.0's 258.39 x 172.26 um,
for a cost-reduced controller floorplan. It is a new abstract with release
1.1's pins in their order on new positions, so it does not drop into the place
of releases 1.x and 2.0. Release 2.0 (`r2c_lp`) stays offered in the earlier
outline. The figures below come from the layout of commit `4954e44`,
released by release run `release_3_0` at commit `3381dd2`, and the
[release notes](doc/release_notes.rst) give each release, its levels, its
figures and how it was released.

<img src="runs/signoff_compact.png" width="293" alt="release 3.0 after routing"> <img src="runs/signoff_lp.png" width="320" alt="release 2.0 after routing">

Release 3.0 (left, run `signoff_compact`) and release 2.0 (right, run
`signoff_lp`) after routing, drawn at the same scale from their hand-off DEF
files: cells in grey, the 14 macros, and the M7 wires in pink, which keep out
of the reserved stripes.

## Targets

Release 3.0's figures are those of run `signoff_compact` (commit `4954e44`, in
release run `release_3_0` at commit `3381dd2`), release 2.0's of run
`signoff_lp` (in release run `release_2_0`, commit `73128db`). A check or run
named in a cell is the source of that figure. The release notes give the
earlier releases' figures.

| Target | Limit | Release 2.0 `r2c_lp` | Release 3.0 `r2c_compact` |
|---|---|---|---|
| sign-off, func and shift at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 27 checks, recorded; release bars met | SIGNOFF PASS, 27 checks, recorded, and 28 of 28 own steps; release bars SIGNOFF PASS, 28 checks (release run `release_3_0`) |
| die area | 2.0: at most 44,511 um2; 3.0: at most 38,000 um2 | 44,510 um2 (258.39 x 172.26 um) | 37,550 um2 (237.33 x 158.22 um) |
| power, workload at TT | at most 65.0 mW | 58.2 mW | 58.7 mW |
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | 0 ps | +111.8 ps | +80.7 ps |
| hold at FF (and TT, SS), both modes | 0 ps | +3.1 ps (+13.3, +27.9) | +5.9 ps (+16.8, +33.9) |
| shift mode setup at SS | 0 ps | +787.3 ps | +790.8 ps |
| clock gates' enables, setup at SS and hold at FF | 0 ps | memories +384.3 and +85.0 ps, registers +122.5 and +88.2 ps | memories +354.7 and +124.4 ps, registers +115.5 and +99.7 ps (`compact-gate-slack`) |
| every memory clock pin on its own gate with its access as enable | | 14 of 14 | 14 of 14 (`compact-check-memory-gates`) |
| global route, gcell edges over the reserve at the stage's end; fresh route | none; none | 3; 2 (open) | 10; 10 (open, `signoff/pending`; best arrangement, trial 4: 2 and 6) |
| detailed route and DRC | no violation | none | none |
| static IR drop per rail | at most 2% | 0.42% (2.9 mV) | 0.49% (3.4 mV) |
| utilization after placement | | 53.6% | 63.8% |
| SLVT share of instances | at most 32% | 2.7% | 2.7% |
| synthesized cells | about 50,000 | 53,882 | 53,882 (release 2.0's netlist) |
| hold buffers in the final layout | | 1,591, 36 on scan paths | 2,563, 92 on scan paths |
| clock skew and mean insertion at the registers, SS | | 41.8 and 266.3 ps | 42.0 and 273.7 ps (`views-compare`) |
| free M7 tracks over the block | at least a third | 1,569 of 4,004 (39.2%) | 1,363 of 3,675 (37.1%) |
| pins | 2.0: drop-in equal to 1.1; 3.0: 1.1's names, layers and order | equal, 635 pins | 633 signal pins in 1.1's order, on the die edge (`compact-check-abstract`) |
| spare plan met | counts, ties, open outputs, clocks, reach, no chain | 668 spares, 23 ties | 756 spares, 26 ties (`compact-check-spares`) |
| routed wirelength | | 952,210 um | 1,033,486 um |
| page time, workload, 4 lanes; line fetch | at most 320 and 3 cycles | 293, 3 | 293, 3 |
| coverage, lines and branches; mutants caught | 90%; 85% of 30, 70% of 20 | 98.9%, 99.0%; 90%, 100% | 98.9%, 99.0%; 90%, 100% |
| hand-off SDC read back against sign-off | record tolerance | within 1.5 ps (was 23.0 ps before release 3.0's fix) | within 7.2 ps |
| timing models against the flat block | 10 ps after the clock offset | within 0.5 ps | within 0.7 ps (`compact-views-compare`) |

The memories are fakeram models with a typical view only, so timing at their
pins, the power and the IR drop are estimates.

## Closed and open

Release 3.0 closes the area recovery: a die of 37,550 um2 (at most 38,000)
with release 2.0's function, gating and targets met at every corner, the
power at 58.7 mW, routing without a violation and the checks of release 2.0
kept. Its design review rows C1 to C3 are closed. The release run
`release_3_0`, from a fresh clone of `3381dd2`, built every view of the seven
levels with every final DEF byte for byte that of its run, signed off each of
the seven levels with SIGNOFF PASS and all their own steps (release 3.0
recorded), and met release 3.0's release bars (`signoff run --release`,
SIGNOFF PASS). Open:

- Release 3.0's global route ends with 10 gcell edges one track over the
  reserve, all on M6, and a fresh route with 10 (`signoff/pending`). Sixteen
  arrangements were judged at global route, the best of them (trial 4, which
  the level keeps) ending with 2 and 6, and the three placement changes that
  checks asked for afterwards moved the crossbar and drain and the edges with
  them. Seven of the ten lie over memories' pin strips at the grid's M6 pads;
  seven later trials on the clock tree and the grid left one edge at 35.1% of
  static drop, or three and five within the IR limit, and none was taken into
  the release (records `compact_trials` and `signoff_compact`).
- Release 3.0 holds 2,563 hold buffers against release 2.0's 1,591. Most of
  the difference stands in front of memories' write data, whose clocks come
  30 to 38 ps after their write data registers' at bank 1 and columns 5 and 7
  (`make LEVEL=compact memory-hold-trace`); a tree change that halved them in
  trials 17 and 18 is not in the release.
- The clock gates' power saving on silicon depends on the memories' own clock
  power when `ce_in` is low, which their views do not model (row P1).
- The items of the earlier releases that still hold are listed in the release
  notes.

CI places release 1.0 and the releases on offer, 2.0 and 3.0, through global
placement with their placed-design, floorplan and spare checks and early
sign-off, and checks the grade and the spare-cell base early on their
netlists, since seven placed levels no longer fit in 20 minutes. Its 65 steps
passed in 14.4 minutes on commit `3c10710` with the machine to itself (15.7
minutes on `9279b54` beside the release run).

## Building

The project needs the machine's EDA tools: the synthesis, place-and-route,
simulation and equivalence tools named in [Tools](tools/README.rst), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, KLayout, and the
sign-off command `signoff`, which is the project's sign-off. The ASAP7 kit
comes from `$FLOW_HOME/platforms/asap7` and is copied into `build/` without the
withdrawn 256x256 macro.

| Command | Result |
|---|---|
| `make ci` | the test command: model, unit testbenches and sign-off function checks of every level, the gate testbenches and the memory-gate check's self-test, synthesis, placement of release 1.0, 2.0 and 3.0 with the placed-design, floorplan and spare checks, macro, abstract, drop-in, scan and four-state checks, equivalence and the early sign-off runs (each level's layout after placement, its views and its whole sign-off are left to `make signoff`) |
| `make` | every hand-off view of the seven levels: GDS, netlist, abstract, a timing model and SPEF for each corner and the SDC of each mode and corner, in `build/final` and `build/views` for release 1.0 and in `build/LEVEL/final` and `build/LEVEL/views` for `eco`, `1g`, `spare`, `metal`, `lp` and `compact`, with the spare lists and the RTL of releases 2.0 and 3.0 (`views/rtl`, `views/r2c.f`) |
| `make compact-place`, `make compact-grt`, `make compact-eco`, `make compact-views` | release 3.0's layout up to a stage, in `build/compact` (`compact-STAGE` for each stage), on four layout threads |
| `make LEVEL=compact congestion-map` | a layout's cells by unit and its gcell edges over the reserve, as in record `compact_trials` |
| `make LEVEL=compact memory-hold-trace` | the hold buffers in front of each memory's write data and the memory clock's arrival against its write data registers', at FF on the views' parasitics |
| `make lp-src`, `make lp-synth` | release 2.0's patched copy in `build/lp/src` (release 1.4's patches, then those of `eco/lp`) and its netlist |
| `make lp-place`, `make lp-grt`, `make lp-eco`, `make lp-views` | release 2.0's layout up to a stage, in `build/lp` (`lp-STAGE` for each stage) |
| `make lp-power-estimate POWER_STAGE=5_1_grt` | the flow's power estimate of a stage on the workload's activity |
| `make power-breakdown`, `make power-shares` | the power by kind and unit of a sign-off run, and the workload's access and held shares |
| `make lp-check-memory-gates`, `make lp-gates-bench`, `make lp-gate-slack` | the memory-gate check, the gate testbenches, and the gates' enable slack with the memories' clock arrival |
| `make signoff` | each level to GDS with its views, sign-off and own checks, with the time of each step in `build/signoff/make_signoff.txt`; `SIGNOFF_LEVELS=compact` (or `release`, `eco`, `grade`, `spare`, `metal`, `lp`) runs one level |
| `tb/run_bench.sh` | the testbench runs in Verilator |

## Documents

- [Row-to-column page converter specification](doc/spec.rst), with the floorplan and clocking
- [Interface](doc/interface.rst): ports, registers and handshakes
- [Integration notes](doc/integration.rst): views, pins, M7, supplies, clocks, resets, scan, the page-store banking and each release's figures
- [Floorplan](doc/floorplan.rst), as built, with the spare plan, the metal-only change, the power recovery and the area recovery
- [Design review](doc/design_review.rst) of the plan, the spare plan, the metal-only change, the power recovery and the area recovery's floorplan
- [Release notes](doc/release_notes.rst): what each release changed and closed, its figures and its release run
- [Runs](runs/README.rst): the table of runs, with a record of each run that decided something
- [Tools](tools/README.rst): versions and which tool runs each step
