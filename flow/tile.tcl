# PARTITION VIEWS
# A partition's final view is taken where it exists, else the abstract made from its placement.
proc partition_view {part suffix} {
  set build [file dirname $::results]
  set final [file join $build $part $part$suffix]
  if {[file exists $final]} {
    return $final
  }
  return [file join $::results abstracts $part$suffix]
}

# The top is timed at SS only, since the partitions' timing views exist for that corner alone.
proc read_tile_libraries {} {
  foreach lib $::env(LIBS_SS) {
    read_liberty $lib
  }
  foreach part $::partition_masters {
    read_liberty [partition_view $part _slow.lib]
  }
}

# From the clock tree on, setup is judged at SS and hold at FF, with each partition's view of that corner.
proc read_tile_corners {} {
  define_corners ss ff
  foreach lib $::env(LIBS_SS) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(LIBS_FF) {
    read_liberty -corner ff $lib
  }
  foreach part $::partition_masters {
    read_liberty -corner ss [partition_view $part _slow.lib]
    read_liberty -corner ff [partition_view $part _fast.lib]
  }
}

proc read_tile_stage {stage} {
  read_tile_libraries
  read_db [file join $::results $stage.odb]
  read_sdc $::env(SDC)
  tile_limits
  source $::env(KIT)/setRC.tcl
}

# A net driven by a partition's pin, or one into a port, meets no Liberty limit, since the views and ports carry
# none: the routed tile had unbuffered north link outputs at 920 ps of slew. The repairs are given a limit on every
# pin, under the kit's 320 ps.
proc tile_limits {} {
  set_max_transition 250 [current_design]
}

# PARTITION INSTANCES
proc partition_insts {master_name} {
  lmap inst [macros] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set inst
  }
}

# Link prefix of a planar port, from the top port on its rx_valid pin
proc link_prefix {inst} {
  set net [[$inst findITerm rx_valid] getNet]
  foreach bterm [$net getBTerms] {
    if {[regexp {^([a-z]+)_rx_valid$} [$bterm getName] -> prefix]} {
      return $prefix
    }
  }
  error "[$inst getName]: rx_valid reaches no link port"
}

