# the spare-cell base: release 1.1's function at the release's clock, laid out on its own with the
# spare cells of the floorplan document's plan
include = "signoff/r2c.limits.toml"
design = "build/metal/src/design.json"
patience = 3

[files]
synth = "build/metal/synth/r2c.v"
def = "build/metal/final/r2c.def"
gds = "build/metal/final/r2c.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/r2c_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/r2c_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into the two-stage reset synchroniser of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_flag", "u_regs.acknowledge_flag", "u_regs.irq_level"]
reason = "four-phase request and acknowledge flags and the interrupt level, each into a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_addr", "u_reg_port.request_wdata"]
gated_by = ["u_regs.u_request_sync.stage*"]
reason = "request held in reg_clk registers while the request flag is raised; sampled only after the synchronised flag is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_rdata", "u_regs.response_err"]
gated_by = ["u_reg_port.u_acknowledge_sync.stage*"]
reason = "response held in core_clk registers while the acknowledge flag is raised; captured only after the synchronised flag is seen"

[[allow]]
what = "unread_input"
names = ["reg_wdata"]
reason = "no register field is wider than 7 bits, so write data bits 31:7 are ignored, as the register map gives them"

# the spare-cell base's final layout, which the metal-only change starts from
[frozen]
start = "build/spare/final/r2c.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "A metal-only change: the spares are already placed, so no cell is added, removed or moved, and it is wired on M2 to M5 with the spares' M1 pins. The spare flops were sinks of the clock tree from the start."

# bounds counted from the mapping before the ECO stage ran (run record metal_stage)
# No cell is added, removed, moved or resized: every gate of the change is a spare of the base.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The stage's plan (record metal_stage) puts the change on 37 spare gates and 2 spare flops, so 39
# new nets. They join 48 existing nets (46 that the gates read, on the nets themselves or on their
# buffer trees, and the scan-enable nets of the two neighbours on their chains), take inputs from the
# tie nets of 5 clusters, cut the old data nets of the 2 changed registers, and move 2 scan-in nets:
# 96 nets.
[[goal]]
figure = "nets_rerouted"
max = 96
