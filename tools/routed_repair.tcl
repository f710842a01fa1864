# Repair of the routed layout on extracted parasitics, sourced by flow/eco.tcl (partitions) through
# ROUTED_REPAIR. laypnr's own command sizes, buffers and moves clocks of late registers, routes each round in
# detail, extracts again and takes back a round that loses. The caller has read the layout and the constraints,
# removed the fillers and set the hold uncertainty that the repair aims at.
#   eco_route_layers  {bottom top} signal layers of the level
#   eco_setup_margin  setup slack to aim for (ps)
#   eco_hold_margin   hold slack to aim for (ps)
# Area is cheap against the last picoseconds here: the partitions have about 40% of their rows free.
set_opt_config -area_per_period 20
repair_routed_timing -rounds 4 -more_rounds -all_gains \
  -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
  -extract_args [list -ext_model_file $::env(KIT)/rcx_patterns.rules] \
  -repair_args {-skip_buffer_removal} \
  -route_args [list -bottom_routing_layer [lindex $::eco_route_layers 0] \
                    -top_routing_layer [lindex $::eco_route_layers 1] -verbose 1]
