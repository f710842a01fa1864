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
# Planar ports flush with their corners, xp_vport centred in the north arm below a channel along the north edge.
# A partition's pins lie on its own tracks, which have the tile's offsets, so at R0 they meet the tile's tracks
# where the origin is a common multiple of the pitches (M3, M5 and M7 in x, M6 in y). Mirrored in x, a track
# offset o turns into the width less o, and no origin then serves both M3 and M5: the east ports are set back
# from the edge until their M3 pins are on track, and M5 gets a second pattern of tracks through their M5 pins
# below.
set pin_pitch_x [dbu 0.576]
set pin_pitch_y [dbu 0.064]
set m3_pitch [dbu 0.036]
set m3_offset [dbu 0.009]
foreach inst [partition_insts xp_port] {
  lassign [dict get $quadrants [link_prefix $inst]] east_west north_south orientation
  if {$east_west eq "west"} {
    set x 0
  } else {
    set edge [expr {[dbu $side] - 2 * $m3_offset}]
    set x [microns [expr {$edge - ($edge % $m3_pitch) - [dbu $port_width] + 2 * $m3_offset}]]
  }
  set y [expr {$north_south eq "south" ? 0 : $side - $port_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}
foreach inst [partition_insts xp_vport] {
  set x [microns [expr {round([dbu [expr {($side - $vport_width) / 2}]] / double($pin_pitch_x)) * $pin_pitch_x}]]
  set y [dbu [expr {$side - $vport_height - $north_channel}]]
  set y [microns [expr {$y - $y % $pin_pitch_y}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}

# MIRRORED M5 PINS
# The router reaches no pin off the tracks of its layer, so the east ports' M5 pins get tracks of their own.
set m5 [[ord::get_db_tech] findLayer M5]
set m5_pitch [$m5 getPitch]
set m5_grid [$block findTrackGrid $m5]
lassign [$m5_grid getGridPatternX 0] m5_origin
set m5_offsets {}
foreach inst [partition_insts xp_port] {
  if {[$inst getOrient] ni {MY R180}} continue
  foreach iterm [$inst getITerms] {
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    if {[$iterm getSigType] ne "SIGNAL" || [[lindex [$mpin getGeometry] 0] getTechLayer] ne $m5} continue
    set box [$iterm getBBox]
    lappend m5_offsets [expr {(([$box xMin] + [$box xMax]) / 2) % $m5_pitch}]
  }
}
foreach offset [lsort -integer -unique $m5_offsets] {
  if {$offset != $m5_origin % $m5_pitch} {
    make_tracks M5 -x_offset [microns $offset] -x_pitch [microns $m5_pitch] -y_offset 0.012 -y_pitch 0.048
  }
}

# PIN TRACKS
# Every signal pin of a partition must lie on a track of its layer, across its direction.
set tracks [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [set grid [$block findTrackGrid $layer]] eq "NULL"} continue
  set across [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  dict set tracks [$layer getName] [dict create {*}[concat {*}[lmap coordinate $across {list $coordinate 1}]]]
}
set off_track 0
foreach inst [macros] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    set centre [expr {[$layer getDirection] eq "VERTICAL" ? ([$box xMin] + [$box xMax]) / 2 :
      ([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $tracks [$layer getName] $centre]} {
      incr off_track
    }
  }
}
if {$off_track} {
  error "$off_track partition pins lie off the tracks of their layer"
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

# SCAN FLOPS
# Every flop is swapped, and the synchronizers' flops are then put back, since they stay off the chains.
source [file join $env(SCRIPTS) scan_swap.tcl]
set synchronizer_flops 0
foreach inst [$block getInsts] {
  if {![string match *_sync.stage* [$inst getName]] ||
      ![regexp {^SDFH(x\d+_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> suffix]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set plain [odb::dbInst_create $block [$db findMaster DFFHQN$suffix] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$plain findITerm $pin] connect $net
    }
  }
  incr synchronizer_flops
}
puts "scan swap: $synchronizer_flops synchronizer flops kept plain"

write_stage tile_floorplan
