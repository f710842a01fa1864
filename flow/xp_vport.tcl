# FLOORPLAN
# Placement adds the taps and its repair buffers to the synthesized cells, 4.6% on the frozen netlist (3,255.3
# against 3,112.2 um2), so the outline is sized on the placed area.
# The width is one at which the tile finds a side with every partition pin on a track and this partition on the
# tile's centre line.
set core_sites 1727
set utilization 0.52
set placement_growth 1.046
set aspect_ratio [expr {86.0 / 88.0}]   ;# height over width, as the north arm's plan
set core_margin 1.08
set macro_channel 10.8
set macro_halo {1.08 0.54}

# PINS
# Crossbar, allocator, test and control pins sit on the bottom edge, which faces the centre. Bond pins are on M6
# inside the outline, one under each terminal of the 26 x 26 window. Receive bits fill the west half and each
# transmit bit takes the mirror site about the vertical centre line, so that the partner die, flipped east to
# west, lands its transmit terminal on our receive terminal.
set pin_layers {M3 M5}
set pin_groups {
  {*}
  {xb_in_flit xb_out_flit}
  {xb_in_vc}
  {xb_in_valid}
  {sa_req_valid sa_req_vc sa_req_port sa_grant}
  {sa_credit_ok}
  {tx_credit}
}
set bond_sites 26
set bond_pitch 2.4
set bond_layer M6
set bond_pin_size {0.5 0.032}             ;# one M6 wire high, so a wire along the track stays one rectangle
set bond_receive {z_rx_flit z_rx_vc z_rx_valid z_rx_credit}
set bond_transmit {z_tx_flit z_tx_vc z_tx_valid z_tx_credit}
# The 654 bond nets leave 22 of the 676 sites free for the tile's supply terminals. Each is given here as
# {row column} in the west half, counted from the south-west site, and its mirror site in the east half is free too.
set bond_free_sites {
  {2 12} {5 12} {6 5}
  {8 12} {11 12} {12 5}
  {14 12} {17 12} {19 5}
  {20 12} {23 12}
}

# SCAN
set scan_chains 5

# POWER GRID
# A VDD and VSS pair of M6 straps runs in every gap between two rows of bond pins.
set strap_pitch 2.4

# PLACEMENT
set place_density 0.60

# ROUTING
# An inverter of the scan enable drove a dozen strong loads at 340 ps of slew in sign-off (limit 320 ps), on nets
# that the repairs had passed by as constant. The route stage repairs the enable's nets with scan_en left open.
set scan_enable_repair 1
