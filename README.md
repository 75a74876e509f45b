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
places it four times. Release 3.1 (`r2c_balance`) is the current release:
release 3.0's die (237.33 x 158.22 um), pins and M7 stripes, so it drops into
release 3.0's place, with the memories' clocks balanced against their
registers, the power grid kept off the memories' pin strips and the hold
repair correlated to sign-off. Its stream ports close at the edge at which a
core reset reaches the logic behind them, and there alone its RTL differs
from release 3.0's. Release 3.0 (`r2c_compact`) stays buildable as released,
and release 2.0 (`r2c_lp`) stays offered in the earlier outline. The figures
of release 3.1 below come from its second layout, run `signoff_balance_2` at
commit `b2391ef`, and the [release notes](doc/release_notes.rst) give each
release, its levels, its figures and how it was released.

<img src="runs/signoff_balance_2.png" width="293" alt="release 3.1 after routing">

Release 3.1 after routing (run `signoff_balance_2`), drawn from its hand-off
DEF: cells in grey, the 14 macros, and the M7 wires in pink, which keep out of
the reserved stripes.

## Targets

Release 3.1's figures are those of run `signoff_balance_2` (commit
`b2391ef`), release 3.0's of run
`signoff_compact` (in release run `release_3_0`, commit `3381dd2`) and release
2.0's of run `signoff_lp` (in release run `release_2_0`, commit `73128db`).
The shift rows of releases 2.0 and 3.0 were signed off again with the current
shift constraints in run `signoff_balance_2` and read the same. A check or run
named in a cell is the source of that figure.

| Target | Limit | Release 2.0 `r2c_lp` | Release 3.0 `r2c_compact` | Release 3.1 `r2c_balance` |
|---|---|---|---|---|
| sign-off, func and shift at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, recorded; release bars met | SIGNOFF PASS, recorded; release bars met | SIGNOFF PASS, 28 checks, recorded, 30 of 30 own steps (the drop-in check on a second run); release bars SIGNOFF PASS, 29 checks (`signoff run --release`) |
| die area | 2.0: at most 44,511 um2; 3.0 and 3.1: at most 38,000 um2 | 44,510 um2 | 37,550 um2 | 37,550 um2 (237.33 x 158.22 um) |
| power, workload at TT | at most 65.0 mW | 58.2 mW | 58.7 mW | 58.8 mW |
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | 0 ps | +111.8 ps | +80.7 ps | +75.2 ps |
| hold at FF (and TT, SS), both modes | 0 ps | +3.1 ps (+13.3, +27.9) | +5.9 ps (+16.8, +33.9) | +2.7 ps (+12.6, +29.2) |
| shift mode setup at SS | 0 ps | +787.3 ps | +790.8 ps | +879.2 ps |
| clock gates' enables, setup at SS and hold at FF | 0 ps | memories +384.3, +85.0 ps; registers +122.5, +88.2 ps | memories +354.7, +124.4 ps; registers +115.5, +99.7 ps | memories +318.3, +144.7 ps; registers +113.2, +123.5 ps (`balance-gate-slack`) |
| global route, gcell edges over the reserve at the stage's end; fresh route | none; none | 3; 2 (open) | 10; 10 (open) | 15; 25 (open, `signoff/pending`) |
| detailed route and DRC | no violation | none | none | none |
| static IR drop per rail | at most 2% | 0.42% | 0.49% | 0.65% (4.5 mV) |
| hold buffers in the final layout; in front of memory write data | 3.1: at most 1,591 | 1,591; 960 | 2,563; 1,458 | 1,051; 599 (`balance-hold-census`, `balance-memory-hold-trace`) |
| worst memory clock gap at FF | 3.1: at most 47.4 ps | 47.4 ps | 47.4 ps | 32.0 ps |
| clock skew and mean insertion at the registers, SS | | 41.8 and 266.3 ps | 42.0 and 273.7 ps | 74.5 and 285.2 ps (`views-compare`) |
| SLVT share of instances | at most 32% | 2.7% | 2.7% | 3.2% |
| free M7 tracks over the block | at least a third | 1,569 of 4,004 | 1,363 of 3,675 | 1,381 of 3,675 (37.6%) |
| pins | 3.1: drop-in equal to 3.0 | equal to 1.1 | 1.1's names, layers and order | equal to 3.0 (`balance-check-dropin`) |
| spare plan met | counts, ties, open outputs, clocks, reach, no chain | 668 spares | 756 spares | 842 spares, 29 clusters (`balance-check-spares`) |
| routed wirelength | | 952,210 um | 1,033,486 um | 1,052,957 um |
| page time, workload, 4 lanes; line fetch | at most 320 and 3 cycles | 293, 3 | 293, 3 | 293, 3 |
| coverage, lines and branches; mutants caught | 90%; 85% of 30, 70% of 20 | 98.9%, 99.0%; 90%, 100% | the same | the same |
| hand-off SDC read back against sign-off | record tolerance | within 1.5 ps | within 7.2 ps | within 2.6 ps (`balance-check-handoff-sdc`) |
| timing models against the flat block | 10 ps after the clock offset | within 0.5 ps | within 0.7 ps | within 0.9 ps (`balance-views-compare`) |

