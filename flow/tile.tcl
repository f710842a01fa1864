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

# Bond window {x0 y0 x1 y1 pitch}: the pins' extent grown by half a pitch, the pitch being the step between columns
proc bond_window {} {
  set xs [lsort -real -unique [lmap pin [bond_pins] {lindex $pin 2}]]
  set ys [lsort -real -unique [lmap pin [bond_pins] {lindex $pin 3}]]
  set pitch [expr {[lindex $xs 1] - [lindex $xs 0]}]
  list [expr {[lindex $xs 0] - $pitch / 2}] [expr {[lindex $ys 0] - $pitch / 2}] \
       [expr {[lindex $xs end] + $pitch / 2}] [expr {[lindex $ys end] + $pitch / 2}] $pitch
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

# Centre lines of the M7 straps in microns
proc m7_strap_centres {} {
  lassign [m7_strap_grid] pitch offset spacing
  set side [microns [[[ord::get_db_block] getDieArea] dx]]
  set centres {}
  for {set x [expr {$offset + $::m7_strap_width / 2}]} {$x < $side} {set x [expr {$x + $pitch}]} {
    lappend centres $x [expr {$x + $::m7_strap_width + $spacing}]
  }
  return $centres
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
