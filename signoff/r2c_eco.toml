include = "signoff/r2c.limits.toml"
design = "$eco_src/design.json"
patience = 3

[vars]
eco_src = "build/eco/src"

[files]
synth = "build/eco/synth/r2c.v"
def = "build/eco/final/r2c.def"
gds = "build/eco/final/r2c.gds"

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

# release 1.0's final layout, which the ECO stage starts from
[frozen]
start = "build/final/r2c.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]

except = [
  # removed
  "_072679_", "_072680_", "_077148_", "_077149_", "_077150_", "_077151_", "_077152_", "_079305_",
  "_079306_", "_079307_", "_079308_", "_084914_", "_084919_", "_084920_", "_084928_",
  # added to the clock tree
  "u_regs.irq_enable[2]$_SDFFE_PP0P_", "u_regs.irq_status[2]$_SDFF_PP0_",
]
reason = "The fifteen gates were removed because they fed only the data pins of u_regs.irq_level and u_regs.response_rdata[2], whose new cones replace them. The two registers are the new IRQ_ENABLE and IRQ_STATUS bits, each added as a sink on the nearest leaf of the core_clk tree."

# bounds from the patch's cones, counted before the layout stage ran (run record eco_overflow_irq)
[[goal]]
figure = "cells_added"
max = 106

[[goal]]
figure = "cells_removed"
max = 15

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 237
