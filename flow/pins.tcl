# BUSES
# Ports grouped by bus name, with their bits in rising order
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set buses [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    set bus $name
    set bit 0
  }
  dict lappend buses $bus [list $bit $name]
}
dict for {bus bits} $buses {
  dict set buses $bus [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

# Bits of the buses of one group, interleaved bit by bit
proc interleave {buses names} {
  set width 0
  foreach name $names {
    set width [expr {max($width, [llength [dict get $buses $name]])}]
  }
  set order {}
  for {set bit 0} {$bit < $width} {incr bit} {
    foreach name $names {
      set bits [dict get $buses $name]
      if {$bit < [llength $bits]} {
        lappend order [lindex $bits $bit]
      }
    }
  }
  return $order
}

# BOND PINS
# Sites lie at 1.2 um plus whole pitches either side of the partition's centre lines, so that a tile that centres
# the partition puts every pin under a terminal. Columns are exact in x. The bond layer only takes wires centred
# on its tracks, and 2.4 um is 37.5 of them, so each row moves to the nearest track.
set bonded {}
if {[info exists bond_receive]} {
  set receive [interleave $buses $bond_receive]
  set transmit [interleave $buses $bond_transmit]
  set half [expr {$bond_sites / 2}]
  set sites {}
  for {set row 0} {$row < $bond_sites} {incr row} {
    for {set column 0} {$column < $half} {incr column} {
      if {[list $row $column] ni $bond_free_sites} {
        lappend sites [list $row $column]
      }
    }
  }
  if {[llength $receive] != [llength $transmit] || [llength $receive] != [llength $sites]} {
    error "bond pins: [llength $receive] receive and [llength $transmit] transmit bits for [llength $sites] sites a side"
  }
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set first_site [dbu [expr {($bond_sites - 1) * $bond_pitch / 2}]]
  set pitch [dbu $bond_pitch]
  set bond_tracks [[$block findTrackGrid [$tech findLayer $bond_layer]] getGridY]
  set row_y {}
  set worst_snap 0
  for {set row 0} {$row < $bond_sites} {incr row} {
    set exact [expr {$centre_y - $first_site + $row * $pitch}]
    set track [lindex [lsort -integer -index 1 [lmap candidate $bond_tracks {
      list $candidate [expr {abs($candidate - $exact)}]
    }]] 0 0]
    lappend row_y $track
    set worst_snap [expr {max($worst_snap, abs($track - $exact))}]
  }
  foreach site $sites name $receive partner $transmit {
    lassign $site row column
    set y [microns [lindex $row_y $row]]
    set offset [expr {$first_site - $column * $pitch}]
    foreach pin [list $name $partner] x [list [expr {$centre_x - $offset}] [expr {$centre_x + $offset}]] {
      place_pin -pin_name $pin -layer $bond_layer -pin_size $bond_pin_size -location [list [microns $x] $y]
      lappend bonded $pin
    }
  }
  foreach name [concat $bond_receive $bond_transmit] {
    dict unset buses $name
  }
  puts [format "bond pins: %d sites, %d free, rows at most %.3f um off the grid" [expr {2 * [llength $sites]}] \
    [expr {2 * [llength $bond_free_sites]}] [microns $worst_snap]]
}

# EDGE ORDER
set named {}
foreach group $pin_groups {
  if {$group ne "*"} {
    lappend named {*}$group
  }
}
set order {}
foreach group $pin_groups {
  if {$group eq "*"} {
    foreach bus [lsort [dict keys $buses]] {
      if {$bus ni $named} {
        lappend order {*}[dict get $buses $bus]
      }
    }
  } else {
    lappend order {*}[interleave $buses $group]
  }
}

# EDGE SLOTS
# Every other track of each pin layer along the bottom edge, spread evenly over the pins
set die [$block getDieArea]
set margin [dbu 1.0]
set slots {}
foreach layer_name $pin_layers {
  set layer [$tech findLayer $layer_name]
  set tracks [$block findTrackGrid $layer]
  set index 0
  foreach x [$tracks getGridX] {
    if {$x > [$die xMin] + $margin && $x < [$die xMax] - $margin && [incr index] % 2 == 0} {
      lappend slots [list $x $layer_name]
    }
  }
}
set slots [lsort -integer -index 0 $slots]
if {[llength $slots] < [llength $order]} {
  error "edge pins: [llength $order] pins for [llength $slots] slots"
}
set step [expr {double([llength $slots]) / [llength $order]}]
for {set index 0} {$index < [llength $order]} {incr index} {
  lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] x layer_name
  place_pin -pin_name [lindex $order $index] -layer $layer_name -force_to_die_boundary \
    -location [list [microns $x] [microns [$die yMin]]]
}
puts "pins: [llength $order] on the bottom edge, [llength $bonded] bond pins"
