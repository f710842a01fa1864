include = "signoff/xp_port.limits.toml"
design = "designs/xp_port.json"

[files]
synth = "build/xp_port/synth.v"
def = "build/xp_port/final.def"
gds = "build/xp_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xp_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xp_port_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"
