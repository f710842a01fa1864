source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] tile.tcl]

read_tile_stage tile_floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set side [microns [[$block getDieArea] dx]]
set vport [lindex [partition_insts xp_vport] 0]
lassign [box_microns [$vport getBBox]] vport_x0 vport_y0 vport_x1 vport_y1

# Obstructions {layer x0 y0 x1 y1} that hold pdngen off an area while it builds, destroyed after it
proc keep_out {boxes} {
  set made {}
  foreach box $boxes {
    lassign $box layer_name x0 y0 x1 y1
    set corners [list [expr {max(0.0, $x0)}] [expr {max(0.0, $y0)}] [expr {min($::side, $x1)}] \
      [expr {min($::side, $y1)}]]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lappend made [odb::dbObstruction_create [ord::get_db_block] $layer {*}[lmap value $corners {dbu $value}]]
  }
  return $made
}

# BOND SITES
# The sites lie on the bond pitch about the centre of the bond pins, and a site without a bond pin is free. The
# free sites must come in mirror pairs about the window's north-south centre line, so that the flipped partner
# die lands each supply terminal on one of the same rail.
lassign [bond_window] window_x0 window_y0 window_x1 window_y1 bond_pitch
set bond_pitch [expr {round($bond_pitch * 1000) / 1000.0}]
set sites [expr {round(($window_x1 - $window_x0) / $bond_pitch)}]
set centre_x [expr {($window_x0 + $window_x1) / 2}]
set centre_y [expr {($window_y0 + $window_y1) / 2}]
proc site_coordinate {centre index} {
  expr {$centre + ($index - ($::sites - 1) / 2.0) * $::bond_pitch}
}
proc gap_coordinate {centre index} {
  expr {$centre + ($index - $::sites / 2.0) * $::bond_pitch}
}

set taken [dict create]
foreach pin [bond_pins] {
  lassign $pin iterm net x y
  set column [expr {round(($x - $centre_x) / $bond_pitch + ($sites - 1) / 2.0)}]
  set row [expr {round(($y - $centre_y) / $bond_pitch + ($sites - 1) / 2.0)}]
  dict set taken [list $column $row] [$net getName]
}
set pairs {}
for {set row 0} {$row < $sites} {incr row} {
  for {set column 0} {$column < $sites / 2} {incr column} {
    set mirror [expr {$sites - 1 - $column}]
    set free [expr {![dict exists $taken [list $column $row]]}]
    if {$free != ![dict exists $taken [list $mirror $row]]} {
      error "bond sites: of sites $column and $mirror in row $row, one is free and the other taken"
    }
    if {$free} {
      lappend pairs [list $row $column $mirror]
    }
  }
}

# SUPPLY TERMINALS
# Each free pair takes the rail that the tile's table gives its site, and the table must name every free pair.
set rails [dict create]
foreach site $supply_sites {
  lassign $site row column net_name
  dict set rails [list $row $column] $net_name
}
set supply_terminals {}
foreach pair $pairs {
  lassign $pair row column mirror
  if {![dict exists $rails [list $row $column]]} {
    error "bond sites: the free pair in row $row, columns $column and $mirror, has no rail in the supply table"
  }
  foreach index [list $column $mirror] {
    lappend supply_terminals [list [dict get $rails [list $row $column]] $index $row]
  }
}
if {[llength $pairs] != [dict size $rails]} {
  error "bond sites: [llength $pairs] free pairs, but the supply table names [dict size $rails] sites"
}
puts "bond sites: [dict size $taken] bond pins, [llength $supply_terminals] supply terminals"

