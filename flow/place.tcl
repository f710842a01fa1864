source [file join [file dirname [info script]] common.tcl]

read_stage pdn
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6

# The kit prices clock wires at 51 ohm/um, but the tree will run on M5, which has 19.
set_wire_rc -clock -layer M5

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source [file join $env(SCRIPTS) scan_stitch.tcl]

# REPAIR
estimate_parasitics -placement
repair_design
global_placement -incremental -timing_driven -density $place_density
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# FIGURES
set stage place
source [file join [file dirname [info script]] figures.tcl]

write_stage place
write_verilog -remove_cells [list TAPCELL*] [file join $results place.v]
