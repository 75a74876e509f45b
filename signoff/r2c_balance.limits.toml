kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for ir analysis
[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeram7_256x32 = 1.2

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# page stream, dma neighbour adjacent
[[timing.port]]
name = "page_tready"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "page_*"
modes = ["func"]
input_ns = [0.0, 0.530]

# chunk stream, noc router across the die
[[timing.port]]
name = "chunk_tready"
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "chunk_*"
modes = ["func"]
output_ns = [0.0, 0.645]

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# test ports, and every port during shift
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# page rate at 4 lanes and the line fetch, from the workload run
[[goal]]
figure = "bench_page_cycles"
max = 320

[[goal]]
figure = "bench_fetch_cycles"
max = 3

# area recovery: 3:2 die from 62% starting utilization on release 2.0's cell
# area, about 15% below the 44,510 um2 of the 52% outline
[[goal]]
figure = "die_area_um2"
max = 38000

# the workload's power at the typical corner, held at release 2.0's limit
[[goal]]
figure = "power_mw"
max = 65.0