# GAPS
# Each gap between terminal rows carries an M8 VSS and VDD strap, and each gap between columns an M9 pair, with
# the two window edges counted as gaps. The pairs are centred on their gaps, VSS first.
set pair_half [expr {$window_strap_width + $window_strap_spacing / 2}]
set opening [expr {$bond_pitch - 2 * $pair_half}]
if {$opening < $bond_pin_size + 2 * $opening_clearance} {
  error "window grid: the straps leave an opening of $opening um over each terminal"
}
set rows_y0 [expr {[gap_coordinate $centre_y 0] - $pair_half}]
set rows_y1 [expr {[gap_coordinate $centre_y $sites] + $pair_half}]
set columns_x0 [expr {[gap_coordinate $centre_x 0] - $pair_half}]
set columns_x1 [expr {[gap_coordinate $centre_x $sites] + $pair_half}]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# WINDOW REACH
# The window's M8 straps run out to the nearest M9 pair of the tile on each side, its M9 straps to the nearest M8
# pair above and below. The tile's straps are found from its settings here, and in the built grid after it.

# Tile straps of a layer and width, as {net centre low high}: the centre line across the strap and its span along it
proc tile_straps {layer_name width} {
  set found {}
  foreach net_name {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        lassign [box_microns $box] x0 y0 x1 y1
        set vertical [expr {$y1 - $y0 > $x1 - $x0}]
        if {abs(($vertical ? $x1 - $x0 : $y1 - $y0) - $width) > 0.001} continue
        lappend found [expr {$vertical ? [list $net_name [expr {($x0 + $x1) / 2}] $y0 $y1] :
          [list $net_name [expr {($y0 + $y1) / 2}] $x0 $x1]}]
      }
    }
  }
  return $found
}

# Outer edge of the nearest pair of tile straps beyond a limit, among those that span low to high. Direction -1
# looks below the limit, +1 above it.
proc nearest_pair_edge {straps width limit direction low high} {
  set edges {}
  foreach net_name {VDD VSS} {
    set best {}
    foreach strap $straps {
      lassign $strap net centre start end
      if {$net ne $net_name || $start > $low || $end < $high} continue
      if {($centre - $direction * $width / 2 - $limit) * $direction < 0} continue
      if {$best eq "" || ($centre - $best) * $direction < 0} {
        set best $centre
      }
    }
    if {$best eq ""} {
      error "window grid: no $net_name strap of the tile beyond $limit um to join"
    }
    lappend edges [expr {$best + $direction * $width / 2}]
  }
  expr {$direction < 0 ? min([lindex $edges 0], [lindex $edges 1]) : max([lindex $edges 0], [lindex $edges 1])}
}

# MESH OFFSETS
# A VSS and VDD pair of the mesh is centred on each of the window's centre lines, so that the pairs beyond the
# window stand at whole pitches from its middle on both sides. With a fixed offset the window's north edge fell
# between the two straps of a pair, and its M9 straps had no VSS strap above them to join.
proc mesh_offset {strap centre} {
  lassign $strap width spacing pitch
  set first [expr {fmod($centre - ($width + $spacing) / 2, $pitch)}]
  expr {round(($first < 0 ? $first + $pitch : $first) * 1000) / 1000.0}
}
set m8_offset [mesh_offset $m8_strap $centre_y]
set m9_offset [mesh_offset $m9_strap $centre_x]

# Straps of the tile's mesh on a layer as pdngen lays them, VSS first, in the form of tile_straps
proc mesh_straps {strap offset} {
  lassign $strap width spacing pitch
  set found {}
  for {set centre $offset} {$centre < $::side} {set centre [expr {$centre + $pitch}]} {
    lappend found [list VSS $centre 0.0 $::side] [list VDD [expr {$centre + $width + $spacing}] 0.0 $::side]
  }
  return $found
}

proc window_reach {m8_straps m9_straps} {
  lassign $::m8_strap m8_width
  lassign $::m9_strap m9_width
  # pdngen keeps a strap one spacing off the keep-out, which itself stands one spacing off the window's straps
  set spacing [expr {2 * $::wide_strap_spacing}]
  list \
    [nearest_pair_edge $m9_straps $m9_width [expr {$::columns_x0 - $spacing}] -1 $::rows_y0 $::rows_y1] \
    [nearest_pair_edge $m9_straps $m9_width [expr {$::columns_x1 + $spacing}] 1 $::rows_y0 $::rows_y1] \
    [nearest_pair_edge $m8_straps $m8_width [expr {$::rows_y0 - $spacing}] -1 $::columns_x0 $::columns_x1] \
    [nearest_pair_edge $m8_straps $m8_width [expr {$::rows_y1 + $spacing}] 1 $::columns_x0 $::columns_x1]
}

