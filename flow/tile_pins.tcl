set block [ord::get_db_block]
set tech [ord::get_db_tech]
set side [microns [[$block getDieArea] xMax]]

# ARMS
lassign [tile_arms] arm_x0 arm_x1 arm_y0 arm_y1
set third_low [expr {$side / 3}]
set third_high [expr {2 * $side / 3}]

# BUSES
# Bits of a bus in rising order, and the bits of several buses interleaved bit by bit
proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set pin [$bterm getName]
    if {$pin eq $name} {
      return [list $pin]
    }
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" $pin -> bit]} {
      lappend bits [list $bit $pin]
    }
  }
  lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}
}

proc interleave {groups} {
  set order {}
  foreach group $groups {
    set lists [lmap name $group {bus_bits $name}]
    set width [tcl::mathfunc::max {*}[lmap bits $lists {llength $bits}]]
    for {set bit 0} {$bit < $width} {incr bit} {
      foreach bits $lists {
        if {$bit < [llength $bits]} {
          lappend order [lindex $bits $bit]
        }
      }
    }
  }
  return $order
}

# SLOTS
# Tracks of a layer between two coordinates, clear of keep-out spans, as {coordinate layer}
proc track_slots {layer_name low high {keepouts {}}} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set tracks [[ord::get_db_block] findTrackGrid $layer]
  set coordinates [expr {[$layer getDirection] eq "VERTICAL" ? [$tracks getGridX] : [$tracks getGridY]}]
  set slots {}
  foreach coordinate [lsort -integer -unique $coordinates] {
    set coordinate [microns $coordinate]
    if {$coordinate < $low || $coordinate > $high} continue
    set clear 1
    foreach span $keepouts {
      if {$coordinate > [lindex $span 0] && $coordinate < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend slots [list $coordinate $layer_name]
    }
  }
  return $slots
}

proc every_other {slots} {
  set kept {}
  foreach {slot skipped} $slots {
    lappend kept $slot
  }
  return $kept
}

# Names spread evenly over the slots, in the slots' order, as {name coordinate layer}
proc spread {names slots} {
  if {[llength $slots] < [llength $names]} {
    error "pins: [llength $names] pins for [llength $slots] slots, from [lindex $names 0]"
  }
  set step [expr {double([llength $slots]) / [llength $names]}]
  set placed {}
  for {set index 0} {$index < [llength $names]} {incr index} {
    lappend placed [list [lindex $names $index] {*}[lindex $slots [expr {int(($index + 0.5) * $step)}]]]
  }
  return $placed
}

proc place_on_edge {edge placed} {
  set side [microns [[[ord::get_db_block] getDieArea] xMax]]
  foreach entry $placed {
    lassign $entry name coordinate layer_name
    set location [dict get [list north [list $coordinate $side] south [list $coordinate 0] \
      west [list 0 $coordinate] east [list $side $coordinate]] $edge]
    place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
  }
}

# The partner of each pin at the same place on the opposite edge
proc partners {placed map} {
  lmap entry $placed {lreplace $entry 0 0 [string map $map [lindex $entry 0]]}
}

# M7 KEEP-OUTS
# Over a partition a wire cannot step aside, so pins there keep a gcell clear of each power strap, and over
# xp_vport clear of each bond terminal column.
set strap_keepouts {}
foreach x [m7_strap_centres] {
  set half [expr {$m7_strap_width / 2 + $strap_pin_clearance}]
  lappend strap_keepouts [list [expr {$x - $half}] [expr {$x + $half}]]
}
lassign [bond_window] window_x0 window_y0 window_x1 window_y1 bond_pitch
set half [expr {$bond_pin_size / 2 + [microns [[$tech findLayer $bond_layer] getPitch]]}]
set column_keepouts {}
for {set x [expr {$window_x0 + $bond_pitch / 2}]} {$x < $window_x1} {set x [expr {$x + $bond_pitch}]} {
  lappend column_keepouts [list [expr {$x - $half}] [expr {$x + $half}]]
}

