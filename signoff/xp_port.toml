include = "signoff/xp_port.limits.toml"
design = "designs/xp_port.json"

[vars]
build = "build"

[files]
synth = "$build/xp_port/synth.v"
def = "$build/xp_port/final.def"
gds = "$build/xp_port/final.gds"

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

# PORT BUDGETS (the first budget record)
[[timing.port]]
name = ["rx_valid", "rx_vc*", "rx_flit*"]
modes = ["func"]
input_ns = [0.0, 0.72]

[[timing.port]]
name = ["rx_credit*", "tx_*"]
modes = ["func"]
output_ns = [0.0, 0.69]

[[timing.port]]
name = ["xb_in_valid", "xb_in_vc*"]
modes = ["func"]
input_ns = [0.045, 0.45]

[[timing.port]]
name = ["xb_in_flit*"]
modes = ["func"]
input_ns = [0.045, 0.745]

[[timing.port]]
name = ["xb_out_flit*"]
modes = ["func"]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["sa_req_*"]
modes = ["func"]
output_ns = [0.0, 0.74]

[[timing.port]]
name = ["sa_grant"]
modes = ["func"]
input_ns = [0.045, 0.775]

[[timing.port]]
name = ["sa_credit_ok*"]
modes = ["func"]
input_ns = [0.045, 0.28]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["err_*"]
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.655]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.715]

[[timing.port]]
name = ["xb_in_*", "sa_grant", "sa_credit_ok*"]
modes = ["shift"]
input_ns = [0.045, 6.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["rx_credit*", "tx_*"]
modes = ["func", "shift"]
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
