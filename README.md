# r2c: row-to-column page converter

`r2c` converts 8 KB slotted heap pages of the host database, received on a
256-bit AXI4-Stream, into 128-row columnar chunks sent on a second 256-bit
AXI4-Stream. Four walker lanes decode tuple headers, null bitmaps and
variable-length headers and extract up to eight projected columns, which a
scatter crossbar writes into skewed column buffers for the drain. It is one
flat ASAP7 block at 850 MHz with 14 SRAM macros of the current memory
release, placed four times in the storage offload controller.

![r2c after placement](runs/place_second.png)

The picture is the placed design of run `place_second` (commit `82d8595`
with the RTL of that time): page store in the south-west, column buffers in
the east, the M7 reservation stripes in red.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| page time, workload, 4 lanes | at most 320 cycles | 293 cycles | `test=workload`, `ff94228` |
| line fetch, address register to window | at most 3 cycles | 3 cycles | `test=workload`, `ff94228` |
| synthesized cells | about 50,000 | 53,927 (44,889 at 3 lanes) | `lanes_trial`, `ff94228` |
| core_clk setup at SS, after placement | 1.176 ns, within 5% | +73 ps | `place_second`, `82d8595` |
| utilization at the floorplan | 52% | 51.9% | `place_second`, `82d8595` |
| SLVT share of instances | at most 32% | 3.5% | `place_second`, `82d8595` |
| outline | 3:2 | 259.20 x 172.80 um die | `place_second`, `82d8595` |
| testbench runs | all pass | 10 of 10 | `signoff --only bench`, `7f6934b` |
| coverage, lines and branches | 90% | passed | `signoff --only coverage`, `7f6934b` |
| mutants caught | 26 of 30, 14 of 20 | passed, 3 survivors | `signoff --only mutants`, `7f6934b` |
| static IR drop | at most 2% per rail | not yet measured on a routed design | |
| sign-off in both modes at SS and FF | SIGNOFF PASS | not yet run on a routed design | |

The design is not signed off. Open items stand in `signoff/pending`, and
the runs behind each figure are recorded in `runs/`.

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
| `make signoff` | every stage to GDS, the ECO and the views, then the whole sign-off and the project's own checks |
| `tb/run_bench.sh` | the testbench runs in Verilator |
| `python3 model/gen_cases.py` | regenerates the testbench cases in `tests/cases` |

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and handshakes
- `doc/integration.rst`: integration notes and the page-store banking
- `doc/floorplan.rst`: the floorplan as built
- `doc/design_review.rst`: the review of the plan
- `runs/README.rst`: the table of runs
