source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] tile.tcl]

# DESIGN
foreach lef $env(LEFS) {
  read_lef $lef
}
foreach part $partition_masters {
  read_lef [partition_view $part .lef]
}
read_tile_libraries
read_verilog $env(NETLIST)
link_design $level
read_sdc $env(SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# TILE SIZE
# The vertical arm is xp_vport with a channel on each side. Every signal pin of a planar port faces the
# horizontal arm, so each side of the centre carries about the pins of two ports. The horizontal arm takes them
# on a share of the tracks of its horizontal layers. The tile is the square that holds both arms, in whole rows
# (a row is five sites).
set port [$db findMaster xp_port]
set port_pins 0
foreach mterm [$port getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    incr port_pins
  }
}
set tracks_per_micron 0.0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" && [$layer getRoutingLevel] >= 2 &&
      [$layer getRoutingLevel] <= $top_signal_level} {
    set tracks_per_micron [expr {$tracks_per_micron + 1.0 / [microns [$layer getPitch]]}]
  }
}
set horizontal_arm_min [expr {2 * $port_pins / ($tracks_per_micron * $horizontal_track_share)}]
set vport [$db findMaster xp_vport]
set port_width [microns [$port getWidth]]
set port_height [microns [$port getHeight]]
set vport_width [microns [$vport getWidth]]
set vport_height [microns [$vport getHeight]]
set site [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set vertical_arm [expr {$vport_width + 2 * $partition_gap}]
set side [expr {max(2 * $port_width + $vertical_arm, 2 * $port_height + $horizontal_arm_min)}]
set side [expr {ceil($side / $row_height - 1e-6) * $row_height}]
set vertical_arm [expr {$side - 2 * $port_width}]
set horizontal_arm [expr {$side - 2 * $port_height}]
puts [format "tile: %.2f um square; xp_port %.2f x %.2f, xp_vport %.2f x %.2f; vertical arm %.2f, horizontal arm %.2f\
 (%d wires a side need %.2f)" $side $port_width $port_height $vport_width $vport_height $vertical_arm $horizontal_arm \
  [expr {2 * $port_pins}] $horizontal_arm_min]

initialize_floorplan -site [$site getName] -die_area [list 0 0 $side $side] -core_area [list 0 0 $side $side]
source $env(KIT)/openRoad/make_tracks.tcl

# PARTITIONS
# Planar ports flush with their corners, xp_vport centred in the north arm below a channel along the north edge
foreach inst [partition_insts xp_port] {
  lassign [dict get $quadrants [link_prefix $inst]] east_west north_south orientation
  set x [expr {$east_west eq "west" ? 0 : $side - $port_width}]
  set y [expr {$north_south eq "south" ? 0 : $side - $port_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}
foreach inst [partition_insts xp_vport] {
  set x [expr {floor(($side - $vport_width) / 2 / $site_width) * $site_width}]
  set y [expr {$side - $vport_height - $north_channel}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}
foreach inst [macros] {
  $inst setPlacementStatus LOCKED
  puts [format "%s: %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    {*}[box_microns [$inst getBBox]]]
}

# TAPS
# The halo also cuts the rows around each partition.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $partition_halo 0] -halo_width_y [lindex $partition_halo 1]

# NORTH CHANNEL
# The channel over xp_vport holds wires only: its rows and their taps go.
set vport_top [microns [[[lindex [partition_insts xp_vport] 0] getBBox] yMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [microns [[$inst getBBox] yMin]] >= $vport_top} {
    odb::dbInst_destroy $inst
  }
}
foreach row [$block getRows] {
  if {[microns [[$row getBBox] yMin]] >= $vport_top} {
    odb::dbRow_destroy $row
  }
}

# PINS
source [file join [file dirname [info script]] tile_pins.tcl]

write_stage tile_floorplan
