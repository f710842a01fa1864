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
  ["M9", 7.600, 10.000],
  ["M9", 7.600, 30.000],
  ["M9", 7.600, 50.000],
  ["M9", 7.600, 70.000],
  ["M9", 7.600, 90.000],
  ["M9", 7.600, 110.000],
  ["M9", 7.600, 130.000],
  ["M9", 7.600, 150.000],
  ["M9", 7.600, 170.000],
  ["M9", 7.600, 190.000],
  ["M9", 7.600, 210.000],
  ["M9", 7.600, 230.000],
  ["M9", 27.600, 10.000],
  ["M9", 27.600, 30.000],
  ["M9", 27.600, 50.000],
  ["M9", 27.600, 70.000],
  ["M9", 27.600, 90.000],
  ["M9", 27.600, 110.000],
  ["M9", 27.600, 130.000],
  ["M9", 27.600, 150.000],
  ["M9", 27.600, 170.000],
  ["M9", 27.600, 190.000],
  ["M9", 27.600, 210.000],
  ["M9", 27.600, 230.000],
  ["M9", 47.600, 10.000],
  ["M9", 47.600, 30.000],
  ["M9", 47.600, 50.000],
  ["M9", 47.600, 70.000],
  ["M9", 47.600, 90.000],
  ["M9", 47.600, 110.000],
  ["M9", 47.600, 130.000],
  ["M9", 47.600, 150.000],
  ["M9", 47.600, 170.000],
  ["M9", 47.600, 190.000],
  ["M9", 47.600, 210.000],
  ["M9", 47.600, 230.000],
  ["M9", 67.600, 10.000],
  ["M9", 67.600, 30.000],
  ["M9", 67.600, 50.000],
  ["M9", 67.600, 70.000],
  ["M9", 67.600, 90.000],
  ["M9", 67.600, 110.000],
  ["M9", 67.600, 130.000],
  ["M9", 67.600, 150.000],
  ["M9", 67.600, 170.000],
  ["M9", 67.600, 190.000],
  ["M9", 67.600, 210.000],
  ["M9", 67.600, 230.000],
  ["M9", 87.600, 10.000],
  ["M9", 87.600, 30.000],
  ["M9", 87.600, 50.000],
  ["M9", 87.600, 70.000],
  ["M9", 87.600, 90.000],
  ["M9", 87.600, 110.000],
  ["M9", 87.600, 130.000],
  ["M9", 87.600, 150.000],
  ["M9", 87.600, 170.000],
  ["M9", 87.600, 190.000],
  ["M9", 87.600, 210.000],
  ["M9", 87.600, 230.000],
  ["M9", 107.600, 10.000],
  ["M9", 107.600, 30.000],
  ["M9", 107.600, 50.000],
  ["M9", 107.600, 70.000],
  ["M9", 107.600, 90.000],
  ["M9", 107.600, 110.000],
  ["M9", 107.600, 130.000],
  ["M9", 127.600, 10.000],
  ["M9", 127.600, 30.000],
  ["M9", 127.600, 50.000],
  ["M9", 127.600, 70.000],
  ["M9", 127.600, 90.000],
  ["M9", 127.600, 110.000],
  ["M9", 127.600, 130.000],
  ["M9", 147.600, 10.000],
  ["M9", 147.600, 30.000],
  ["M9", 147.600, 50.000],
  ["M9", 147.600, 70.000],
  ["M9", 147.600, 90.000],
  ["M9", 147.600, 110.000],
  ["M9", 147.600, 130.000],
  ["M9", 167.600, 10.000],
  ["M9", 167.600, 30.000],
  ["M9", 167.600, 50.000],
  ["M9", 167.600, 70.000],
  ["M9", 167.600, 90.000],
  ["M9", 167.600, 110.000],
  ["M9", 167.600, 130.000],
  ["M9", 167.600, 150.000],
  ["M9", 167.600, 170.000],
  ["M9", 167.600, 190.000],
  ["M9", 167.600, 210.000],
  ["M9", 167.600, 230.000],
  ["M9", 187.600, 10.000],
  ["M9", 187.600, 30.000],
  ["M9", 187.600, 50.000],
  ["M9", 187.600, 70.000],
  ["M9", 187.600, 90.000],
  ["M9", 187.600, 110.000],
  ["M9", 187.600, 130.000],
  ["M9", 187.600, 150.000],
  ["M9", 187.600, 170.000],
  ["M9", 187.600, 190.000],
  ["M9", 187.600, 210.000],
  ["M9", 187.600, 230.000],
  ["M9", 207.600, 10.000],
  ["M9", 207.600, 30.000],
  ["M9", 207.600, 50.000],
  ["M9", 207.600, 70.000],
  ["M9", 207.600, 90.000],
  ["M9", 207.600, 110.000],
  ["M9", 207.600, 130.000],
  ["M9", 207.600, 150.000],
  ["M9", 207.600, 170.000],
  ["M9", 207.600, 190.000],
  ["M9", 207.600, 210.000],
  ["M9", 207.600, 230.000],
  ["M9", 227.600, 10.000],
  ["M9", 227.600, 30.000],
  ["M9", 227.600, 50.000],
  ["M9", 227.600, 70.000],
  ["M9", 227.600, 90.000],
  ["M9", 227.600, 110.000],
  ["M9", 227.600, 130.000],
  ["M9", 227.600, 150.000],
  ["M9", 227.600, 170.000],
  ["M9", 227.600, 190.000],
  ["M9", 227.600, 210.000],
  ["M9", 227.600, 230.000],
  ["M9", 247.600, 10.000],
  ["M9", 247.600, 30.000],
  ["M9", 247.600, 50.000],
  ["M9", 247.600, 70.000],
  ["M9", 247.600, 90.000],
  ["M9", 247.600, 110.000],
  ["M9", 247.600, 130.000],
  ["M9", 247.600, 150.000],
  ["M9", 247.600, 170.000],
  ["M9", 247.600, 190.000],
  ["M9", 247.600, 210.000],
  ["M9", 247.600, 230.000],
  ["M7", 103.599, 239.872],
  ["M7", 153.999, 239.872],
  ["M7", 108.399, 239.872],
  ["M7", 149.199, 239.872],
  ["M7", 113.199, 239.872],
  ["M7", 144.399, 239.872],
  ["M7", 117.999, 239.872],
  ["M7", 139.599, 239.872],
  ["M7", 122.799, 239.872],
  ["M7", 134.799, 239.872],
  ["M7", 127.599, 239.872],
  ["M7", 129.999, 239.872],
]
sources.VSS = [
  ["M9", 5.000, 10.000],
  ["M9", 5.000, 30.000],
  ["M9", 5.000, 50.000],
  ["M9", 5.000, 70.000],
  ["M9", 5.000, 90.000],
  ["M9", 5.000, 110.000],
  ["M9", 5.000, 130.000],
  ["M9", 5.000, 150.000],
  ["M9", 5.000, 170.000],
  ["M9", 5.000, 190.000],
  ["M9", 5.000, 210.000],
  ["M9", 5.000, 230.000],
  ["M9", 25.000, 10.000],
  ["M9", 25.000, 30.000],
  ["M9", 25.000, 50.000],
  ["M9", 25.000, 70.000],
  ["M9", 25.000, 90.000],
  ["M9", 25.000, 110.000],
  ["M9", 25.000, 130.000],
  ["M9", 25.000, 150.000],
  ["M9", 25.000, 170.000],
  ["M9", 25.000, 190.000],
  ["M9", 25.000, 210.000],
  ["M9", 25.000, 230.000],
  ["M9", 45.000, 10.000],
  ["M9", 45.000, 30.000],
  ["M9", 45.000, 50.000],
  ["M9", 45.000, 70.000],
  ["M9", 45.000, 90.000],
  ["M9", 45.000, 110.000],
  ["M9", 45.000, 130.000],
  ["M9", 45.000, 150.000],
  ["M9", 45.000, 170.000],
  ["M9", 45.000, 190.000],
  ["M9", 45.000, 210.000],
  ["M9", 45.000, 230.000],
  ["M9", 65.000, 10.000],
  ["M9", 65.000, 30.000],
  ["M9", 65.000, 50.000],
  ["M9", 65.000, 70.000],
  ["M9", 65.000, 90.000],
  ["M9", 65.000, 110.000],
  ["M9", 65.000, 130.000],
  ["M9", 65.000, 150.000],
  ["M9", 65.000, 170.000],
  ["M9", 65.000, 190.000],
  ["M9", 65.000, 210.000],
  ["M9", 65.000, 230.000],
  ["M9", 85.000, 10.000],
  ["M9", 85.000, 30.000],
  ["M9", 85.000, 50.000],
  ["M9", 85.000, 70.000],
  ["M9", 85.000, 90.000],
  ["M9", 85.000, 110.000],
  ["M9", 85.000, 130.000],
  ["M9", 85.000, 150.000],
  ["M9", 85.000, 170.000],
  ["M9", 85.000, 190.000],
  ["M9", 85.000, 210.000],
  ["M9", 85.000, 230.000],
  ["M9", 105.000, 10.000],
  ["M9", 105.000, 30.000],
  ["M9", 105.000, 50.000],
  ["M9", 105.000, 70.000],
  ["M9", 105.000, 90.000],
  ["M9", 105.000, 110.000],
  ["M9", 105.000, 130.000],
  ["M9", 125.000, 10.000],
  ["M9", 125.000, 30.000],
  ["M9", 125.000, 50.000],
  ["M9", 125.000, 70.000],
  ["M9", 125.000, 90.000],
  ["M9", 125.000, 110.000],
  ["M9", 125.000, 130.000],
  ["M9", 145.000, 10.000],
  ["M9", 145.000, 30.000],
  ["M9", 145.000, 50.000],
  ["M9", 145.000, 70.000],
  ["M9", 145.000, 90.000],
  ["M9", 145.000, 110.000],
  ["M9", 145.000, 130.000],
  ["M9", 165.000, 10.000],
  ["M9", 165.000, 30.000],
  ["M9", 165.000, 50.000],
  ["M9", 165.000, 70.000],
  ["M9", 165.000, 90.000],
  ["M9", 165.000, 110.000],
  ["M9", 165.000, 130.000],
  ["M9", 165.000, 150.000],
  ["M9", 165.000, 170.000],
  ["M9", 165.000, 190.000],
  ["M9", 165.000, 210.000],
  ["M9", 165.000, 230.000],
  ["M9", 185.000, 10.000],
  ["M9", 185.000, 30.000],
  ["M9", 185.000, 50.000],
  ["M9", 185.000, 70.000],
  ["M9", 185.000, 90.000],
  ["M9", 185.000, 110.000],
  ["M9", 185.000, 130.000],
  ["M9", 185.000, 150.000],
  ["M9", 185.000, 170.000],
  ["M9", 185.000, 190.000],
  ["M9", 185.000, 210.000],
  ["M9", 185.000, 230.000],
  ["M9", 205.000, 10.000],
  ["M9", 205.000, 30.000],
  ["M9", 205.000, 50.000],
  ["M9", 205.000, 70.000],
  ["M9", 205.000, 90.000],
  ["M9", 205.000, 110.000],
  ["M9", 205.000, 130.000],
  ["M9", 205.000, 150.000],
  ["M9", 205.000, 170.000],
  ["M9", 205.000, 190.000],
  ["M9", 205.000, 210.000],
  ["M9", 205.000, 230.000],
  ["M9", 225.000, 10.000],
  ["M9", 225.000, 30.000],
  ["M9", 225.000, 50.000],
  ["M9", 225.000, 70.000],
  ["M9", 225.000, 90.000],
  ["M9", 225.000, 110.000],
  ["M9", 225.000, 130.000],
  ["M9", 225.000, 150.000],
  ["M9", 225.000, 170.000],
  ["M9", 225.000, 190.000],
  ["M9", 225.000, 210.000],
  ["M9", 225.000, 230.000],
  ["M9", 245.000, 10.000],
  ["M9", 245.000, 30.000],
  ["M9", 245.000, 50.000],
  ["M9", 245.000, 70.000],
  ["M9", 245.000, 90.000],
  ["M9", 245.000, 110.000],
  ["M9", 245.000, 130.000],
  ["M9", 245.000, 150.000],
  ["M9", 245.000, 170.000],
  ["M9", 245.000, 190.000],
  ["M9", 245.000, 210.000],
  ["M9", 245.000, 230.000],
  ["M7", 105.999, 239.872],
  ["M7", 151.599, 239.872],
  ["M7", 110.799, 239.872],
  ["M7", 146.799, 239.872],
  ["M7", 115.599, 239.872],
  ["M7", 141.999, 239.872],
  ["M7", 120.399, 239.872],
  ["M7", 137.199, 239.872],
  ["M7", 125.199, 239.872],
  ["M7", 132.399, 239.872],
]
