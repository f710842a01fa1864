include = "signoff/xp_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/xp_top/synth.v"
def = "build/xp_top/final.def"
gds = "build/xp_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xp_top_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

[[macro]]
name = "xp_port"
lef = "build/xp_port/xp_port.lef"
gds = "build/xp_port/final.gds"
lib = { slow = "build/xp_port/xp_port_slow.lib", fast = "build/xp_port/xp_port_fast.lib", typical = "build/xp_port/xp_port_typical.lib" }

[[macro]]
name = "xp_vport"
lef = "build/xp_vport/xp_vport.lef"
gds = "build/xp_vport/final.gds"
lib = { slow = "build/xp_vport/xp_vport_slow.lib", fast = "build/xp_vport/xp_vport_fast.lib", typical = "build/xp_vport/xp_vport_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"