# Bond pins of the vertical port, as {iterm net x y} with the centre of the pin in tile microns
proc bond_pins {} {
  set pins {}
  foreach inst [partition_insts xp_vport] {
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![string match z_* $name] || [$iterm getNet] eq "NULL"} continue
      set box [$iterm getBBox]
      lappend pins [list $iterm [$iterm getNet] \
        [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  return $pins
}

# Bond window {x0 y0 x1 y1 pitch}: the sites of the bond grid, centred on xp_vport. Its pins stand on the sites'
# centres in x, and each row within half an M6 pitch of them in y, so the counts of columns and rows are rounded.
proc bond_window {} {
  set xs [lsort -real -unique [lmap pin [bond_pins] {lindex $pin 2}]]
  set ys [lsort -real -unique [lmap pin [bond_pins] {lindex $pin 3}]]
  set pitch [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set columns [expr {round(([lindex $xs end] - [lindex $xs 0]) / $pitch) + 1}]
  set rows [expr {round(([lindex $ys end] - [lindex $ys 0]) / $pitch) + 1}]
  lassign [box_microns [[lindex [partition_insts xp_vport] 0] getBBox]] x0 y0 x1 y1
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]
  list [expr {$centre_x - $columns * $pitch / 2}] [expr {$centre_y - $rows * $pitch / 2}] \
       [expr {$centre_x + $columns * $pitch / 2}] [expr {$centre_y + $rows * $pitch / 2}] $pitch
}

# GEOMETRY
# Spans of the arms between the planar ports {x0 x1 y0 y1}, from their placed outlines
proc tile_arms {} {
  set side [microns [[[ord::get_db_block] getDieArea] dx]]
  set x0 0.0
  set x1 $side
  set y0 0.0
  set y1 $side
  foreach inst [partition_insts xp_port] {
    lassign [box_microns [$inst getBBox]] left bottom right top
    if {$left < $side / 2} {set x0 [expr {max($x0, $right)}]} else {set x1 [expr {min($x1, $left)}]}
    if {$bottom < $side / 2} {set y0 [expr {max($y0, $top)}]} else {set y1 [expr {min($y1, $bottom)}]}
  }
  list $x0 $x1 $y0 $y1
}

# Regions {name box}: the centre between the planar ports and below xp_vport, and each arm from a side of the
# centre to the tile's edge
proc tile_regions {} {
  set side [microns [[[ord::get_db_block] getDieArea] dx]]
  lassign [tile_arms] x0 x1 y0 y1
  set top [expr {min($y1, [microns [[[lindex [partition_insts xp_vport] 0] getBBox] yMin]])}]
  list centre [list $x0 $y0 $x1 $top] north [list $x0 $top $x1 $side] east [list $x1 $y0 $side $y1] \
    south [list $x0 0 $x1 $y0] west [list 0 $y0 $x0 $y1]
}

# The region of a point, or "partitions" for the corners over the planar ports
proc region_of {x y} {
  foreach {name box} [tile_regions] {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return partitions
}

proc box_microns {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# SOUTH EDGE
# Spans {group {x0 x1}} of the pin groups on the south edge of the south arm, west to east: local receive,
# controls, the link, local transmit. The local port and the controls take every other track of their layers, and
# the link is centred on the tile's centre line in what they leave, within the middle third. The north link stands
# at the same places.
proc south_edge_spans {side arm_x0 arm_x1} {
  set low [expr {$arm_x0 + $::pin_edge_margin}]
  set high [expr {$arm_x1 - $::pin_edge_margin}]
  set receive_end [expr {$low + [packed_length [port_count loc_rx_*] $::local_layers]}]
  set controls_low [expr {$receive_end + $::pin_group_clearance}]
  set controls_end [expr {$controls_low + [packed_length [port_count clk rst_n scan_*] $::control_layers]}]
  set transmit_low [expr {$high - [packed_length [port_count loc_tx_*] $::local_layers]}]
  set centre [expr {$side / 2}]
  set half [expr {min($centre - $controls_end - $::pin_group_clearance,
    $transmit_low - $::pin_group_clearance - $centre, $side / 6)}]
  if {$half <= 0} {
    error [format "south edge: no room for the link between %.2f and %.2f um" $controls_end $transmit_low]
  }
  dict create "local receive" [list $low $receive_end] controls [list $controls_low $controls_end] \
    link [list [expr {$centre - $half}] [expr {$centre + $half}]] "local transmit" [list $transmit_low $high]
}

proc port_count {args} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        incr count
        break
      }
    }
  }
  return $count
}

# Length of edge that holds a number of pins on every other track of some layers. Four pitches more cover the
# tracks that the ends of the span cut off.
proc packed_length {count layer_names} {
  set density 0.0
  set widest 0.0
  foreach layer_name $layer_names {
    set pitch [microns [[[ord::get_db_tech] findLayer $layer_name] getPitch]]
    set density [expr {$density + 1.0 / (2 * $pitch)}]
    set widest [expr {max($widest, $pitch)}]
  }
  expr {$count / $density + 4 * $widest}
}

# M7 STRAPS
# M7 straps {pitch offset spacing} for pdngen. The pitch is stretched from its target so that a VDD and VSS
# pair lands over each end of xp_vport, outside the middle third that the north link takes.
proc m7_strap_grid {} {
  set side [microns [[[ord::get_db_block] getDieArea] dx]]
  lassign [box_microns [[lindex [partition_insts xp_vport] 0] getBBox]] x0 y0 x1 y1
  set pair [expr {2 * $::m7_strap_width + $::m7_strap_spacing}]
  set first [expr {$x0 + $::m7_end_margin}]
  set last [expr {$x1 - $::m7_end_margin - $pair}]
  if {$first + $pair > $side / 3 || $last < 2 * $side / 3} {
    error "M7 straps: no room for a pair at each end of xp_vport outside the middle third"
  }
  set count [expr {max(1, round(($last - $first) / $::m7_strap_pitch))}]
  set pitch [expr {round(($last - $first) / $count * 1000) / 1000.0}]
  list $pitch [expr {fmod($first, $pitch)}] $::m7_strap_spacing
}