set reach [window_reach [mesh_straps $m8_strap $m8_offset] [mesh_straps $m9_strap $m9_offset]]
lassign $reach rows_x0 rows_x1 columns_y0 columns_y1
# North of the window the M9 straps run on across the north strip to the die's edge, where the tile's mesh had only
# short pieces of M9 on VDD and none on VSS, so that the strip's M8 straps are joined to the window's M9 straps.
set columns_y1 $side
puts [format "window grid: M8 from %.3f to %.3f um, M9 from %.3f um to the north edge" $rows_x0 $rows_x1 $columns_y0]

# TILE KEEP-OUTS
# The tile grid keeps M7 off the pairs that the spines replace, and off the middle third from the south edge of
# xp_vport to the north edge, where the north link and its buffers run, M8 off the band of the window's M8 straps
# and M9 off the band of its M9 straps.
set dropped_pairs {}
foreach pair [m7_tile_pairs dropped] {
  lassign $pair first second
  lappend dropped_pairs [list M7 [expr {$first - $m7_strap_width}] 0 [expr {$second + $m7_strap_width}] $side]
}
set obstructions [keep_out [list {*}$dropped_pairs \
  [list M7 [expr {$side / 3}] $vport_y0 [expr {2 * $side / 3}] $side] \
  [list M8 [expr {$rows_x0 - $wide_strap_spacing}] [expr {$rows_y0 - $wide_strap_spacing}] \
    [expr {$rows_x1 + $wide_strap_spacing}] [expr {$rows_y1 + $wide_strap_spacing}]] \
  [list M9 [expr {$columns_x0 - $wide_strap_spacing}] [expr {$columns_y0 - $wide_strap_spacing}] \
    [expr {$columns_x1 + $wide_strap_spacing}] [expr {$columns_y1 + $wide_strap_spacing}]]]]

# TILE GRID
# Rows on M1 and M2, M5 and M6 straps over the arms, M7 pairs that take the partitions' M6 straps up, and the
# M8 and M9 mesh. The partitions block M1 to M6, so only M7 and up cross them. pdngen places a set's first strap
# by its centre, and the M7 offset is for its edge.
define_pdn_grid -name tile -voltage_domains CORE
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
# Beside the grid's M6 pairs, one pair runs along the south edges of the north partitions, whose rows stood 9.5 um
# from the nearest pair, and one across the north strip, which the grid's pairs miss.
lassign $m5_strap width spacing pitch
add_pdn_stripe -grid tile -layer M5 -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 4}]
if {$m5_second_set} {
  add_pdn_stripe -grid tile -layer M5 -width $width -spacing $spacing -pitch $pitch -offset [expr {3 * $pitch / 4}]
}
lassign $m6_strap width spacing pitch
add_pdn_stripe -grid tile -layer M6 -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 4}]
set extra_pairs {}
foreach inst [partition_insts xp_port] {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  if {$y0 < $side / 2} continue
  lappend extra_pairs [expr {round(($y0 - $m6_edge_clearance - 1.5 * $width - $spacing) * 1000) / 1000.0}]
}
set strip_vss [expr {round(($vport_y1 + $m6_edge_clearance + $width / 2) * 1000) / 1000.0}]
lappend extra_pairs $strip_vss
foreach first [lsort -unique -real $extra_pairs] {
  set from_grid [expr {fmod($first - $pitch / 4, $pitch)}]
  if {min($from_grid, $pitch - $from_grid) < 2 * $width + $spacing + 0.5} {
    error "grid: the extra M6 pair at $first um falls on a pair of the tile's M6 grid"
  }
  add_pdn_stripe -grid tile -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $first -number_of_straps 1
}
set strip_pair [list VSS $strip_vss VDD [expr {$strip_vss + $width + $spacing}]]
lassign [m7_strap_grid] pitch offset spacing
add_pdn_stripe -grid tile -layer M7 -width $m7_strap_width -spacing $spacing -pitch $pitch \
  -offset [expr {$offset + $m7_strap_width / 2}]