# NORTH AND SOUTH LINKS
# Middle third, on M7 between the terminal columns. The north link's bits rise westward, since it turns west
# into the arm under u_port_n. Each south pin takes the place of its north partner, so the south link crosses
# itself once on its way to u_port_s. Mesh order leaves no way around that.
set link_groups {
  {rx_flit tx_flit}
  {rx_vc tx_vc}
  {rx_valid tx_valid}
  {rx_credit tx_credit}
}
proc link_order {prefix groups} {
  interleave [lmap group $groups {lmap name $group {string cat ${prefix}_$name}}]
}
set slots {}
foreach layer_name $link_layers_vertical {
  lappend slots {*}[track_slots $layer_name $third_low $third_high $column_keepouts]
}
set north [spread [link_order n $link_groups] [lsort -real -decreasing -index 0 $slots]]
place_on_edge north $north
place_on_edge south [partners $north {n_rx_ s_tx_ n_tx_ s_rx_}]

# WEST AND EAST LINKS
# Middle third within the horizontal arm, bits rising northward. Each east pin takes the place of its west
# partner, and the east link crosses itself once, as the south link does.
set low [expr {max($third_low, $arm_y0 + $pin_edge_margin)}]
set high [expr {min($third_high, $arm_y1 - $pin_edge_margin)}]
set slots {}
foreach layer_name $link_layers_horizontal {
  lappend slots {*}[every_other [track_slots $layer_name $low $high]]
}
set west [spread [link_order w $link_groups] [lsort -real -index 0 $slots]]
place_on_edge west $west
place_on_edge east [partners $west {w_rx_ e_tx_ w_tx_ e_rx_}]

# APB AND WRAPPER CONTROLS
# On the west edge along the arm, on a layer of their own. The wrapper controls fan out inside xp_vport, which
# leaves little of their budget to the top, so they take the arm's north end, nearest to its pins.
set slots {}
foreach layer_name $apb_layers {
  lappend slots {*}[every_other [track_slots $layer_name [expr {$arm_y0 + $pin_edge_margin}] \
    [expr {$arm_y1 - $pin_edge_margin}]]]
}
set apb [concat pclk presetn [interleave {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb apb_pprot}] \
  [interleave {apb_prdata apb_pready apb_pslverr}] wrp_shift wrp_capture wrp_update wrp_intest wrp_extest wrp_si wrp_so]
place_on_edge west [spread $apb [lsort -real -index 0 $slots]]

# CLUSTER BUSES
# In over u_port_n and out over u_port_w, each outgoing bit under its incoming one, on M7 clear of the straps
set slots {}
foreach layer_name $link_layers_vertical {
  lappend slots {*}[track_slots $layer_name $pin_edge_margin [expr {$arm_x0 - $pin_edge_margin}] $strap_keepouts]
}
set cluster [spread [interleave {{clu_rdata_in clu_req_out}}] [lsort -real -index 0 $slots]]
place_on_edge north $cluster
place_on_edge south [partners $cluster {clu_rdata_in clu_rdata_out clu_req_out clu_req_in}]

# LOCAL PORT AND CONTROLS
# Both on the south edge of the south arm: the local link on its own layer, clock, core reset and scan on
# another
set low [expr {$arm_x0 + $pin_edge_margin}]
set high [expr {$arm_x1 - $pin_edge_margin}]
set slots {}
foreach layer_name $local_layers {
  lappend slots {*}[every_other [track_slots $layer_name $low $high]]
}
place_on_edge south [spread [link_order loc $link_groups] [lsort -real -index 0 $slots]]

set controls [concat clk rst_n scan_en scan_mode [interleave {{scan_in scan_out}}]]
set slots {}
foreach layer_name $control_layers {
  lappend slots {*}[every_other [track_slots $layer_name $low $high]]
}
place_on_edge south [spread $controls [lsort -real -index 0 $slots]]

# BOND TERMINALS
# One M7 pin right over each bond pin of xp_vport, joined to it by a single via. A wide M7 shape must be centred
# on a track, so each terminal moves to the nearest one, at most half a pitch off the bond grid.
set bond_count 0
set bond_tracks [[$block findTrackGrid [$tech findLayer $bond_layer]] getGridX]
foreach pin [bond_pins] {
  lassign $pin iterm net x y
  set nearest [lindex [lsort -real -index 1 [lmap track $bond_tracks {list $track [expr {abs($track - [dbu $x])}]}]] 0 0]
  set x [microns $nearest]
  foreach bterm [$net getBTerms] {
    place_pin -pin_name [$bterm getName] -layer $bond_layer -location [list $x $y] \
      -pin_size [list $bond_pin_size $bond_pin_size]
    incr bond_count
  }
}

# CHECK
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] not placed, such as [lrange $unplaced 0 4]"
}
puts "pins: [llength [$block getBTerms]] placed, $bond_count bond terminals"