# M7 SPINES
# Sign-off's drop analysis draws each partition's current at the middle of its M6 supply pins, where the tile's
# pairs stood 8 to 10 um away, so that the pins' own metal carried the whole current (37 of 47.6 mV in release
# 1.1). Over the centre line of each xp_port four straps alternate VDD, VSS, VDD, VSS, m7_spine_spacing apart and
# centred on that middle, so that each rail has a strap half a step from it on one side and one and a half steps
# on the other. With a VDD strap right over the middle between two VSS straps, VSS pins carried their current a
# whole step through M6 and read 2.9 mV more than VDD. Partitions in one column share their spine. Each strap is
# {net centre}, in microns.
proc m7_spine_straps {} {
  set half [expr {($::m7_strap_width + $::m7_spine_spacing) / 2}]
  set straps {}
  foreach inst [partition_insts xp_port] {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set centre [expr {round(($x0 + $x1) / 2 * 1000) / 1000.0}]
    foreach net_name {VDD VSS VDD VSS} offset {-3 -1 1 3} {
      lappend straps [list $net_name [expr {round(($centre + $offset * $half) * 1000) / 1000.0}]]
    }
  }
  lsort -unique -real -index 1 $straps
}

# NORTH STRIP FEEDS
# The north strip's rows lie over xp_vport's north edge, where the tile grid has M6 but no M7 between the pairs
# at xp_vport's ends, so that its rails carried the strip's current some 45 um to either end (7.1% of drop in
# release 1.1). Short M7 feeds join the strip's M6 pair to the M8 mesh. They stand on terminal columns, which the
# north link's columns keep clear of: on every strip_feed_step-th pair of columns, VDD on the west column and VSS
# on the east one. Each feed is {net x}, in microns.
proc strip_feeds {} {
  lassign [bond_window] x0 y0 x1 y1 pitch
  set columns [expr {round(($x1 - $x0) / $pitch)}]
  set feeds {}
  for {set column 0} {$column + 1 < $columns} {incr column $::strip_feed_step} {
    lappend feeds [list VDD [expr {$x0 + ($column + 0.5) * $pitch}]] [list VSS [expr {$x0 + ($column + 1.5) * $pitch}]]
  }
  return $feeds
}

# The tile's M7 pairs as {centre centre}, and those that the spines replace: the pair nearest each spine is left
# out, so that the M7 tracks over the partitions that the cluster buses' pins take are as many as before the spines.
proc m7_tile_pairs {{which kept}} {
  lassign [m7_strap_grid] pitch offset spacing
  set side [microns [[[ord::get_db_block] getDieArea] dx]]
  set pairs {}
  for {set x [expr {$offset + $::m7_strap_width / 2}]} {$x < $side} {set x [expr {$x + $pitch}]} {
    lappend pairs [list $x [expr {$x + $::m7_strap_width + $spacing}]]
  }
  set dropped {}
  foreach strap [m7_spine_straps] {
    lassign $strap net_name centre
    if {$net_name ne "VDD"} continue
    set best {}
    foreach pair $pairs {
      set distance [expr {abs(([lindex $pair 0] + [lindex $pair 1]) / 2 - $centre)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $pair]
      }
    }
    lappend dropped [lindex $best 1]
  }
  if {$which eq "dropped"} {
    return $dropped
  }
  lmap pair $pairs {
    if {$pair in $dropped} continue
    set pair
  }
}

# Centre lines of the M7 straps in microns, the spines' included
proc m7_strap_centres {} {
  set centres [concat {*}[m7_tile_pairs]]
  foreach strap [m7_spine_straps] {
    lappend centres [lindex $strap 1]
  }
  lsort -real $centres
}

# LOOPS THROUGH THE TOP
# The allocator loop (winner to grant) and the crossbar (granted entry to output register), from and to the
# partitions' pins, at SS
proc report_tile_paths {file_name} {
  set requests {}
  set grants {}
  set leaving {}
  set entering {}
  foreach inst [macros] {
    set name [$inst getName]
    lappend requests {*}[get_pins $name/sa_req_*]
    lappend grants {*}[get_pins $name/sa_grant]
    lappend leaving {*}[get_pins $name/xb_out_flit*]
    lappend entering {*}[get_pins $name/xb_in_*]
  }
  report_checks -path_delay max -from $requests -to $grants -group_path_count 10 -format end > $file_name
  report_checks -path_delay max -from $requests -to $grants -fields {fanout cap slew} >> $file_name
  report_checks -path_delay max -from $leaving -to $entering -group_path_count 10 -format end >> $file_name
  report_checks -path_delay max -from $leaving -to $entering -fields {fanout cap slew} >> $file_name
}