foreach strap [lsort -index 0 [m7_spine_straps]] {
  lassign $strap net_name centre
  add_pdn_stripe -grid tile -layer M7 -width $m7_strap_width -pitch $side -offset $centre -number_of_straps 1 \
    -nets $net_name
}
foreach layer_name {M8 M9} strap [list $m8_strap $m9_strap] offset [list $m8_offset $m9_offset] {
  lassign $strap width spacing pitch
  add_pdn_stripe -grid tile -layer $layer_name -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid tile -layers {M7 M8}
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Their M6 straps are their supply pins. The tile's M7 straps take them up.
define_pdn_grid -name partitions -macro -cells $partition_masters -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# The second M5 set's pairs over the north strip come out again, with their via stacks from the rails and their
# vias to the strip's M6 pair. Each is {x0 x1}, in microns, from the set's offset.
proc strip_m5_second_pairs {} {
  lassign $::m5_strap width spacing pitch
  set spans {}
  for {set x [expr {3 * $pitch / 4}]} {$x < $::side} {set x [expr {$x + $pitch}]} {
    if {$x > $::vport_x0 && $x < $::vport_x1} {
      lappend spans [list [expr {$x - $width / 2}] [expr {$x + 1.5 * $width + $spacing}]]
    }
  }
  return $spans
}
if {$m5_second_set} {
  set dropped 0
  set spans [strip_m5_second_pairs]
  foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        lassign [box_microns $box] x0 y0 x1 y1
        if {$y0 < $vport_y1 - 0.001} continue
        if {[$box isVia]} {
          set via [$box getBlockVia]
          set bottom [expr {$via eq "NULL" ? [[$box getTechVia] getBottomLayer] : [$via getBottomLayer]}]
          if {[$bottom getName] ni {M2 M3 M4 M5}} continue
        } elseif {[[$box getTechLayer] getName] ni {M3 M4 M5}} {
          continue
        }
        set x [expr {($x0 + $x1) / 2}]
        foreach span $spans {
          lassign $span low high
          if {$x > $low && $x < $high} {
            odb::dbSBox_destroy $box
            incr dropped
            break
          }
        }
      }
    }
  }
  puts "grid: [llength $spans] pairs of the second M5 set left out of the north strip ($dropped shapes)"
}

# The built mesh must have its straps where the window's straps reach.
lassign $m8_strap m8_width
lassign $m9_strap m9_width
set built [window_reach [tile_straps M8 $m8_width] [tile_straps M9 $m9_width]]
foreach expected $reach found $built {
  if {abs($expected - $found) > 0.001} {
    error "window grid: the tile's straps reach to $built um, not $reach"
  }
}

# WINDOW GRID
# A second run of pdngen, on top of the tile grid. Obstructions end the window's straps at their reach and its M7
# tracks at the rows. pdngen stops a strap one spacing short of an obstruction.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
set stop $window_strap_spacing
set obstructions [keep_out [list \
  [list M8 0 $rows_y0 [expr {$rows_x0 - $stop}] $rows_y1] \
  [list M8 [expr {$rows_x1 + $stop}] $rows_y0 $side $rows_y1] \
  [list M9 $columns_x0 0 $columns_x1 [expr {$columns_y0 - $stop}]] \
  [list M7 $columns_x0 0 $columns_x1 $rows_y0] \
  [list M7 $columns_x0 $rows_y1 $columns_x1 $side]]]
