# FLOORPLAN
set utilization 0.52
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

# SCAN
set scan_chains 5

# POWER GRID
# M6 straps run between the rows of bond pins, so the strap pitch follows the bond grid.
set strap_pitch 4.8

# PLACEMENT
set place_density 0.60
