include = "signoff/r2c.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/r2c.v"
def = "build/final/r2c.def"
gds = "build/final/r2c.gds"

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
