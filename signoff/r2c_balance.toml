# the balanced level of release 3.1: its own netlist in release 3.0's outline and pins, with the memories'
# clocks balanced against their registers and the grid kept off the memories' pin strips (floorplan
# document, sections "Clocking" and "Power grid")
include = "signoff/r2c_balance.limits.toml"
design = "build/balance/design.json"
patience = 3

[files]
synth = "build/balance/synth/r2c.v"
def = "build/balance/final/r2c.def"
gds = "build/balance/final/r2c.gds"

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