define_pdn_grid -name window -voltage_domains CORE
set first_strap [expr {$window_strap_width / 2 - $pair_half}]
add_pdn_stripe -grid window -layer M8 -width $window_strap_width -spacing $window_strap_spacing -pitch $bond_pitch \
  -offset [expr {[gap_coordinate $centre_y 0] + $first_strap}] -number_of_straps [expr {$sites + 1}]
add_pdn_stripe -grid window -layer M9 -width $window_strap_width -spacing $window_strap_spacing -pitch $bond_pitch \
  -offset [expr {[gap_coordinate $centre_x 0] + $first_strap}] -number_of_straps [expr {$sites + 1}]

# The two M7 tracks of a column gap stand beside its terminal columns, VDD by the west one and VSS by the east one,
# so that the north link keeps the tracks between them in one block.
set track_offset [expr {$window_track_clearance - $bond_pitch / 2}]
foreach net_name {VDD VSS} offset [list $track_offset [expr {-$track_offset}]] {
  add_pdn_stripe -grid window -layer M7 -width $window_track_width -pitch $bond_pitch -nets $net_name \
    -offset [expr {[gap_coordinate $centre_x 0] + $offset}] -number_of_straps [expr {$sites + 1}] -snap_to_grid
}
add_pdn_connect -grid window -layers {M7 M8}
add_pdn_connect -grid window -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name window_partition -macro -instances [$vport getName] -voltage_domains CORE
add_pdn_connect -grid window_partition -layers {M6 M7} -cut_pitch {0.08 0.08}
define_pdn_grid -existing
add_pdn_connect -grid existing_grid -layers {M7 M8}
add_pdn_connect -grid existing_grid -layers {M8 M9} -cut_pitch 0.114

pdngen
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# SUPPLY TERMINAL METAL
# Each supply terminal is a pin of its net on the bond layer at the exact site, with metal of the same outline.
# An M8 patch wider than the terminal joins it to its rail's strap in the nearer row gap, VDD to the gap below and
# VSS to the gap above.
# They are drawn after the window grid, since pdngen cuts its straps round any shape that is already there, and a
# third run adds their vias.
set half [expr {$bond_pin_size / 2}]
set strap_offset [expr {$pair_half - $window_strap_width / 2}]
set patch_half [expr {$supply_patch_width / 2}]
set bond_tech_layer [$tech findLayer $bond_layer]
foreach terminal $supply_terminals {
  lassign $terminal net_name column row
  set net [$block findNet $net_name]
  set x [site_coordinate $centre_x $column]
  set y [site_coordinate $centre_y $row]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    error "grid: $net_name has no pin to take the supply terminals"
  }
  set square [lmap value [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] {
    dbu $value
  }]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $bond_tech_layer {*}$square
  $pin setPlacementStatus FIRM
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $bond_tech_layer {*}$square STRIPE
  if {$net_name eq "VDD"} {
    set patch [list [expr {[gap_coordinate $centre_y $row] + $strap_offset}] [expr {$y + $half}]]
  } else {
    set patch [list [expr {$y - $half}] [expr {[gap_coordinate $centre_y [expr {$row + 1}]] - $strap_offset}]]
  }
  odb::dbSBox_create $wire [$tech findLayer M8] {*}[lmap value [list [expr {$x - $patch_half}] [lindex $patch 0] \
    [expr {$x + $patch_half}] [lindex $patch 1]] {dbu $value}] STRIPE
}

# SUPPLY TERMINAL VIAS
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
add_pdn_connect -grid existing_grid -layers {M7 M8}
pdngen

