# FLOORPLAN
set utilization 0.54
set aspect_ratio [expr {86.0 / 79.0}]   ;# height over width, as the tile plan's quadrant
set core_margin 1.08
set macro_channel 10.8                  ;# shared pin channel of a mirrored pair
set macro_halo {1.08 0.54}

# PINS
# Every pin sits on the bottom edge, on vertical layers. Along the edge, bit 0 of every bus lies farthest from the
# inner corner and bits rise toward it (west to east at R0). MY and R180 mirror the edge about the tile's
# north-south centre line, so in every placement bits rise toward the vertical arm and no bus crosses itself in
# the top. Links take the outer end, crossbar and allocator the inner end, and the slow control pins the middle.
set pin_layers {M3 M5}
set pin_groups {
  {rx_flit tx_flit}
  {rx_vc tx_vc}
  {rx_valid tx_valid}
  {rx_credit}
  {*}
  {xb_in_flit xb_out_flit}
  {xb_in_vc}
  {xb_in_valid}
  {sa_req_valid sa_req_vc sa_req_port sa_grant}
  {sa_credit_ok}
}

# SCAN
set scan_chains 4

# POWER GRID
set strap_pitch 5.4

# PLACEMENT
set place_density 0.62
