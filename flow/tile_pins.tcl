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
# Tracks of a layer between two coordinates, clear of keep-out spans, as {coordinate layer}. Only the layer's first
# pattern serves, since the pin placer snaps every pin onto it. Slots on M2's other six patterns stacked the APB
# pins on one track and pushed them up to 24 um south, among the west link's pins.
proc track_slots {layer_name low high {keepouts {}}} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set tracks [[ord::get_db_block] findTrackGrid $layer]
  lassign [expr {[$layer getDirection] eq "VERTICAL" ? [$tracks getGridPatternX 0] : [$tracks getGridPatternY 0]}] \
    origin count step
  set slots {}
  for {set index 0} {$index < $count} {incr index} {
    set coordinate [microns [expr {$origin + $index * $step}]]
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

# Slots of some layers within a span {low high}, in order along the edge: every other track, or all of them
proc span_slots {span layer_names {keep every_other}} {
  set slots {}
  foreach layer_name $layer_names {
    set tracks [track_slots $layer_name {*}$span]
    lappend slots {*}[expr {$keep eq "all" ? $tracks : [every_other $tracks]}]
  }
  lsort -real -index 0 $slots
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

proc place_on_edge {edge placed {size {}}} {
  set side [microns [[[ord::get_db_block] getDieArea] xMax]]
  foreach entry $placed {
    lassign $entry name coordinate layer_name
    set location [dict get [list north [list $coordinate $side] south [list $coordinate 0] \
      west [list 0 $coordinate] east [list $side $coordinate]] $edge]
    if {[llength $size]} {
      place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
    }
  }
}

# The partner of each pin at the same place on the opposite edge
proc partners {placed map} {
  lmap entry $placed {lreplace $entry 0 0 [string map $map [lindex $entry 0]]}
}

# M7 KEEP-OUTS
# Over a partition a wire cannot step aside, so pins there keep a gcell clear of each power strap.
set strap_keepouts {}
foreach x [m7_strap_centres] {
  set half [expr {$m7_strap_width / 2 + $strap_pin_clearance}]
  lappend strap_keepouts [list [expr {$x - $half}] [expr {$x + $half}]]
}

# SOUTH EDGE SPANS
set south_spans [south_edge_spans $side $arm_x0 $arm_x1]

# NORTH AND SOUTH LINKS
# On M7 in the link's span, which the north strip's buffers stand under. The north link's bits rise westward,
# since it turns west into the arm under u_port_n. Each south pin takes the place of its north partner, so the
# south link crosses itself once on its way to u_port_s. Mesh order leaves no way around that.
set link_groups {
  {rx_flit tx_flit}
  {rx_vc tx_vc}
  {rx_valid tx_valid}
  {rx_credit tx_credit}
}
proc link_order {prefix groups} {
  interleave [lmap group $groups {lmap name $group {string cat ${prefix}_$name}}]
}
set slots [span_slots [dict get $south_spans link] $link_layers_vertical all]
# The north pins keep clear of the strip's M7 feeds, and each south pin stands where its north partner does.
set half [expr {$m7_strap_width / 2 + $strip_feed_clearance}]
set slots [lmap slot $slots {
  set clear 1
  foreach feed [strip_feeds] {
    if {abs([lindex $slot 0] - [lindex $feed 1]) < $half} {
      set clear 0
    }
  }
  if {!$clear} continue
  set slot
}]
set north [spread [link_order n $link_groups] [lsort -real -decreasing -index 0 $slots]]
place_on_edge north $north
place_on_edge south [partners $north {n_rx_ s_tx_ n_tx_ s_rx_}]

# LOCAL PORT AND CONTROLS
# The local port's receive half stands west of the south link and its transmit half east of it. The clock, core
# reset and scan pins stand between the receive half and the link, the clock nearest the centre.
set receive [link_order loc {{rx_flit} {rx_vc} {rx_valid} {rx_credit}}]
place_on_edge south [spread $receive [span_slots [dict get $south_spans "local receive"] $local_layers]]
set transmit [link_order loc {{tx_flit} {tx_vc} {tx_valid} {tx_credit}}]
place_on_edge south [spread $transmit [span_slots [dict get $south_spans "local transmit"] $local_layers]]
set controls [concat clk rst_n scan_en scan_mode [interleave {{scan_in scan_out}}]]
set slots [span_slots [dict get $south_spans controls] $control_layers]
place_on_edge south [spread $controls [lsort -real -decreasing -index 0 $slots]]

# APB AND WRAPPER CONTROLS
# On the west edge at the arm's north end. The wrapper controls fan out inside xp_vport, which leaves little of
# their budget to the top, so they stand nearest to its pins.
set apb [concat pclk presetn [interleave {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb apb_pprot}] \
  [interleave {apb_prdata apb_pready apb_pslverr}] wrp_shift wrp_capture wrp_update wrp_intest wrp_extest wrp_si wrp_so]
set slots [span_slots [list [expr {$arm_y0 + $pin_edge_margin}] [expr {$arm_y1 - $pin_edge_margin}]] $apb_layers]
set slots [lrange $slots end-[expr {[llength $apb] - 1}] end]
place_on_edge west [spread $apb $slots]
set apb_low [lindex $slots 0 0]

# WEST AND EAST LINKS
# Middle third within the horizontal arm, below the APB pins, bits rising northward. Each east pin takes the place
# of its west partner, and the east link crosses itself once, as the south link does.
set low [expr {max($third_low, $arm_y0 + $pin_edge_margin)}]
set high [expr {min($third_high, $apb_low - $pin_group_clearance)}]
set west [spread [link_order w $link_groups] [span_slots [list $low $high] $link_layers_horizontal]]
place_on_edge west $west
place_on_edge east [partners $west {w_rx_ e_tx_ w_tx_ e_rx_}]

# CLUSTER BUSES
# In over u_port_n and out over u_port_w, each outgoing bit under its incoming one, on M7 clear of the straps
set slots {}
foreach layer_name $link_layers_vertical {
  lappend slots {*}[track_slots $layer_name $pin_edge_margin [expr {$arm_x0 - $pin_edge_margin}] $strap_keepouts]
}
set cluster [spread [interleave {{clu_rdata_in clu_req_out}}] [lsort -real -index 0 $slots]]
# The router reached pins of the least length at the edge over a partition through an M6 step, which shorted
# against the partition (about 110 markers). Longer pins are met on M7 alone.
place_on_edge north $cluster $cluster_pin_size
place_on_edge south [partners $cluster {clu_rdata_in clu_rdata_out clu_req_out clu_req_in}] $cluster_pin_size

# BOND TERMINALS
# One M7 pin right over each bond pin of xp_vport, centred on its site of the bond grid. The grid is that of
# xp_vport, whose centre line is the tile's, so each transmit terminal lands exactly at the mirror site of its
# receive partner. A terminal stands off the M7 tracks, and its via to the pin stands on a track inside it. The
# shape is drawn directly, since place_pin would snap it onto a track.
lassign [bond_window] window_x0 window_y0 window_x1 window_y1 bond_site_pitch
if {abs($bond_site_pitch - $bond_pitch) > 0.001 || abs($window_x0 + $window_x1 - $side) > 0.001} {
  error [format "bond terminals: the bond window runs from %.3f to %.3f um at a pitch of %.3f um, not on the\
 %.1f um grid about the tile's centre line" $window_x0 $window_x1 $bond_site_pitch $bond_pitch]
}
set layer [$tech findLayer $bond_layer]
set half [dbu [expr {$bond_pin_size / 2}]]
set bond_count 0
foreach pin [bond_pins] {
  lassign $pin iterm net x y
  set x [dbu [expr {$window_x0 + (floor(($x - $window_x0) / $bond_pitch) + 0.5) * $bond_pitch}]]
  set y [dbu [expr {$window_y0 + (floor(($y - $window_y0) / $bond_pitch) + 0.5) * $bond_pitch}]]
  foreach bterm [$net getBTerms] {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    $bpin setPlacementStatus FIRM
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
set faults [concat [pin_group_faults $pin_group_clearance] [bond_terminal_faults]]
foreach fault [lrange $faults 0 19] {
  puts "pins: $fault"
}
if {[llength $faults]} {
  error "pins: [llength $faults] faults"
}
puts "pins: [llength [$block getBTerms]] placed, $bond_count bond terminals"