# HOLD REPAIR
# Hold is repaired in both modes of the constraints, so that the chains' shift paths are covered too. The cluster
# inputs run unbuffered from their pins over a partition, but may take hold buffers at their registers in the arm.
proc repair_tile_hold {} {
  set shift_sdc [string map {_func.sdc _shift.sdc} $::env(SDC)]
  set cluster_inputs [get_nets {clu_req_in* clu_rdata_in*}]
  unset_dont_touch $cluster_inputs
  repair_timing -hold
  read_sdc $shift_sdc
  repair_timing -hold
  read_sdc $::env(SDC)
  set_dont_touch $cluster_inputs
}

# PIN CHECKS
# Group of an edge pin, or nothing for a bond terminal
proc pin_group {name} {
  foreach {pattern group} {
    {^[nesw]_} link
    {^loc_rx_} "local receive"
    {^loc_tx_} "local transmit"
    {^(clk|rst_n|scan_)} controls
    {^(pclk|presetn|apb_|wrp_)} "APB and wrapper"
    {^clu_} cluster
  } {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  return ""
}

# Edge pins of two groups whose centres stand closer than the clearance, whatever their layers
proc pin_group_faults {clearance} {
  set block [ord::get_db_block]
  lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
  set edges [dict create]
  foreach bterm [$block getBTerms] {
    set group [pin_group [$bterm getName]]
    if {$group eq ""} continue
    foreach pin [$bterm getBPins] {
      lassign [box_microns [$pin getBBox]] x0 y0 x1 y1
      set edge [expr {$y1 >= $die_y1 ? "north" : $y0 <= $die_y0 ? "south" : $x0 <= $die_x0 ? "west" : "east"}]
      set centre [expr {$edge in {north south} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
      dict lappend edges $edge [list $centre $group [$bterm getName]]
    }
  }
  set faults {}
  dict for {edge pins} $edges {
    set previous {}
    foreach pin [lsort -real -index 0 $pins] {
      lassign $pin centre group name
      lassign $previous previous_centre previous_group previous_name
      if {$previous ne "" && $group ne $previous_group && $centre - $previous_centre < $clearance - 0.0005} {
        lappend faults [format "%s (%s) and %s (%s) stand %.3f um apart on the %s edge" $previous_name \
          $previous_group $name $group [expr {$centre - $previous_centre}] $edge]
      }
      set previous $pin
    }
  }
  return $faults
}

# Bond terminals that miss their pin: each must overlap the M6 bond pin of xp_vport on its net, and a V6 via on
# an M7 track must fit there, its cut inside both shapes, its M6 enclosure in the pin and its M7 one in the
# terminal.
proc bond_terminal_faults {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set via [$tech findVia VIA67]
  lassign [[$block findTrackGrid [$tech findLayer M7]] getGridPatternX 0] track_origin track_count track_step
  set faults {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match z_* $name]} continue
    set boxes [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]]
    if {[llength $boxes] != 1} {
      lappend faults "$name: [llength $boxes] terminal shapes"
      continue
    }
    set terminal [lindex $boxes 0]
    set pins [lmap iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne "xp_vport"} continue
      $iterm getBBox
    }]
    if {[llength $pins] != 1} {
      lappend faults "$name: [llength $pins] bond pins on its net"
      continue
    }
    set pin [lindex $pins 0]
    set shapes [dict create M6 $pin M7 $terminal]
    set low [expr {max([$pin xMin], [$terminal xMin])}]
    set high [expr {min([$pin xMax], [$terminal xMax])}]
    if {$low >= $high || max([$pin yMin], [$terminal yMin]) >= min([$pin yMax], [$terminal yMax])} {
      lappend faults "$name: the terminal misses its bond pin"
      continue
    }
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set fits 0
    set x [expr {$track_origin + int(ceil(double($low - $track_origin) / $track_step)) * $track_step}]
    for {} {$x <= $high && !$fits} {incr x $track_step} {
      set fits 1
      foreach box [$via getBoxes] {
        set layer_name [[$box getTechLayer] getName]
        set inside [expr {$layer_name eq "V6" ? [dict values $shapes] : [list [dict get $shapes $layer_name]]}]
        foreach shape $inside {
          if {$x + [$box xMin] < [$shape xMin] || $x + [$box xMax] > [$shape xMax] ||
              $y + [$box yMin] < [$shape yMin] || $y + [$box yMax] > [$shape yMax]} {
            set fits 0
          }
        }
      }
    }
    if {!$fits} {
      lappend faults [format "%s: no V6 via on an M7 track fits the terminal and its pin at y = %.3f um" $name \
        [microns $y]]
    }
  }
  return $faults
}

