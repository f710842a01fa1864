# PARTITIONS
# Each planar port goes to the quadrant of its link, found from the top port on its rx_valid pin. MX and R180
# turn the pin edge up, so every pin edge faces the horizontal arm.
set partition_masters {xp_port xp_vport}
set quadrants {
  n {west north R0}
  e {east north MY}
  s {east south R180}
  w {west south MX}
}

# TILE
# The horizontal arm's wires may take this share of the tracks of its layers. The first global route of the
# tile used 53% of them across the west side of the centre, with no overflow.
set horizontal_track_share 0.55
set top_signal_level 7                   ;# M7
set partition_gap 1.08                   ;# least plain channel on each side of xp_vport
set partition_halo {1.08 1.08}
set die_area_goal 69000.0                ;# um2, the specification's outline goal
# A layer may carry a second pattern of tracks through the mirrored ports' pins. No flush placement puts their
# M3 and M5 pins on the kit's tracks at once, and only M5 has been routed with two patterns.
set track_patterns {M3 1 M5 2}
# The north strip holds a buffer beside each north link pin. The buffers take this share of the rows under the
# link's pins, which leaves the rest to the taps and to the via stacks.
set north_buffer BUFx4f_ASAP7_75t_R
set north_strip_fill 0.6

# PINS
# Edge pins take every other track of their layer, except on M7, where the north and south links and the cluster
# buses need every free track. Over a partition the cluster buses keep clear of the power straps. Pin groups on
# one edge stand apart by two gcells of the global router, so that no wire of one group has to climb among the
# pins of the next.
set link_layers_vertical {M7}
set link_layers_horizontal {M4 M6}
set local_layers {M3 M5}
set control_layers {M3}
set apb_layers {M4 M6}
set bond_layer M7
set bond_pin_size 0.416                ;# a width of M7's table, under the plan's 0.5 um
set bond_pitch 2.4
set pin_edge_margin 2.0
set pin_group_clearance 1.2
set cluster_pin_size {0.032 0.6}        ;# M7 pins over u_port_n and u_port_w
set strap_pin_clearance 0.6             ;# a little over the global router's gcell

# POWER GRID
# M7 straps stay off the middle third of xp_vport, which the north link needs whole. There the partition is
# joined at its two ends, and elsewhere the pairs keep their pitch. M8 and M9 form the mesh. The end pairs stand
# 1.2 um inside xp_vport's outline: at 0.6 um the west pair's VSS strap missed the partition's M6 pins, and VSS
# was fed from the east end alone.
set rail_width 0.018
set m5_strap {0.12 0.072 10.8}
# A second M5 set halfway between the first: the rails between two pairs of the first set carried their rows'
# current up to 5.4 um on 18 nm of M1 and M2, and the south arm's corner rows read 2.4% of drop. The north strip
# keeps the first set alone: with the second there too, the north link's nets left M6 shorts and end-of-line
# markers among the strip's pins and buffers.
set m5_second_set 1
set m6_strap {0.288 0.096 10.8}
set m7_strap_width 0.544
set m7_strap_spacing 1.2
set m7_strap_pitch 19.2
set m7_end_margin 1.2
set m7_spine_spacing 0.2              ;# pdngen drops a strap nearer than about 0.15 um to the last one
set m6_edge_clearance 0.3              ;# from a partition's edge to the tile's M6 pair beside it
set strip_feed_step 6                  ;# terminal columns from one pair of strip feeds to the next
set strip_feed_clearance 0.2           ;# from a strip feed to the north pins beside it
set m8_strap {1.8 1.0 6.0}
set m9_strap {1.8 1.0 6.0}
set wide_strap_spacing 1.0              ;# beside a strap of 1 um or more over a run of 1.8 um

# Over the bond window M8 and M9 carry a VDD and VSS strap in every gap between terminal rows and columns, and
# two M7 tracks in each column gap drop to xp_vport's M6 straps. pdngen cut a track 0.32 um from a terminal's
# centre line into pieces, so the tracks stand a terminal's width off.
set window_strap_width 0.64
set window_strap_spacing 0.5            ;# between straps of 0.5 um or more over a run of 1.8 um
set opening_clearance 0.08              ;# on M8 and M9 round each terminal, for the stack to the bond surface
set window_track_width 0.032
set window_track_clearance 0.416        ;# from a terminal column's centre line to its track
set supply_patch_width 1.2              ;# M8 patch of a supply terminal, under the 1.8 um wide-metal run
# Supply terminals as {row column rail} in the west half, each with the same rail at its mirror site. Sign-off's
# drop analysis draws xp_vport's current from the middle of its M6 pins, on the window's centre line, so eight
# pairs stand on the two centre columns, the rails taking turns every 7.2 um, and three at 18 um to either side.
set supply_sites {
  {2 12 VDD} {5 12 VSS} {8 12 VDD} {11 12 VSS} {14 12 VDD} {17 12 VSS} {20 12 VDD} {23 12 VSS}
  {6 5 VSS} {12 5 VDD} {19 5 VSS}
}

# PLACEMENT
set place_density 0.45
set routability_target 0.65
set turn_band_depth {north 60.0 south 45.0}  ;# um of rows over which the turn stations spread
set turn_band_offset 15.0               ;# um from u_port_s's pins to the south link's first stations
