include = "signoff/xp_top.limits.toml"
design = "design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/xp_top/synth.v"
def = "$build/xp_top/final.def"
gds = "$build/xp_top/final.gds"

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
lef = "$build/xp_port/xp_port.lef"
gds = "$build/xp_port/final.gds"
lib = { slow = "$build/xp_port/xp_port_slow.lib", fast = "$build/xp_port/xp_port_fast.lib", typical = "$build/xp_port/xp_port_typical.lib" }

[[macro]]
name = "xp_vport"
lef = "$build/xp_vport/xp_vport.lef"
gds = "$build/xp_vport/final.gds"
lib = { slow = "$build/xp_vport/xp_vport_slow.lib", fast = "$build/xp_vport/xp_vport_fast.lib", typical = "$build/xp_vport/xp_vport_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# INPUTS THAT THE DESIGN DOES NOT READ
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]"]
reason = "the APB block decodes a transfer in its first cycle with psel high and registers its response there, so penable is not needed; protection attributes are not used (interface: APB registers)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, addressed by paddr[11:2]"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[7]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "bits that no writable register field holds (interface: register map); they read as zero"

# CLOCK-DOMAIN CROSSINGS (clk and pclk, and the asynchronous resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.hs_req", "u_status.hs_ack", "u_status.err_sticky"]
reason = "two-flop synchronisers: the configuration handshake's request into clk and acknowledge into pclk, and each sticky error bit (a level that only rises between clears) into pclk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage1", "u_rst_core.stage2"]
modes = ["func"]
reason = "core reset: asynchronous assertion, release through two flops of clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_regs.core_reset_caught_n"]
modes = ["func"]
reason = "core reset into pclk: a flop that rst_n clears at once and that sets again at the first pclk edge after rst_n rises, so every assertion, however short, holds its output low across at least one rising pclk edge; its only load is the two-flop pclk synchroniser u_regs.u_core_reset_sync, whose output clears the pclk snapshot of the error counts at pclk edges alone"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "past the synchroniser the core reset reaches the clk registers and the partitions' rst_n only through u_rst_core's two flops, whose clear asserts it at once and whose release comes two clk edges after rst_n rises; every register that it resets does so synchronously. The bench's core_reset run routes after rst_n alone"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_apb.stage1", "u_rst_apb.stage2"]
modes = ["func"]
reason = "APB reset: asynchronous assertion, release through two flops of pclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_x", "u_regs.cfg_y", "u_regs.cfg_z", "u_regs.cfg_x_west", "u_regs.cfg_cols_m1", "u_regs.cfg_rows_m1", "u_regs.credit_limit", "u_regs.cfg_take", "u_regs.clear_mask", "u_regs.snap_take"]
reason = "held in pclk from the start of a handshake to its end; the core takes them on load, the synchronised request without its acknowledge. The core also copies the configuration at every clk edge of a core reset and at the third clk edge after rst_n rises (started_q low), with no synchroniser; the specification forbids any configuration write to begin in the two pclk cycles before the release of rst_n, and presetn to be asserted from two pclk cycles before that release until four clk cycles after it, so the registers stand still at the last of those edges, and a mixed copy taken earlier in the reset is overwritten"

[[crossing]]
scheme = "qualified"
from = ["u_status.parity_held", "u_status.illegal_held"]
to = ["u_regs.parity_snap", "u_regs.illegal_snap"]
reason = "held in clk from the rise of the synchronised request of a snapshot write, once a request and with no reset, until the next request; the pclk side takes them when the synchronised acknowledge completes that handshake, and a pclk read only samples the pclk snapshot"

