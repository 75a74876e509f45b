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
offload controller places it four times. Every level drops into the same
outline with the same pins. Release 2.0 (`r2c_lp`) is the 850 MHz layout
offered for tape-out: release 1.4's function in a full-layer revision whose
memories each have a clock gate of its own, with the largest held register
groups gated too, laid out on the spare-cell base's floorplan. It replaces the
spare-cell base `r2c_spare` (release 1.3) and its metal-only revision
`r2c_metal` (release 1.4). The current release is 2.0 (commit `73128db`), and
the [release notes](doc/release_notes.rst) give each release, its levels
(release 1.0, the ECO release 1.1 and the 1 GHz grade among them), its figures
and how it was released.

<img src="runs/signoff_lp.png" width="320" alt="release 2.0 after routing">

Release 2.0 after routing in run `signoff_lp` (commit `73128db`), drawn from
its hand-off DEF: cells in grey, the 14 macros (page store along the
south-west, column buffers in the east), and the M7 wires in pink, which keep
out of the reserved stripes.

## Targets

Release 2.0's figures are those of run `signoff_lp` (in release run
`release_2_0`, commit `73128db`), the base's of run `signoff_spare` (commit
`e3fd1a0`) and release 1.4's of run `signoff_metal` (commit `ba419f3`). A
check or run named in a cell is the source of that figure. The release notes
give the figures of releases 1.0 to 1.2.

| Target | Limit | Base `r2c_spare` | Release 1.4 `r2c_metal` | Release 2.0 `r2c_lp` |
|---|---|---|---|---|
| sign-off, func and shift at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 28 checks, recorded | SIGNOFF PASS, 28 checks, recorded; release bars met | SIGNOFF PASS, 27 checks, recorded, and all 29 own steps; release bars met, 28 checks (`release_2_0`) |
| power, workload at TT | 2.0: at most 65.0 mW | 81.5 mW | 81.5 mW | 58.2 mW |
| power of the memories' clock pins | | 32.0 mW | 32.0 mW | 12.0 mW (`power-breakdown`) |
| memories' gated share of the workload's cycles | | none | none | 70.6% (column store), 42.3 and 42.6% (page store) |
| registers behind a clock gate | | 9,890 of 15,214 | the base's | 11,700 of 15,216 |
| page time, workload, 4 lanes | at most 320 cycles | 293 cycles | 293 cycles | 293 cycles |
| line fetch, address register to window | at most 3 cycles | 3 cycles | 3 cycles | 3 cycles |
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | 0 ps | +86.0 ps | +36.3 ps | +111.8 ps |
| hold at FF (and SS, TT), both modes | 0 ps | +2.8 ps | +2.8 ps | +3.1 ps |
| shift mode setup at SS | 0 ps | +741.5 ps | +741.7 ps | +787.3 ps |
| clock gates' enables, setup at SS and hold at FF | 0 ps | (timed by sign-off) | (timed by sign-off) | memories +384.3 and +85.0 ps, registers +122.5 and +88.2 ps (`lp-gate-slack`) |
| every memory clock pin on its own gate with its access as enable | | n/a | n/a | 14 of 14 (`lp-check-memory-gates`) |
| global route, gcell edges over the reserve at the stage's end; fresh route | none; none | none; 2 | the base's | 3; 2 (open) |
| static IR drop per rail | at most 2% | 0.73% (5.1 mV) | 0.73% (5.1 mV) | 0.42% (2.9 mV) |
| SLVT share of instances | at most 32% | 2.8% | 2.8% | 2.7% |
| synthesized cells | about 50,000 | 54,220 | 53,835 (the patched copy) | 53,882 |
| hold buffers in the final layout | | 3,198, 285 on scan paths | 3,198, 285 on scan paths | 1,591, 36 on scan paths |
| free M7 tracks over the block | at least a third | 1,686 of 4,004 (42.1%) | 1,686 of 4,004 (42.1%) | 1,569 of 4,004 (39.2%) |
| drop-in: abstract against release 1.1's | same size, pins, order, sides, layers, positions | equal, 635 pins | equal, 635 pins | equal, 635 pins (`lp-check-dropin`) |
| spare plan met | counts, ties, open outputs, clocks, no chain | 696 spares, 24 ties | 39 used, 657 as planned | 668 spares, 23 ties (`lp-check-spares`) |
| outline goal, die area | at most 44,511 um2 | 44,510 um2 | 44,510 um2 | 44,510 um2 |
| macros | released shapes only | 5 x 256x128, 8 x 256x64, 1 x 256x32 | the same | the same |
| coverage, lines and branches | 90% | 98.9%, 99.2% | 98.9%, 99.2% | 98.9%, 99.0% |
| mutants caught | 85% of 30, 70% of 20 | 90%, 100% | 90%, 100% | 90%, 100% |
| hand-off SDC read back against sign-off | record tolerance | within 2.0 ps | within 2.3 ps | within 23.0 ps (23.5 allowed) |
| timing models against the flat block | 10 ps after the clock offset | within 0.9 ps | within 0.9 ps | within 0.5 ps |