# NORTH STRIP FEEDS
# Each M7 feed has the tile straps' width and runs from the strip's M6 strap of its net across the nearest M8
# strap of that net. Its two vias are those that pdngen made where the tile's M7 straps cross M6 and M8 straps of
# the same widths: a pdngen run over the existing grid for M6 to M7 set a second array beside some of the tile's
# own, 28 cut spacing markers.
proc strap_via {bottom width height} {
  foreach net_name {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne $bottom} continue
        lassign [box_microns $box] x0 y0 x1 y1
        if {abs($x1 - $x0 - $width) < 0.001 && abs($y1 - $y0 - $height) < 0.001} {
          return $via
        }
      }
    }
  }
  error "grid: no $bottom via of $width by $height um in the tile grid to copy for the strip feeds"
}
lassign $m6_strap m6_width
lassign $m8_strap m8_width
set m6_via [strap_via M6 $m7_strap_width $m6_width]
set m7_via [strap_via M7 $m7_strap_width $m8_width]
set m8_straps [tile_straps M8 $m8_width]
set feed_count 0
foreach feed [strip_feeds] {
  lassign $feed net_name x
  set m6_y [dict get $strip_pair $net_name]
  set best {}
  foreach strap $m8_straps {
    lassign $strap strap_net centre low high
    if {$strap_net ne $net_name || $low > $x || $high < $x} continue
    if {$best eq "" || abs($centre - $m6_y) < abs($best - $m6_y)} {
      set best $centre
    }
  }
  if {$best eq ""} {
    error "grid: no M8 $net_name strap over the north strip feed at $x um"
  }
  set low [expr {min($best - $m8_width / 2, $m6_y - $m6_width / 2)}]
  set high [expr {max($best + $m8_width / 2, $m6_y + $m6_width / 2)}]
  set half [expr {$m7_strap_width / 2}]
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  odb::dbSBox_create $wire [$tech findLayer M7] {*}[lmap value [list [expr {$x - $half}] $low [expr {$x + $half}] $high] {
    dbu $value
  }] STRIPE
  odb::dbSBox_create $wire $m6_via [dbu $x] [dbu $m6_y] STRIPE
  odb::dbSBox_create $wire $m7_via [dbu $x] [dbu $best] STRIPE
  incr feed_count
}

# CHECKS
proc box_via {box} {
  set via [$box getBlockVia]
  expr {$via eq "NULL" ? [$box getTechVia] : $via}
}

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "grid: $net falls apart"
  }
}

# Every signal terminal keeps its opening on M8 and M9.
set opening_half [expr {$bond_pin_size / 2 + $opening_clearance}]
set covered 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      set layer [expr {[$box isVia] ? [[box_via $box] getTopLayer] : [$box getTechLayer]}]
      if {[$layer getName] ni {M8 M9}} continue
      lassign [box_microns $box] x0 y0 x1 y1
      dict for {site name} $taken {
        lassign $site column row
        set x [site_coordinate $centre_x $column]
        set y [site_coordinate $centre_y $row]
        if {$x0 < $x + $opening_half && $x1 > $x - $opening_half && $y0 < $y + $opening_half &&
            $y1 > $y - $opening_half} {
          incr covered
        }
      }
    }
  }
}
if {$covered} {
  error "window grid: $covered supply shapes reach into the openings over the terminals"
}

# Vias and cuts of each rail by cut layer, in the window and elsewhere, and the M6 vias on each partition. The
# rails of a partition need not have as many M6 pins, so each must instead be joined by as many M7 straps as the
# other, and every M7 strap must have a via on each pin of its net that it crosses.
set via_counts [dict create]
set via_points [dict create]
lassign [list $columns_x0 $rows_y0 $columns_x1 $rows_y1] wx0 wy0 wx1 wy1
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [box_via $box]
      set cuts 0
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getType] eq "CUT"} {
          incr cuts
        }
      }
      lassign [box_microns $box] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set layer [[$via getBottomLayer] getName]
      set place [expr {$x > $wx0 && $x < $wx1 && $y > $wy0 && $y < $wy1 ? "window" : "tile"}]
      dict incr via_counts [list $layer $place $net_name vias]
      dict incr via_counts [list $layer $place $net_name cuts] $cuts
      if {$layer ne "M6"} continue
      foreach inst [macros] {
        lassign [box_microns [$inst getBBox]] ix0 iy0 ix1 iy1
        if {$x > $ix0 && $x < $ix1 && $y > $iy0 && $y < $iy1} {
          dict incr via_counts [list [$inst getName] $net_name]
          dict lappend via_points [list [$inst getName] $net_name] [list $x $y]
        }
      }
    }
  }
}
file mkdir [file join $results reports]
set report [open [file join $results reports tile_pdn.txt] w]
set lines [list [format "bond window %.3f %.3f to %.3f %.3f um, %d sites a side at %.3f um, %d supply terminals" \
  $window_x0 $window_y0 $window_x1 $window_y1 $sites $bond_pitch [llength $supply_terminals]]]
