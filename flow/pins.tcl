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
set bonded {}
if {[info exists bond_receive]} {
  set receive [interleave $buses $bond_receive]
  set transmit [interleave $buses $bond_transmit]
  set half [expr {$bond_sites / 2}]
  if {[llength $receive] != [llength $transmit] || [llength $receive] > $half * $bond_sites} {
    error "bond pins: [llength $receive] receive and [llength $transmit] transmit bits for $half x $bond_sites sites a side"
  }
  lassign [bond_window_origin] window_x window_y
  # The bond layer only takes wires centred on its tracks, so each row of bond pins moves to the nearest track
  # (at most half a pitch off the bond grid).
  set bond_tracks [[$block findTrackGrid [$tech findLayer $bond_layer]] getGridY]
  for {set index 0} {$index < [llength $receive]} {incr index} {
    set row [expr {$index / $half}]
    set column [expr {$index % $half}]
    set y [dbu [expr {$window_y + ($row + 0.5) * $bond_pitch}]]
    set track [lindex $bond_tracks 0]
    foreach candidate $bond_tracks {
      if {abs($candidate - $y) < abs($track - $y)} {
        set track $candidate
      }
    }
    set y [microns $track]
    foreach name [list [lindex $receive $index] [lindex $transmit $index]] \
            site [list $column [expr {$bond_sites - 1 - $column}]] {
      place_pin -pin_name $name -layer $bond_layer -pin_size $bond_pin_size \
        -location [list [expr {$window_x + ($site + 0.5) * $bond_pitch}] $y]
      lappend bonded $name
    }
  }
  foreach name [concat $bond_receive $bond_transmit] {
    dict unset buses $name
  }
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