The memories are fakeram models with a typical view only, so timing at their
pins, the power and the IR drop are estimates.

## Closed and open

Release 3.1's second layout closes two faults of the first. Its stream ports
close at the third `core_clk` edge after `core_rst_n` falls, the edge at which
the logic behind them enters reset, and test `reset_transfers`, which fails on
release 3.0's RTL (`make balance-bench-selftest`), checks it. The shift
constraints of every level now clock the registers behind the clock gates,
which holding `scan_en` on the port had left unclocked in the placed-design
check and in the hand-off shift SDC, and `make check-placed` finds no
unconstrained endpoint in either mode. Release 3.1 signs off in both modes at
every corner with its release bars. Sign-off's own sessions had clocked those
registers before, and each earlier level's shift mode, signed off again with
the new constraints, reads unchanged slack (record `signoff_balance_2`). The hold buffers and the
memory clocks stay closed: 1,051 hold buffers (at most 1,591), 599 of them in
front of memory write data, and every memory's clock gap at FF under release
2.0's worst (32.0 ps). The grid keeps no stack on a memory's pin strip, with
IR at 0.65% (at most 2%). Design review rows B1, B2, B4 and B5 are closed, and
B3 in part (the skew below). The second layout was built and signed off in
the working tree. The release run `release_3_1`, from a fresh clone of
`2201aed`, released the first layout and each earlier level.
Open:

- Release 3.1's global route ends with 15 gcell edges one track over the
  reserve and a fresh route with 25 (`signoff/pending`), against 2 and 5 on
  the first layout. The stream ports' two gates changed the netlist and the
  placement moved with it. At the stage's end 8 edges lie at the pin edges of
  bank 1's low memory and columns 0, 2 and 6, and 7 among the cells west of
  bank 1's high memory. No attempt was made on them in this layout, and the
  detailed route is clean (record `signoff_balance_2`).
- The skew at the registers is 74.5 ps at SS (release 3.0 42.0), and setup at
  SS 5.5 ps under release 3.0's. The tree itself spreads the registers over
  56.5 ps on the placement estimate, so the spread comes from the tree on this
  placement, not from the routed wires as on the first layout. Why was not
  traced.
- `reg_ack` falls one edge after the register side enters a register reset,
  so an acknowledge raised at the second edge is seen at the third. It
  completes a transfer that the core side has already carried out, as the
  interface gives it, and was left so.
- The clock gates' power saving on silicon depends on the memories' own clock
  power when `ce_in` is low, which their views do not model (row P1).
- The items of the earlier releases that still hold are listed in the release
  notes.

CI places release 1.0 and the releases on offer, 2.0 and 3.1, through global
placement with their placed-design, floorplan and spare checks and early
sign-off, and checks release 3.0, the grade and the spare-cell base early on
their netlists. The placed-design check runs `check_setup` in both modes. Its
74 steps passed in 29.6 minutes on commit `62aff61`, beside five of the
earlier levels' shift sign-offs (a run of `99ac857` failed the early sign-off
of the four levels checked on their netlists, whose shift constraints then
held an empty case analysis).

## Building

