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
reason = "held in pclk from the start of a handshake to its end; the core takes them on load, the synchronised request without its acknowledge (and, during a core reset, while rst_n holds the core)"

[[crossing]]
scheme = "other"
from = ["u_status.parity_snap", "u_status.illegal_snap"]
to = ["u_regs.prdata"]
reason = "snapshot counts change only in a snapshot handshake, which has completed before the APB can read them; the bench's error_counts run reads them after each snapshot"

# POWER FEEDS
# Written by scripts/power_sources.py from build/xp_top/tile_pdn.def: one feed point a rail every 20 um on the
# tile's M9 straps beyond the bond window, and each supply terminal in the window.
[power]
sources.VDD = [
  ["M9", 12.385, 30.000],
  ["M9", 12.385, 50.000],
  ["M9", 12.385, 70.000],
  ["M9", 12.385, 90.000],
  ["M9", 12.385, 110.000],
  ["M9", 12.385, 130.000],
  ["M9", 12.385, 150.000],
  ["M9", 12.385, 170.000],
  ["M9", 12.385, 190.000],
  ["M9", 12.385, 210.000],
  ["M9", 12.385, 230.000],
  ["M9", 12.385, 250.000],
  ["M9", 32.385, 30.000],
  ["M9", 32.385, 50.000],
  ["M9", 32.385, 70.000],
  ["M9", 32.385, 90.000],
  ["M9", 32.385, 110.000],
  ["M9", 32.385, 130.000],
  ["M9", 32.385, 150.000],
  ["M9", 32.385, 170.000],
  ["M9", 32.385, 190.000],
  ["M9", 32.385, 210.000],
  ["M9", 32.385, 230.000],
  ["M9", 32.385, 250.000],
  ["M9", 52.385, 30.000],
  ["M9", 52.385, 50.000],
  ["M9", 52.385, 70.000],
  ["M9", 52.385, 90.000],
  ["M9", 52.385, 110.000],
  ["M9", 52.385, 130.000],
  ["M9", 52.385, 150.000],
  ["M9", 52.385, 170.000],
  ["M9", 52.385, 190.000],
  ["M9", 52.385, 210.000],
  ["M9", 52.385, 230.000],
  ["M9", 52.385, 250.000],
  ["M9", 72.385, 30.000],
  ["M9", 72.385, 50.000],
  ["M9", 72.385, 70.000],
  ["M9", 72.385, 90.000],
  ["M9", 72.385, 110.000],
  ["M9", 72.385, 130.000],
  ["M9", 72.385, 150.000],
  ["M9", 72.385, 170.000],
  ["M9", 72.385, 190.000],
  ["M9", 72.385, 210.000],
  ["M9", 72.385, 230.000],
  ["M9", 72.385, 250.000],
  ["M9", 92.385, 30.000],
  ["M9", 92.385, 50.000],
  ["M9", 92.385, 70.000],
  ["M9", 92.385, 90.000],
  ["M9", 92.385, 110.000],
  ["M9", 92.385, 130.000],
  ["M9", 92.385, 150.000],
  ["M9", 92.385, 170.000],
  ["M9", 92.385, 190.000],
  ["M9", 92.385, 210.000],
  ["M9", 92.385, 230.000],
  ["M9", 92.385, 250.000],
  ["M9", 112.385, 30.000],
  ["M9", 112.385, 50.000],
  ["M9", 112.385, 70.000],
  ["M9", 112.385, 90.000],
  ["M9", 112.385, 110.000],
  ["M9", 112.385, 130.000],
  ["M9", 112.385, 150.000],
  ["M9", 132.385, 30.000],
  ["M9", 132.385, 50.000],
  ["M9", 132.385, 70.000],
  ["M9", 132.385, 90.000],
  ["M9", 132.385, 110.000],
  ["M9", 132.385, 130.000],
  ["M9", 132.385, 150.000],
  ["M9", 152.385, 30.000],
  ["M9", 152.385, 50.000],
  ["M9", 152.385, 70.000],
  ["M9", 152.385, 90.000],
  ["M9", 152.385, 110.000],
  ["M9", 152.385, 130.000],
  ["M9", 152.385, 150.000],
  ["M9", 172.385, 30.000],
  ["M9", 172.385, 50.000],
  ["M9", 172.385, 70.000],
  ["M9", 172.385, 90.000],
  ["M9", 172.385, 110.000],
  ["M9", 172.385, 130.000],
  ["M9", 172.385, 150.000],
  ["M9", 172.385, 170.000],
  ["M9", 172.385, 190.000],
  ["M9", 172.385, 210.000],
  ["M9", 172.385, 230.000],
  ["M9", 172.385, 250.000],
  ["M9", 192.385, 30.000],
  ["M9", 192.385, 50.000],
  ["M9", 192.385, 70.000],
  ["M9", 192.385, 90.000],
  ["M9", 192.385, 110.000],
  ["M9", 192.385, 130.000],
  ["M9", 192.385, 150.000],
  ["M9", 192.385, 170.000],
  ["M9", 192.385, 190.000],
  ["M9", 192.385, 210.000],
  ["M9", 192.385, 230.000],
  ["M9", 192.385, 250.000],
  ["M9", 212.385, 30.000],
  ["M9", 212.385, 50.000],
  ["M9", 212.385, 70.000],
  ["M9", 212.385, 90.000],
  ["M9", 212.385, 110.000],
  ["M9", 212.385, 130.000],
  ["M9", 212.385, 150.000],
  ["M9", 212.385, 170.000],
  ["M9", 212.385, 190.000],
  ["M9", 212.385, 210.000],
  ["M9", 212.385, 230.000],
  ["M9", 212.385, 250.000],
  ["M9", 232.385, 30.000],
  ["M9", 232.385, 50.000],
  ["M9", 232.385, 70.000],
  ["M9", 232.385, 90.000],
  ["M9", 232.385, 110.000],
  ["M9", 232.385, 130.000],
  ["M9", 232.385, 150.000],
  ["M9", 232.385, 170.000],
  ["M9", 232.385, 190.000],
  ["M9", 232.385, 210.000],
  ["M9", 232.385, 230.000],
  ["M9", 232.385, 250.000],
  ["M9", 252.385, 30.000],
  ["M9", 252.385, 50.000],
  ["M9", 252.385, 70.000],
  ["M9", 252.385, 90.000],
  ["M9", 252.385, 110.000],
  ["M9", 252.385, 130.000],
  ["M9", 252.385, 150.000],
  ["M9", 252.385, 170.000],
  ["M9", 252.385, 190.000],
  ["M9", 252.385, 210.000],
  ["M9", 252.385, 230.000],
  ["M9", 252.385, 250.000],
  ["M7", 113.085, 186.573],
  ["M7", 149.085, 186.573],
  ["M7", 103.485, 203.373],
  ["M7", 158.685, 203.373],
  ["M7", 122.685, 203.373],
  ["M7", 139.485, 203.373],
  ["M7", 113.085, 220.173],
  ["M7", 149.085, 220.173],
  ["M7", 103.485, 236.973],
  ["M7", 158.685, 236.973],
  ["M7", 122.685, 236.973],
  ["M7", 139.485, 236.973],
]
sources.VSS = [
  ["M9", 9.785, 10.000],
  ["M9", 9.785, 30.000],
  ["M9", 9.785, 50.000],
  ["M9", 9.785, 70.000],
  ["M9", 9.785, 90.000],
  ["M9", 9.785, 110.000],
  ["M9", 9.785, 130.000],
  ["M9", 9.785, 150.000],
  ["M9", 9.785, 170.000],
  ["M9", 9.785, 190.000],
  ["M9", 9.785, 210.000],
  ["M9", 9.785, 230.000],
  ["M9", 9.785, 250.000],
  ["M9", 29.785, 10.000],
  ["M9", 29.785, 30.000],
  ["M9", 29.785, 50.000],
  ["M9", 29.785, 70.000],
  ["M9", 29.785, 90.000],
  ["M9", 29.785, 110.000],
  ["M9", 29.785, 130.000],
  ["M9", 29.785, 150.000],
  ["M9", 29.785, 170.000],
  ["M9", 29.785, 190.000],
  ["M9", 29.785, 210.000],
  ["M9", 29.785, 230.000],
  ["M9", 29.785, 250.000],
  ["M9", 49.785, 10.000],
  ["M9", 49.785, 30.000],
  ["M9", 49.785, 50.000],
  ["M9", 49.785, 70.000],
  ["M9", 49.785, 90.000],
  ["M9", 49.785, 110.000],
  ["M9", 49.785, 130.000],
  ["M9", 49.785, 150.000],
  ["M9", 49.785, 170.000],
  ["M9", 49.785, 190.000],
  ["M9", 49.785, 210.000],
  ["M9", 49.785, 230.000],
  ["M9", 49.785, 250.000],
  ["M9", 69.785, 10.000],
  ["M9", 69.785, 30.000],
  ["M9", 69.785, 50.000],
  ["M9", 69.785, 70.000],
  ["M9", 69.785, 90.000],
  ["M9", 69.785, 110.000],
  ["M9", 69.785, 130.000],
  ["M9", 69.785, 150.000],
  ["M9", 69.785, 170.000],
  ["M9", 69.785, 190.000],
  ["M9", 69.785, 210.000],
  ["M9", 69.785, 230.000],
  ["M9", 69.785, 250.000],
  ["M9", 89.785, 10.000],
  ["M9", 89.785, 30.000],
  ["M9", 89.785, 50.000],
  ["M9", 89.785, 70.000],
  ["M9", 89.785, 90.000],
  ["M9", 89.785, 110.000],
  ["M9", 89.785, 130.000],
  ["M9", 89.785, 150.000],
  ["M9", 89.785, 170.000],
  ["M9", 89.785, 190.000],
  ["M9", 89.785, 210.000],
  ["M9", 89.785, 230.000],
  ["M9", 89.785, 250.000],
  ["M9", 109.785, 10.000],
  ["M9", 109.785, 30.000],
  ["M9", 109.785, 50.000],
  ["M9", 109.785, 70.000],
  ["M9", 109.785, 90.000],
  ["M9", 109.785, 110.000],
  ["M9", 109.785, 130.000],
  ["M9", 109.785, 150.000],
  ["M9", 129.785, 10.000],
  ["M9", 129.785, 30.000],
  ["M9", 129.785, 50.000],
  ["M9", 129.785, 70.000],
  ["M9", 129.785, 90.000],
  ["M9", 129.785, 110.000],
  ["M9", 129.785, 130.000],
  ["M9", 129.785, 150.000],
  ["M9", 149.785, 10.000],
  ["M9", 149.785, 30.000],
  ["M9", 149.785, 50.000],
  ["M9", 149.785, 70.000],
  ["M9", 149.785, 90.000],
  ["M9", 149.785, 110.000],
  ["M9", 149.785, 130.000],
  ["M9", 149.785, 150.000],
  ["M9", 169.785, 10.000],
  ["M9", 169.785, 30.000],
  ["M9", 169.785, 50.000],
  ["M9", 169.785, 70.000],
  ["M9", 169.785, 90.000],
  ["M9", 169.785, 110.000],
  ["M9", 169.785, 130.000],
  ["M9", 169.785, 150.000],
  ["M9", 169.785, 170.000],
  ["M9", 169.785, 190.000],
  ["M9", 169.785, 210.000],
  ["M9", 169.785, 230.000],
  ["M9", 169.785, 250.000],
  ["M9", 189.785, 10.000],
  ["M9", 189.785, 30.000],
  ["M9", 189.785, 50.000],
  ["M9", 189.785, 70.000],
  ["M9", 189.785, 90.000],
  ["M9", 189.785, 110.000],
  ["M9", 189.785, 130.000],
  ["M9", 189.785, 150.000],
  ["M9", 189.785, 170.000],
  ["M9", 189.785, 190.000],
  ["M9", 189.785, 210.000],
  ["M9", 189.785, 230.000],
  ["M9", 189.785, 250.000],
  ["M9", 209.785, 10.000],
  ["M9", 209.785, 30.000],
  ["M9", 209.785, 50.000],
  ["M9", 209.785, 70.000],
  ["M9", 209.785, 90.000],
  ["M9", 209.785, 110.000],
  ["M9", 209.785, 130.000],
  ["M9", 209.785, 150.000],
  ["M9", 209.785, 170.000],
  ["M9", 209.785, 190.000],
  ["M9", 209.785, 210.000],
  ["M9", 209.785, 230.000],
  ["M9", 209.785, 250.000],
  ["M9", 229.785, 10.000],
  ["M9", 229.785, 30.000],
  ["M9", 229.785, 50.000],
  ["M9", 229.785, 70.000],
  ["M9", 229.785, 90.000],
  ["M9", 229.785, 110.000],
  ["M9", 229.785, 130.000],
  ["M9", 229.785, 150.000],
  ["M9", 229.785, 170.000],
  ["M9", 229.785, 190.000],
  ["M9", 229.785, 210.000],
  ["M9", 229.785, 230.000],
  ["M9", 229.785, 250.000],
  ["M9", 249.785, 10.000],
  ["M9", 249.785, 30.000],
  ["M9", 249.785, 50.000],
  ["M9", 249.785, 70.000],
  ["M9", 249.785, 90.000],
  ["M9", 249.785, 110.000],
  ["M9", 249.785, 130.000],
  ["M9", 249.785, 150.000],
  ["M9", 249.785, 170.000],
  ["M9", 249.785, 190.000],
  ["M9", 249.785, 210.000],
  ["M9", 249.785, 230.000],
  ["M9", 249.785, 250.000],
  ["M7", 122.685, 186.573],
  ["M7", 139.485, 186.573],
  ["M7", 113.085, 203.373],
  ["M7", 149.085, 203.373],
  ["M7", 103.485, 220.173],
  ["M7", 158.685, 220.173],
  ["M7", 122.685, 220.173],
  ["M7", 139.485, 220.173],
  ["M7", 113.085, 236.973],
  ["M7", 149.085, 236.973],
]
