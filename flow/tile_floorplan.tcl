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
# The planar ports stand flush in the corners, xp_vport on the tile's north-south centre line and the north strip
# above it. The side is the least number of whole rows, within the outline goal, at which every partition pin lands
# on a track, the vertical arm holds xp_vport with a channel on each side, and the centre, from the south ports up
# to the real south edge of xp_vport, holds the horizontal arm's wires on a share of its horizontal tracks. Each
# side of the centre carries about the pins of two planar ports.
set tech [ord::get_db_tech]
set port [$db findMaster xp_port]
set port_pins 0
foreach mterm [$port getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    incr port_pins
  }
}
set tracks_per_micron 0.0
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" && [$layer getRoutingLevel] >= 2 &&
      [$layer getRoutingLevel] <= $top_signal_level} {
    set tracks_per_micron [expr {$tracks_per_micron + 1.0 / [microns [$layer getPitch]]}]
  }
}
set centre_min [expr {2 * $port_pins / ($tracks_per_micron * $horizontal_track_share)}]
set vport [$db findMaster xp_vport]
set port_width [$port getWidth]
set port_height [$port getHeight]
set vport_width [$vport getWidth]
set vport_height [$vport getHeight]
set site [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set row [$site getHeight]

# Centres of a master's signal pins on a layer, across the layer's pitch
proc pin_offsets {master layer} {
  set offsets {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          lappend offsets [expr {(([$box xMin] + [$box xMax]) / 2) % [$layer getPitch]}]
        }
      }
    }
  }
  lsort -integer -unique $offsets
}

# xp_vport's bond pins lie on its own M6 tracks, so it stands on a multiple of their pitch in y.
set bond_pin_pitch [[$tech findLayer M6] getPitch]
set north_count [port_count n_*]
set north_buffer_width [microns [[$db findMaster $north_buffer] getWidth]]
set halo_y [dbu [lindex $partition_halo 1]]
set side_limit [dbu [expr {sqrt($die_area_goal)}]]
set m3_pitch [[$tech findLayer M3] getPitch]
set side 0
set first [expr {2 * $port_width + $vport_width + 2 * [dbu $partition_gap]}]
for {set candidate [expr {($first + $row - 1) / $row * $row}]} {$candidate <= $side_limit} {incr candidate $row} {
  if {($candidate - $vport_width) % 2} continue
  set vport_x [expr {($candidate - $vport_width) / 2}]
  # The east ports may stand back from the edge by whole M3 pitches, which keeps their M3 pins on track and moves
  # their M5 pins to another pattern. The detailed router found access points on mirrored M5 pins whose pattern
  # lay 30 nm (5/8 of a pitch) after the kit's, and none at 6 or 18 nm after it.
  set on_tracks 0
  for {set setback 0} {$setback < 4 * $m3_pitch && !$on_tracks} {incr setback $m3_pitch} {
    set on_tracks 1
    dict for {layer_name patterns} $track_patterns {
      set layer [$tech findLayer $layer_name]
      set pitch [$layer getPitch]
      set kit [lindex [pin_offsets $port $layer] 0]
      set offsets {}
      foreach {master x mirrored} [list $port 0 0 $port [expr {$candidate - $port_width - $setback}] 1           $vport $vport_x 0] {
        foreach offset [pin_offsets $master $layer] {
          lappend offsets [expr {$mirrored ? ($x + [$master getWidth] - $offset) % $pitch : ($x + $offset) % $pitch}]
        }
      }
      set offsets [lsort -integer -unique $offsets]
      if {[llength $offsets] > $patterns} {
        set on_tracks 0
      }
      foreach offset $offsets {
        if {$offset != $kit && ($offset - $kit + $pitch) % $pitch != 5 * $pitch / 8} {
          set on_tracks 0
        }
      }
    }
  }
  if {!$on_tracks} continue
  set east_setback [expr {$setback - $m3_pitch}]
  set link [dict get [south_edge_spans [microns $candidate] [microns $port_width] \
    [microns [expr {$candidate - $port_width}]]] link]
  set link_width [expr {[lindex $link 1] - [lindex $link 0]}]
  set strip_rows [expr {int(ceil($north_count * $north_buffer_width / ($north_strip_fill * $link_width)))}]
  set vport_top [expr {$candidate - $strip_rows * $row - $halo_y}]
  set vport_y [expr {($vport_top - $vport_height) / $bond_pin_pitch * $bond_pin_pitch}]
  if {[microns [expr {$vport_y - $port_height}]] >= $centre_min} {
    set side $candidate
    break
  }
}
if {!$side} {
  error [format "tile: no side of whole rows up to %.2f um puts every partition pin on a track and leaves the\
 centre %.2f um" [microns $side_limit] $centre_min]
}