The project needs the machine's EDA tools: the synthesis, place-and-route,
simulation and equivalence tools named in [Tools](tools/README.rst), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, KLayout, and the
sign-off command `signoff`, which is the project's sign-off. The ASAP7 kit
comes from `$FLOW_HOME/platforms/asap7` and is copied into `build/` without the
withdrawn 256x256 macro.

| Command | Result |
|---|---|
| `make ci` | the test command: model, unit testbenches and sign-off function checks of every level, the gate testbenches and the memory-gate check's self-test, synthesis, placement of release 1.0, 2.0 and 3.1 with the placed-design, floorplan and spare checks, macro, abstract, drop-in, scan and four-state checks, equivalence and the early sign-off runs (each level's layout after placement, its views and its whole sign-off are left to `make signoff`) |
| `make` | every hand-off view of the eight levels: GDS, netlist, abstract, a timing model and SPEF for each corner and the SDC of each mode and corner, in `build/final` and `build/views` for release 1.0 and in `build/LEVEL/final` and `build/LEVEL/views` for `eco`, `1g`, `spare`, `metal`, `lp`, `compact` and `balance`, with the spare lists and the RTL of releases 2.0, 3.0 and 3.1 (`views/rtl`, `views/r2c.f`) |
| `make balance-place`, `make balance-grt`, `make balance-eco`, `make balance-views` | release 3.1's layout up to a stage, in `build/balance` (`balance-STAGE` for each stage; `compact-STAGE` for release 3.0), on four layout threads |
| `make LEVEL=balance congestion-map` | a layout's cells by unit and its gcell edges over the reserve, as in record `balance_trials` |
| `make LEVEL=balance memory-hold-trace` | the hold buffers in front of each memory's write data and the memory clock's arrival against its write data registers', at FF on the views' parasitics |
| `make LEVEL=balance clock-spread` | the registers' clock arrival at SS at each stage on the placement estimate and on the final layout's SPEF, and the clock nets where the two part |
| `make lp-src`, `make lp-synth` | release 2.0's patched copy in `build/lp/src` (release 1.4's patches, then those of `eco/lp`) and its netlist |
| `make balance-src`, `make balance-synth` | release 3.1's patched copy in `build/balance/src` (release 2.0's patches, then those of `eco/balance`) and its netlist |
| `make balance-bench-selftest` | release 3.1's reset test on release 3.0's RTL, where it must fail |
| `make lp-place`, `make lp-grt`, `make lp-eco`, `make lp-views` | release 2.0's layout up to a stage, in `build/lp` (`lp-STAGE` for each stage) |
| `make lp-power-estimate POWER_STAGE=5_1_grt` | the flow's power estimate of a stage on the workload's activity |
| `make power-breakdown`, `make power-shares` | the power by kind and unit of a sign-off run, and the workload's access and held shares |
| `make lp-check-memory-gates`, `make lp-gates-bench`, `make lp-gate-slack` | the memory-gate check, the gate testbenches, and the gates' enable slack with the memories' clock arrival |
| `make signoff` | each level to GDS with its views, sign-off and own checks, with the time of each step in `build/signoff/make_signoff.txt`; `SIGNOFF_LEVELS=balance` (or `release`, `eco`, `grade`, `spare`, `metal`, `lp`, `compact`) runs one level |
| `tb/run_bench.sh` | the testbench runs in Verilator |

## Documents

- [Row-to-column page converter specification](doc/spec.rst), with the floorplan and clocking
- [Interface](doc/interface.rst): ports, registers and handshakes
- [Integration notes](doc/integration.rst): views, pins, M7, supplies, clocks, resets, scan, the page-store banking and each release's figures
- [Floorplan](doc/floorplan.rst), as built, with the spare plan, the metal-only change, the power recovery, the area recovery and the balanced level
- [Design review](doc/design_review.rst) of the plan, the spare plan, the metal-only change, the power recovery, the area recovery's floorplan and the balanced level
- [Release notes](doc/release_notes.rst): what each release changed and closed, its figures and its release run
- [Runs](runs/README.rst): the table of runs, with a record of each run that decided something
- [Tools](tools/README.rst): versions and which tool runs each step