foreach terminal $supply_terminals {
  lassign $terminal net_name column row
  lappend lines [format "  %s terminal at %.3f %.3f um" $net_name [site_coordinate $centre_x $column] \
    [site_coordinate $centre_y $row]]
}
lappend lines [format "north strip: M6 pair at %.3f um (VSS) and %.3f um (VDD), %d M7 feeds" \
  [dict get $strip_pair VSS] [dict get $strip_pair VDD] $feed_count]
lappend lines "vias (cuts) by lower layer:"
foreach layer {M6 M7 M8} {
  foreach place {window tile} {
    set counts [lmap net_name {VDD VSS} {
      format "%s %d (%d)" $net_name [dict get $via_counts [list $layer $place $net_name vias]] \
        [dict get $via_counts [list $layer $place $net_name cuts]]
    }]
    lappend lines [format "  %s %-7s %s" $layer $place [join $counts ", "]]
  }
}

# M7 straps of each rail, as boxes in microns
set m7_boxes [dict create]
foreach net_name {VDD VSS} {
  dict set m7_boxes $net_name {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      dict lappend m7_boxes $net_name [box_microns $box]
    }
  }
}

lappend lines "M6 vias on each partition (M7 straps joined, crossings without a via):"
set uneven {}
foreach inst [macros] {
  set name [$inst getName]
  set joined {}
  set missed 0
  set counts {}
  foreach net_name {VDD VSS} {
    set points [expr {[dict exists $via_points [list $name $net_name]] ? [dict get $via_points [list $name $net_name]] : {}}]
    lappend joined [llength [lsort -unique [lmap point $points {format %.3f [lindex $point 0]}]]]
    lappend counts [llength $points]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} continue
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] eq "M6"} {
          lappend pins [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
        }
      }
    }
    foreach strap [dict get $m7_boxes $net_name] {
      lassign $strap sx0 sy0 sx1 sy1
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        if {$sx0 >= $px1 || $sx1 <= $px0 || $sy0 > $py0 || $sy1 < $py1} continue
        set found 0
        foreach point $points {
          lassign $point x y
          if {$x > max($sx0, $px0) && $x < min($sx1, $px1) && $y > $py0 && $y < $py1} {
            set found 1
            break
          }
        }
        if {!$found} {
          incr missed
        }
      }
    }
  }
  lassign $counts vdd vss
  lassign $joined vdd_straps vss_straps
  lappend lines [format "  %-8s VDD %d on %d straps, VSS %d on %d straps, %d crossings without a via" $name \
    $vdd $vdd_straps $vss $vss_straps $missed]
  # The tile's pairs and the spines give both rails one strap each.
  set spine_extra 0
  foreach strap [m7_spine_straps] {
    lassign $strap net_name centre
    if {$centre > [microns [[$inst getBBox] xMin]] && $centre < [microns [[$inst getBBox] xMax]]} {
      incr spine_extra [expr {$net_name eq "VSS" ? 1 : -1}]
    }
  }
  if {$vdd_straps + $spine_extra != $vss_straps || $vdd_straps == 0 || $missed} {
    lappend uneven $name
  }
}
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
if {[llength $uneven]} {
  error "grid: VDD and VSS reach [join $uneven {, }] through different numbers of M7 straps, or none, or a strap\
 crosses a pin of its net without a via"
}

write_stage tile_pdn
