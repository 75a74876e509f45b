# r2c: row-to-column page converter

`r2c` converts 8 KB slotted heap pages of the host database, received on a
256-bit AXI4-Stream, into 128-row columnar chunks sent on a second 256-bit
AXI4-Stream. Four walker lanes decode tuple headers, null bitmaps and
variable-length headers and extract up to eight projected columns, which a
scatter crossbar writes into skewed column buffers for the drain. It is one
flat ASAP7 block at 850 MHz with 14 SRAM macros of the current memory
release, placed four times in the storage offload controller.

![r2c after routing](runs/signoff_second.png)

The picture is the final layout of run `signoff_second`, drawn from the
hand-off DEF: cells in grey, the 14 macros (page store along the south-west,
column buffers in the east), and the M7 wires in pink, which keep out of the
reserved stripes.

## Targets and results

The RTL was frozen at commit `d1fc696`, with 8,194 um2 of standard cells
and 12,991 um2 of macros after synthesis, which fix the 3:2 outline at a die
of 258.39 x 172.26 um and a core of 256.23 x 170.10 um. Layout and sign-off figures come from
run `signoff_second` (the flow committed in `7ffe665`). Run `signoff_clean`,
`make signoff` in a fresh clone of `0203d90` with an empty build folder,
repeated every figure and gave SIGNOFF PASS with all 29 checks and every own
check passing. Bench figures are the sign-off command's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sign-off, func and shift at SS and FF | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `signoff_clean` |
| page time, workload, 4 lanes | at most 320 cycles | 293 cycles | `test=workload` |
| line fetch, address register to window | at most 3 cycles | 3 cycles | `test=workload` |
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | 0 ps | +68.1 ps | `signoff_second` |
| hold at FF (and SS, TT) | 0 ps | +10.4 ps | `signoff_second` |
| shift mode setup at SS | 0 ps | +954.8 ps | `signoff_second` |
| static IR drop per rail | at most 2% | 0.73% (5.1 mV) | `signoff_second` |
| SLVT share of instances | at most 32% | 2.3% | `signoff_second` |
| utilization at the floorplan | 52% | 51.9% (55.7% after routing) | `place_second`, `signoff_second` |
| outline | 3:2 | die 258.39 x 172.26 um, core 256.23 x 170.10 um | `signoff_second` |
| synthesized cells | about 50,000 | 53,913 (44,889 at 3 lanes) | `lanes_trial`, `signoff_second` |
| free M7 tracks over the block | at least a third | 1,754 of 4,004 (43.8%) | `signoff_second` |
| macros | released shapes only | 5 x 256x128, 8 x 256x64, 1 x 256x32 | `check-macros`, `check-macros-gds` |
| coverage, lines and branches | 90% | 98.9%, 99.2% | `signoff_second` |
| mutants caught | 85% of 30, 70% of 20 | 90%, 100% | `signoff_second` |
| power, workload at TT | | 81.7 mW (62.9 mW in the memories) | `signoff_second` |

The memories are fakeram models with a typical timing view only, so timing at
their pins, the power and the IR drop are estimates.

Known weaknesses:

- Global routing ends with 37 gcell edges one track over the routing reserve
  (record `route_second`). Each still has free tracks and detailed routing is
  clean, but the rule of a global route without overflow is not met.
- Three mutants survive the testbench: a round-robin priority bit of a
  page-store bank, bit 27 of the `CHUNKS` counter, and the write enable of one
  column macro stuck at 1 (it rewrites an entry just after the drain has read
  it, which no port shows).
- Hold repair added 10,142 buffers, 8,353 of them on scan paths.

## Building

The project needs the machine's EDA tools: the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, KLayout, and the
sign-off command `signoff`, which is the project's sign-off. The ASAP7 kit
comes from `$FLOW_HOME/platforms/asap7` and is copied into `build/` without
the withdrawn 256x256 macro.

| Command | Result |
|---|---|
| `make ci` | the test command: model self-check, sign-off function checks (bench, coverage, mutants), synthesis, placement, placed-design, floorplan, macro, scan and four-state checks, equivalence and the early sign-off run |
| `make synth` | `build/synth/r2c.v` |
| `make place` | the placed design in `build/layout/results` |
| `make signoff` | every stage to GDS, the ECO and the views, then the whole sign-off and the project's own checks (about 25 minutes) |
| `make views` | the hand-off views: `build/final/r2c.gds`, `build/views/r2c.lef`, `build/views/r2c_{SS,TT,FF}.lib`, `build/final/r2c.v`, `build/final/r2c_*.spef`, SDC copies |
| `tb/run_bench.sh` | the testbench runs in Verilator |
| `python3 model/gen_cases.py` | regenerates the testbench cases in `tests/cases` |

## Documents

- Row-to-column page converter specification, with the floorplan and clocking (`doc/spec.rst`)
- Interface: ports, registers and handshakes (`doc/interface.rst`)
- Integration notes, with the page-store banking (`doc/integration.rst`)
- Floorplan, as built (`doc/floorplan.rst`)
- Design review of the plan (`doc/design_review.rst`)
- Runs: the table of runs, with a record of each run that decided something (`runs/README.rst`)
- Tools: versions and which tool runs each step (`tools/README.rst`)