set lines [list \
  [format "tile: %.2f um square, %d rows" [microns $side] [expr {$side / $row}]] \
  [format "xp_port %.3f x %.3f um, xp_vport %.3f x %.3f um at (%.3f, %.3f)" [microns $port_width] \
    [microns $port_height] [microns $vport_width] [microns $vport_height] [microns $vport_x] [microns $vport_y]] \
  [format "vertical arm %.3f um, channels beside xp_vport %.3f um, east ports %.3f um from the edge" \
    [microns [expr {$side - 2 * $port_width}]] [microns [expr {$vport_x - $port_width}]] [microns $east_setback]] \
  [format "horizontal arm %.3f um, centre %.3f um up to xp_vport (%d wires a side need %.2f um)" \
    [microns [expr {$side - 2 * $port_height}]] [microns [expr {$vport_y - $port_height}]] [expr {2 * $port_pins}] \
    $centre_min] \
  [format "north strip %.3f um above xp_vport, %d rows for %d buffers under the links' %.2f to %.2f um" \
    [microns [expr {$side - $vport_y - $vport_height}]] $strip_rows $north_count {*}$link]]
file mkdir [file join $results reports]
set report [open [file join $results reports tile_floorplan.txt] w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

initialize_floorplan -site [$site getName] -die_area [list 0 0 [microns $side] [microns $side]] \
  -core_area [list 0 0 [microns $side] [microns $side]]
source $env(KIT)/openRoad/make_tracks.tcl

# PARTITIONS
foreach inst [partition_insts xp_port] {
  lassign [dict get $quadrants [link_prefix $inst]] east_west north_south orientation
  set x [expr {$east_west eq "west" ? 0 : $side - $port_width - $east_setback}]
  set y [expr {$north_south eq "south" ? 0 : $side - $port_height}]
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orientation -exact
}
foreach inst [partition_insts xp_vport] {
  place_macro -macro_name [$inst getName] -location [list [microns $vport_x] [microns $vport_y]] -orientation R0 \
    -exact
}

# SECOND TRACK PATTERNS
# The router reaches no pin off the tracks of its layer, so the mirrored ports' pins that the kit's tracks miss
# get a pattern of their own.
dict for {layer_name patterns} $track_patterns {
  if {$patterns < 2} continue
  set layer [$tech findLayer $layer_name]
  set pitch [$layer getPitch]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] x_origin
  lassign [$grid getGridPatternY 0] y_origin y_count y_step
  set offsets {}
  foreach inst [macros] {
    foreach iterm [$inst getITerms] {
      set mpin [lindex [[$iterm getMTerm] getMPins] 0]
      if {[$iterm getSigType] ne "SIGNAL" || [[lindex [$mpin getGeometry] 0] getTechLayer] ne $layer} continue
      set box [$iterm getBBox]
      lappend offsets [expr {(([$box xMin] + [$box xMax]) / 2) % $pitch}]
    }
  }
  foreach offset [lsort -integer -unique $offsets] {
    if {$offset != $x_origin % $pitch} {
      make_tracks $layer_name -x_offset [microns $offset] -x_pitch [microns $pitch] -y_offset [microns $y_origin] \
        -y_pitch [microns $y_step]
    }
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

# SOUTH EDGE ROWS
# The local port's and the controls' pins on M3 and M5 keep pdngen's via stacks off the two outer rails under the
# south arm, so that those rails were fed along their length from the stacks beyond the pins (26.4 mV of drop
# on VSS at the arm's west end in a trial of 2026-12-23). The first rows of the arm hold no cells: a hard
# blockage between the taps.
set edge_rows 2
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set arm_low 0
set arm_high $side
foreach inst [partition_insts xp_port] {
  set box [$inst getBBox]
  if {[$box xMin] < $side / 2} {
    set arm_low [expr {max($arm_low, [$box xMax] + [dbu [lindex $partition_halo 0]])}]
  } else {
    set arm_high [expr {min($arm_high, [$box xMin] - [dbu [lindex $partition_halo 0]])}]
  }
}
set taps {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] >= $edge_rows * $row_height || [$box xMax] <= $arm_low || [$box xMin] >= $arm_high} continue
  if {[[$inst getMaster] isBlock]} continue
  lappend taps [list [$box yMin] [$box xMin] [$box xMax]]
}
set edge_blockages 0
for {set row 0} {$row < $edge_rows} {incr row} {
  set y [expr {$row * $row_height}]
  set x $arm_low
  foreach tap [lsort -integer -index 1 [lmap tap $taps {if {[lindex $tap 0] != $y} continue; set tap}]] {
    lassign $tap tap_y tap_x0 tap_x1
    if {$tap_x0 > $x} {
      odb::dbBlockage_create $block $x $y $tap_x0 [expr {$y + $row_height}]
      incr edge_blockages
    }
    set x [expr {max($x, $tap_x1)}]
  }
  if {$x < $arm_high} {
    odb::dbBlockage_create $block $x $y $arm_high [expr {$y + $row_height}]
    incr edge_blockages
  }
}
puts "south edge rows: $edge_blockages hard blockages in the first $edge_rows rows of the south arm"

# NORTH STRIP
# The strip's rows are kept for the north link's buffers, which are placed by hand beside their pins. A soft
# blockage keeps the global placer out of them; a hard one fails the placement check, since the taps stand in it.
set strip_bottom [[[lindex [partition_insts xp_vport] 0] getBBox] yMax]
set strip_blockage [odb::dbBlockage_create $block [expr {$port_width + [dbu [lindex $partition_halo 0]]}] \
  $strip_bottom [expr {$side - $port_width - [dbu [lindex $partition_halo 0]]}] $side]
$strip_blockage setSoft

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