# POWER FEEDS
# Written by scripts/power_sources.py from build/xp_top/tile_pdn.def: a lattice of feed points at 20 um in both
# directions on the M9 straps outside the bond window, and each supply terminal in the window.
[power]
sources.VDD = [
  ["M9", 12.485, 10.000],
  ["M9", 12.485, 30.000],
  ["M9", 12.485, 50.000],
  ["M9", 12.485, 70.000],
  ["M9", 12.485, 90.000],
  ["M9", 12.485, 110.000],
  ["M9", 12.485, 130.000],
  ["M9", 12.485, 150.000],
  ["M9", 12.485, 170.000],
  ["M9", 12.485, 190.000],
  ["M9", 12.485, 210.000],
  ["M9", 12.485, 230.000],
  ["M9", 12.485, 250.000],
  ["M9", 30.485, 10.000],
  ["M9", 30.485, 30.000],
  ["M9", 30.485, 50.000],
  ["M9", 30.485, 70.000],
  ["M9", 30.485, 90.000],
  ["M9", 30.485, 110.000],
  ["M9", 30.485, 130.000],
  ["M9", 30.485, 150.000],
  ["M9", 30.485, 170.000],
  ["M9", 30.485, 190.000],
  ["M9", 30.485, 210.000],
  ["M9", 30.485, 230.000],
  ["M9", 30.485, 250.000],
  ["M9", 48.485, 10.000],
  ["M9", 48.485, 30.000],
  ["M9", 48.485, 50.000],
  ["M9", 48.485, 70.000],
  ["M9", 48.485, 90.000],
  ["M9", 48.485, 110.000],
  ["M9", 48.485, 130.000],
  ["M9", 48.485, 150.000],
  ["M9", 48.485, 170.000],
  ["M9", 48.485, 190.000],
  ["M9", 48.485, 210.000],
  ["M9", 48.485, 230.000],
  ["M9", 48.485, 250.000],
  ["M9", 72.485, 10.000],
  ["M9", 72.485, 30.000],
  ["M9", 72.485, 50.000],
  ["M9", 72.485, 70.000],
  ["M9", 72.485, 90.000],
  ["M9", 72.485, 110.000],
  ["M9", 72.485, 130.000],
  ["M9", 72.485, 150.000],
  ["M9", 72.485, 170.000],
  ["M9", 72.485, 190.000],
  ["M9", 72.485, 210.000],
  ["M9", 72.485, 230.000],
  ["M9", 72.485, 250.000],
  ["M9", 90.485, 10.000],
  ["M9", 90.485, 30.000],
  ["M9", 90.485, 50.000],
  ["M9", 90.485, 70.000],
  ["M9", 90.485, 90.000],
  ["M9", 90.485, 110.000],
  ["M9", 90.485, 130.000],
  ["M9", 90.485, 150.000],
  ["M9", 90.485, 170.000],
  ["M9", 90.485, 190.000],
  ["M9", 90.485, 210.000],
  ["M9", 90.485, 230.000],
  ["M9", 90.485, 250.000],
  ["M9", 108.485, 10.000],
  ["M9", 108.485, 30.000],
  ["M9", 108.485, 50.000],
  ["M9", 108.485, 70.000],
  ["M9", 108.485, 90.000],
  ["M9", 108.485, 110.000],
  ["M9", 108.485, 130.000],
  ["M9", 108.485, 150.000],
  ["M9", 110.055, 250.000],
  ["M9", 110.055, 175.423],
  ["M9", 132.485, 10.000],
  ["M9", 132.485, 30.000],
  ["M9", 132.485, 50.000],
  ["M9", 132.485, 70.000],
  ["M9", 132.485, 90.000],
  ["M9", 132.485, 110.000],
  ["M9", 132.485, 130.000],
  ["M9", 132.485, 150.000],
  ["M9", 129.255, 250.000],
  ["M9", 129.255, 175.423],
  ["M9", 150.485, 10.000],
  ["M9", 150.485, 30.000],
  ["M9", 150.485, 50.000],
  ["M9", 150.485, 70.000],
  ["M9", 150.485, 90.000],
  ["M9", 150.485, 110.000],
  ["M9", 150.485, 130.000],
  ["M9", 150.485, 150.000],
  ["M9", 150.855, 250.000],
  ["M9", 150.855, 175.423],
  ["M9", 168.485, 10.000],
  ["M9", 168.485, 30.000],
  ["M9", 168.485, 50.000],
  ["M9", 168.485, 70.000],
  ["M9", 168.485, 90.000],
  ["M9", 168.485, 110.000],
  ["M9", 168.485, 130.000],
  ["M9", 168.485, 150.000],
  ["M9", 168.485, 170.000],
  ["M9", 168.485, 190.000],
  ["M9", 168.485, 210.000],
  ["M9", 168.485, 230.000],
  ["M9", 168.485, 250.000],
  ["M9", 192.485, 10.000],
  ["M9", 192.485, 30.000],
  ["M9", 192.485, 50.000],
  ["M9", 192.485, 70.000],
  ["M9", 192.485, 90.000],
  ["M9", 192.485, 110.000],
  ["M9", 192.485, 130.000],
  ["M9", 192.485, 150.000],
  ["M9", 192.485, 170.000],
  ["M9", 192.485, 190.000],
  ["M9", 192.485, 210.000],
  ["M9", 192.485, 230.000],
  ["M9", 192.485, 250.000],
  ["M9", 210.485, 10.000],
  ["M9", 210.485, 30.000],
  ["M9", 210.485, 50.000],
  ["M9", 210.485, 70.000],
  ["M9", 210.485, 90.000],
  ["M9", 210.485, 110.000],
  ["M9", 210.485, 130.000],
  ["M9", 210.485, 150.000],
  ["M9", 210.485, 170.000],
  ["M9", 210.485, 190.000],
  ["M9", 210.485, 210.000],
  ["M9", 210.485, 230.000],
  ["M9", 210.485, 250.000],
  ["M9", 228.485, 10.000],
  ["M9", 228.485, 30.000],
  ["M9", 228.485, 50.000],
  ["M9", 228.485, 70.000],
  ["M9", 228.485, 90.000],
  ["M9", 228.485, 110.000],
  ["M9", 228.485, 130.000],
  ["M9", 228.485, 150.000],
  ["M9", 228.485, 170.000],
  ["M9", 228.485, 190.000],
  ["M9", 228.485, 210.000],
  ["M9", 228.485, 230.000],
  ["M9", 228.485, 250.000],
  ["M9", 252.485, 10.000],
  ["M9", 252.485, 30.000],
  ["M9", 252.485, 50.000],
  ["M9", 252.485, 70.000],
  ["M9", 252.485, 90.000],
  ["M9", 252.485, 110.000],
  ["M9", 252.485, 130.000],
  ["M9", 252.485, 150.000],
  ["M9", 252.485, 170.000],
  ["M9", 252.485, 190.000],
  ["M9", 252.485, 210.000],
  ["M9", 252.485, 230.000],
  ["M9", 252.485, 250.000],
  ["M7", 129.885, 186.573],
  ["M7", 132.285, 186.573],
  ["M7", 129.885, 200.973],
  ["M7", 132.285, 200.973],
  ["M7", 113.085, 210.573],
  ["M7", 149.085, 210.573],
  ["M7", 129.885, 215.373],
  ["M7", 132.285, 215.373],
  ["M7", 129.885, 229.773],
  ["M7", 132.285, 229.773],
]
sources.VSS = [
  ["M9", 9.685, 10.000],
  ["M9", 9.685, 30.000],
  ["M9", 9.685, 50.000],
  ["M9", 9.685, 70.000],
  ["M9", 9.685, 90.000],
  ["M9", 9.685, 110.000],
  ["M9", 9.685, 130.000],
  ["M9", 9.685, 150.000],
  ["M9", 9.685, 170.000],
  ["M9", 9.685, 190.000],
  ["M9", 9.685, 210.000],
  ["M9", 9.685, 230.000],
  ["M9", 9.685, 250.000],
  ["M9", 27.685, 10.000],
  ["M9", 27.685, 30.000],
  ["M9", 27.685, 50.000],
  ["M9", 27.685, 70.000],
  ["M9", 27.685, 90.000],
  ["M9", 27.685, 110.000],
  ["M9", 27.685, 130.000],
  ["M9", 27.685, 150.000],
  ["M9", 27.685, 170.000],
  ["M9", 27.685, 190.000],
  ["M9", 27.685, 210.000],
  ["M9", 27.685, 230.000],
  ["M9", 27.685, 250.000],
  ["M9", 51.685, 10.000],
  ["M9", 51.685, 30.000],
  ["M9", 51.685, 50.000],
  ["M9", 51.685, 70.000],
  ["M9", 51.685, 90.000],
  ["M9", 51.685, 110.000],
  ["M9", 51.685, 130.000],
  ["M9", 51.685, 150.000],
  ["M9", 51.685, 170.000],
  ["M9", 51.685, 190.000],
  ["M9", 51.685, 210.000],
  ["M9", 51.685, 230.000],
  ["M9", 51.685, 250.000],
  ["M9", 69.685, 10.000],
  ["M9", 69.685, 30.000],
  ["M9", 69.685, 50.000],
  ["M9", 69.685, 70.000],
  ["M9", 69.685, 90.000],
  ["M9", 69.685, 110.000],
  ["M9", 69.685, 130.000],
  ["M9", 69.685, 150.000],
  ["M9", 69.685, 170.000],
  ["M9", 69.685, 190.000],
  ["M9", 69.685, 210.000],
  ["M9", 69.685, 230.000],
  ["M9", 69.685, 250.000],
  ["M9", 87.685, 10.000],
  ["M9", 87.685, 30.000],
  ["M9", 87.685, 50.000],
  ["M9", 87.685, 70.000],
  ["M9", 87.685, 90.000],
  ["M9", 87.685, 110.000],
  ["M9", 87.685, 130.000],
  ["M9", 87.685, 150.000],
  ["M9", 87.685, 170.000],
  ["M9", 87.685, 190.000],
  ["M9", 87.685, 210.000],
  ["M9", 87.685, 230.000],
  ["M9", 87.685, 250.000],
  ["M9", 111.685, 10.000],
  ["M9", 111.685, 30.000],
  ["M9", 111.685, 50.000],
  ["M9", 111.685, 70.000],
  ["M9", 111.685, 90.000],
  ["M9", 111.685, 110.000],
  ["M9", 111.685, 130.000],
  ["M9", 111.685, 150.000],
  ["M9", 108.915, 250.000],
  ["M9", 108.915, 177.023],
  ["M9", 129.685, 10.000],
  ["M9", 129.685, 30.000],
  ["M9", 129.685, 50.000],
  ["M9", 129.685, 70.000],
  ["M9", 129.685, 90.000],
  ["M9", 129.685, 110.000],
  ["M9", 129.685, 130.000],
  ["M9", 129.685, 150.000],
  ["M9", 130.515, 250.000],
  ["M9", 130.515, 177.023],
  ["M9", 147.685, 10.000],
  ["M9", 147.685, 30.000],
  ["M9", 147.685, 50.000],
  ["M9", 147.685, 70.000],
  ["M9", 147.685, 90.000],
  ["M9", 147.685, 110.000],
  ["M9", 147.685, 130.000],
  ["M9", 147.685, 150.000],
  ["M9", 149.715, 250.000],
  ["M9", 149.715, 177.023],
  ["M9", 171.685, 10.000],
  ["M9", 171.685, 30.000],
  ["M9", 171.685, 50.000],
  ["M9", 171.685, 70.000],
  ["M9", 171.685, 90.000],
  ["M9", 171.685, 110.000],
  ["M9", 171.685, 130.000],
  ["M9", 171.685, 150.000],
  ["M9", 171.685, 170.000],
  ["M9", 171.685, 190.000],
  ["M9", 171.685, 210.000],
  ["M9", 171.685, 230.000],
  ["M9", 171.685, 250.000],
  ["M9", 189.685, 10.000],
  ["M9", 189.685, 30.000],
  ["M9", 189.685, 50.000],
  ["M9", 189.685, 70.000],
  ["M9", 189.685, 90.000],
  ["M9", 189.685, 110.000],
  ["M9", 189.685, 130.000],
  ["M9", 189.685, 150.000],
  ["M9", 189.685, 170.000],
  ["M9", 189.685, 190.000],
  ["M9", 189.685, 210.000],
  ["M9", 189.685, 230.000],
  ["M9", 189.685, 250.000],
  ["M9", 207.685, 10.000],
  ["M9", 207.685, 30.000],
  ["M9", 207.685, 50.000],
  ["M9", 207.685, 70.000],
  ["M9", 207.685, 90.000],
  ["M9", 207.685, 110.000],
  ["M9", 207.685, 130.000],
  ["M9", 207.685, 150.000],
  ["M9", 207.685, 170.000],
  ["M9", 207.685, 190.000],
  ["M9", 207.685, 210.000],
  ["M9", 207.685, 230.000],
  ["M9", 207.685, 250.000],
  ["M9", 231.685, 10.000],
  ["M9", 231.685, 30.000],
  ["M9", 231.685, 50.000],
  ["M9", 231.685, 70.000],
  ["M9", 231.685, 90.000],
  ["M9", 231.685, 110.000],
  ["M9", 231.685, 130.000],
  ["M9", 231.685, 150.000],
  ["M9", 231.685, 170.000],
  ["M9", 231.685, 190.000],
  ["M9", 231.685, 210.000],
  ["M9", 231.685, 230.000],
  ["M9", 231.685, 250.000],
  ["M9", 249.685, 10.000],
  ["M9", 249.685, 30.000],
  ["M9", 249.685, 50.000],
  ["M9", 249.685, 70.000],
  ["M9", 249.685, 90.000],
  ["M9", 249.685, 110.000],
  ["M9", 249.685, 130.000],
  ["M9", 249.685, 150.000],
  ["M9", 249.685, 170.000],
  ["M9", 249.685, 190.000],
  ["M9", 249.685, 210.000],
  ["M9", 249.685, 230.000],
  ["M9", 249.685, 250.000],
  ["M7", 129.885, 193.773],
  ["M7", 132.285, 193.773],
  ["M7", 113.085, 196.173],
  ["M7", 149.085, 196.173],
  ["M7", 129.885, 208.173],
  ["M7", 132.285, 208.173],
  ["M7", 129.885, 222.573],
  ["M7", 132.285, 222.573],
  ["M7", 113.085, 227.373],
  ["M7", 149.085, 227.373],
  ["M7", 129.885, 236.973],
  ["M7", 132.285, 236.973],
]
