source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] tile.tcl]

read_tile_stage tile_floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# KEEP-OUTS
# Obstructions hold the grid off M7 over the middle third of xp_vport and off M7 to M9 over the bond window
# while it is built, and go again after it.
lassign [bond_window] window_x0 window_y0 window_x1 window_y1 bond_pitch
set side [microns [[$block getDieArea] dx]]
lassign [box_microns [[lindex [partition_insts xp_vport] 0] getBBox]] vport_x0 vport_y0 vport_x1 vport_y1
set keepouts [list \
  M7 [list [expr {$side / 3}] $vport_y0 [expr {2 * $side / 3}] $vport_y1] \
  M8 [list $window_x0 $window_y0 $window_x1 $window_y1] \
  M9 [list $window_x0 $window_y0 $window_x1 $window_y1]]
set obstructions {}
foreach {layer_name box} $keepouts {
  set layer [$tech findLayer $layer_name]
  lappend obstructions [odb::dbObstruction_create $block $layer {*}[lmap value $box {dbu $value}]]
}

# TILE GRID
# Rows on M1 and M2, M5 and M6 straps over the arms, M7 pairs that take the partitions' M6 straps up, and the
# M8 and M9 mesh over the whole tile. The partitions block M1 to M6, so only M7 and up cross them.
define_pdn_grid -name tile -voltage_domains CORE
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
foreach layer_name {M5 M6} strap [list $m5_strap $m6_strap] {
  lassign $strap width spacing pitch
  add_pdn_stripe -grid tile -layer $layer_name -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 4}]
}
lassign [m7_strap_grid] pitch offset spacing
add_pdn_stripe -grid tile -layer M7 -width $m7_strap_width -spacing $spacing -pitch $pitch -offset $offset
foreach layer_name {M8 M9} strap [list $m8_strap $m9_strap] {
  lassign $strap width spacing pitch
  add_pdn_stripe -grid tile -layer $layer_name -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 4}]
}
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tile -layers {M7 M8}
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Their M6 straps are their supply pins. The tile's M7 straps take them up.
define_pdn_grid -name partitions -macro -cells $partition_masters -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# CHECK
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "grid: $net falls apart"
  }
}

write_stage tile_pdn
