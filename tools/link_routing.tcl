# laypnr routes each net of link_run_limits (escaped name to microns) first, within that length and on the
# layers of link_layers, which keeps the links' runs straight and off M2 and M3. The setting is kept in the
# database for the later stages' routes. A limit of 0 drops it again.
dict for {net limit} $::link_run_limits {
  if {$limit > 0} {
    set_net_routing -layers $::link_layers -max_length $limit [get_nets $net]
  } else {
    set_net_routing -reset [get_nets $net]
  }
}