The memories are fakeram models with a typical view only, so timing at their
pins, the power and the IR drop are estimates. Their views charge the clock
pin at every edge whatever `ce_in` does, and 20.0 of release 2.0's 23.3 mW of
saving rests on that charge (integration notes, section Release 2.0).

## Closed and open

At commit `73128db` release 2.0 closes the power recovery: 58.2 mW against
the limit of 65.0 mW, with setup, hold, shift and the gates' enables met at
every corner and the base's drop-in, spare plan, scan chains and M7 reserve
kept. Its design review rows P1 to P9 are in the design review; P1 is
accepted, the others are closed. The release run `release_2_0`, from a fresh
clone, built every view of the six levels, signed off all six (29 and 102
own steps, every one passing) with release 2.0's release bars met, and gave
final DEF files of releases 1.0 to 1.4 byte for byte those of their runs.
Open:

- Release 2.0's global route ends with 3 gcell edges one track over the
  reserve, and a fresh route of its database with 2 at the variable-length
  memory's pin edge, where the drain's read multiplexers gather the column
  memories' read data. Sixty congestion rounds gave the same (record
  `lp_levers`). All five lie on M6 over memories, on nets that cross them
  whole (`make lp-congestion-nets`, record `signoff_lp`). Detailed routing
  ended with no violation.
- Release 2.0's power saving on silicon depends on the memories' own clock
  power when `ce_in` is low, which their views do not model (row P1).
- Release 2.0's hand-off SDC reads setup at TT 23.0 ps below sign-off, within
  the record tolerance of 23.5 ps, on the `chunk_tvalid` output. The file
  resolves its port budgets on the views' parasitics from the register nearest
  the mean clock arrival, here one behind the ingress queue's gate; where its
  budget parts from sign-off's was not traced further.
- The items of the earlier releases that still hold, listed in the release
  notes: the 10 gcell edges over the reserve of releases 1.0 and 1.1, the
  grade's fresh route (11 edges) and the base's (2), the spare plan's
  accepted rows, release 1.4's taps and reach, the three mutants that only
  unit testbenches catch, the views' parasitics about 12 ps low, delay cells
  taken as port and repair buffers, and the window of `test=irq_overflow`.

## Building

The project needs the machine's EDA tools: the synthesis, place-and-route,
simulation and equivalence tools named in [Tools](tools/README.rst), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, KLayout, and the
sign-off command `signoff`, which is the project's sign-off. The ASAP7 kit
comes from `$FLOW_HOME/platforms/asap7` and is copied into `build/` without the
withdrawn 256x256 macro.

| Command | Result |
|---|---|
| `make ci` | the test command: model, unit testbenches and sign-off function checks of every level, the gate testbenches and the memory-gate check's self-test, synthesis, placement, placed-design, floorplan, macro, abstract, drop-in, scan and four-state checks, equivalence and the early sign-off runs (each level's layout after placement, its views and its whole sign-off are left to `make signoff`) |
| `make` | every hand-off view of the six levels: GDS, netlist, abstract, a timing model and SPEF for each corner and the SDC of each mode and corner, in `build/final` and `build/views` for release 1.0 and in `build/LEVEL/final` and `build/LEVEL/views` for `eco`, `1g`, `spare`, `metal` and `lp`, with the spare lists |
| `make lp-src`, `make lp-synth` | release 2.0's patched copy in `build/lp/src` (release 1.4's patches, then those of `eco/lp`) and its netlist |
| `make lp-place`, `make lp-grt`, `make lp-eco`, `make lp-views` | release 2.0's layout up to a stage, in `build/lp` (`lp-STAGE` for each stage) |
| `make lp-power-estimate POWER_STAGE=5_1_grt` | the flow's power estimate of a stage on the workload's activity |
| `make power-breakdown`, `make power-shares` | the power by kind and unit of a sign-off run, and the workload's access and held shares |
| `make lp-check-memory-gates`, `make lp-gates-bench`, `make lp-gate-slack` | the memory-gate check, the gate testbenches, and the gates' enable slack with the memories' clock arrival |
| `make signoff` | each level to GDS with its views, sign-off and own checks, with the time of each step in `build/signoff/make_signoff.txt`; `SIGNOFF_LEVELS=lp` (or `release`, `eco`, `grade`, `spare`, `metal`) runs one level |
| `tb/run_bench.sh` | the testbench runs in Verilator |

## Documents

- [Row-to-column page converter specification](doc/spec.rst), with the floorplan and clocking
- [Interface](doc/interface.rst): ports, registers and handshakes
- [Integration notes](doc/integration.rst): views, pins, M7, supplies, clocks, resets, scan, the page-store banking and each release's figures
- [Floorplan](doc/floorplan.rst), as built, with the spare plan, the metal-only change and the power recovery
- [Design review](doc/design_review.rst) of the plan, the spare plan, the metal-only change and the power recovery
- [Release notes](doc/release_notes.rst): what each release changed and closed, its figures and its release run
- [Runs](runs/README.rst): the table of runs, with a record of each run that decided something
- [Tools](tools/README.rst): versions and which tool runs each step
