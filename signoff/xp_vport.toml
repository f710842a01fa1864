include = "signoff/xp_vport.limits.toml"
design = "designs/xp_vport.json"

[files]
synth = "build/xp_vport/synth.v"
def = "build/xp_vport/final.def"
gds = "build/xp_vport/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xp_vport_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xp_vport_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"
