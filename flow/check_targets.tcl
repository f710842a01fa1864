source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] tile.tcl]

set database $env(DATABASE)
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
puts "targets of $level on $database"

# TARGETS
# Utilization is judged on the placed design, before the router's repair and fill. The outline goals are judged
# by sign-off from each level's limits, so they are not repeated here.
set utilization_targets {xp_port 54.0 xp_vport 52.0}
set utilization_tolerance 1.0
set channel_limit 12.0
set slvt_limit 32.0
set bond_terminals 654
set bond_sites 26
set bond_grid 2.4
set bond_width 0.416
set tile_placements {n {west north R0} e {east north MY} s {east south R180} w {west south MX}}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc logic_cell {master} {
  expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# UTILIZATION
# Cells, taps and macros over the core, as the sign-off figure counts them. A database with routes is past the
# placement.
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[logic_cell $master]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set utilization [expr {100.0 * $cell_area / ([microns [$core dx]] * [microns [$core dy]])}]
set placed 1
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set placed 0
    break
  }
}
if {[dict exists $utilization_targets $level]} {
  set target [dict get $utilization_targets $level]
  puts [format "utilization: %.1f%%, target %.0f%% +-%.0f on the placed design%s" $utilization $target \
    $utilization_tolerance [expr {$placed ? "" : " (not judged here)"}]]
  if {$placed && abs($utilization - $target) > $utilization_tolerance} {
    fail [format "utilization %.1f%% is off the target of %.0f%% by more than %.0f points" $utilization $target \
      $utilization_tolerance]
  }
} else {
  puts [format "utilization: %.1f%% (no target)" $utilization]
}

# SLVT SHARE
if {$cells == 0} {
  fail "no standard cells"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "SLVT: %d of %d cells, %.1f%% (at most %.0f%%)" $slvt $cells $share $slvt_limit]
  if {$share > $slvt_limit} {
    fail [format "SLVT share %.1f%% is over %.0f%%" $share $slvt_limit]
  }
}

# PLAIN CHANNELS
# Each side of a macro faces the nearest macro or the core edge. A gap without standard cells in it is a plain
# channel, which may be at most the limit wide. Gaps with cells in them are open core.
set cell_boxes {}
foreach inst [$block getInsts] {
  if {[logic_cell [$inst getMaster]]} {
    lappend cell_boxes [box_microns [$inst getBBox]]
  }
}
proc cells_in {x0 y0 x1 y1} {
  set count 0
  foreach box $::cell_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
      incr count
    }
  }
  return $count
}
lassign [box_microns $core] core_x0 core_y0 core_x1 core_y1
set macro_boxes {}
foreach inst [macros] {
  lappend macro_boxes [$inst getName] [box_microns [$inst getBBox]]
}
set widest 0.0
set channels 0
dict for {name box} $macro_boxes {
  lassign $box x0 y0 x1 y1
  # Each side: the edge coordinate, the core edge beyond it, and the span along it
  foreach {side edge limit low high} [list east $x1 $core_x1 $y0 $y1 west $x0 $core_x0 $y0 $y1 \
                                           north $y1 $core_y1 $x0 $x1 south $y0 $core_y0 $x0 $x1] {
    set vertical [expr {$side in {east west}}]
    set outward [expr {$side in {east north} ? 1 : -1}]
    set facing $limit
    set facing_low $low
    set facing_high $high
    set facing_name "the core edge"
    dict for {other other_box} $macro_boxes {
      if {$other eq $name} continue
      lassign $other_box ox0 oy0 ox1 oy1
      set other_low [expr {$vertical ? $oy0 : $ox0}]
      set other_high [expr {$vertical ? $oy1 : $ox1}]
      if {$other_low >= $high || $other_high <= $low} continue
      set near [expr {$outward > 0 ? ($vertical ? $ox0 : $oy0) : ($vertical ? $ox1 : $oy1)}]
      if {($near - $edge) * $outward < 0 || ($near - $facing) * $outward >= 0} continue
      set facing $near
      set facing_low [expr {max($low, $other_low)}]
      set facing_high [expr {min($high, $other_high)}]
      set facing_name $other
    }
    set width [expr {abs($facing - $edge)}]
    if {$width < 0.001} continue
    set a [expr {min($edge, $facing)}]
    set b [expr {max($edge, $facing)}]
    set inside [expr {$vertical ? [cells_in $a $facing_low $b $facing_high] :
      [cells_in $facing_low $a $facing_high $b]}]
    if {$inside > 0} continue
    incr channels
    set widest [expr {max($widest, $width)}]
    if {$width > $channel_limit + 0.001} {
      fail [format "plain channel of %.2f um between %s (%s side) and %s" $width $name $side $facing_name]
    }
  }
}
puts [format "plain channels: %d, widest %.2f um (at most %.0f um)" $channels $widest $channel_limit]

# TILE
if {$level eq "xp_top"} {
  set side [microns [$die dx]]
  set centre_x [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2}]

  # PARTITION PLACEMENTS
  # Each planar port in its quadrant and orientation, known by the link in its instance name. Its pins lie on the
  # edge that faces the horizontal arm, and the bits of each bus rise toward the vertical arm.
  set placed_links {}
  foreach inst [partition_insts xp_port] {
    if {![regexp {^u_port_([nesw])$} [$inst getName] -> prefix]} {
      fail "xp_port instance [$inst getName] serves no planar link"
      continue
    }
    lappend placed_links $prefix
    lassign [dict get $tile_placements $prefix] east_west north_south orientation
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set found_east_west [expr {$x0 + $x1 > $side ? "east" : "west"}]
    set found_north_south [expr {$y0 + $y1 > $side ? "north" : "south"}]
    puts [format "%s (%s link): %s, %s %s quadrant" [$inst getName] $prefix [$inst getOrient] $found_north_south \
      $found_east_west]
    if {[$inst getOrient] ne $orientation} {
      fail "[$inst getName] is placed [$inst getOrient], not $orientation"
    }
    if {$found_east_west ne $east_west || $found_north_south ne $north_south} {
      fail "[$inst getName] is in the $found_north_south $found_east_west quadrant, not $north_south $east_west"
    }
    set pin_edge [expr {$north_south eq "north" ? $y0 : $y1}]
    set buses [dict create]
    set off_edge 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      lassign [box_microns [$iterm getBBox]] px0 py0 px1 py1
      if {abs(($north_south eq "north" ? $py0 : $py1) - $pin_edge) > 0.001} {
        incr off_edge
      }
      if {[regexp {^(.*)\[(\d+)\]$} [[$iterm getMTerm] getName] -> bus bit]} {
        dict lappend buses $bus [list $bit [expr {abs(($px0 + $px1) / 2 - $centre_x)}]]
      }
    }
    if {$off_edge} {
      fail "[$inst getName]: $off_edge pins are not on the edge that faces the horizontal arm"
    } else {
      puts "[$inst getName]: every signal pin on the edge that faces the horizontal arm"
    }
    dict for {bus bits} $buses {
      set distances [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
      if {$distances ne [lsort -real -decreasing $distances]} {
        fail "[$inst getName]: bus $bus does not rise toward the vertical arm"
      }
    }
  }
  if {[lsort $placed_links] ne [lsort [dict keys $tile_placements]]} {
    fail "planar ports found for links [lsort $placed_links], not n e s w"
  }
  foreach inst [macros] {
    if {[$inst getOrient] ni {R0 MY R180 MX}} {
      fail "[$inst getName] is rotated ([$inst getOrient])"
    }
  }

  # TILE PINS
  # Each planar link in the middle third of its own edge, its pins at the places of its partner link's on the
  # opposite edge, the local port on the south edge and APB on the west edge
  set edge_of {n north e east s south w west loc south apb west}
  set positions [dict create]
  set misplaced [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(n|e|s|w|loc|apb)_} $name -> prefix]} continue
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      fail "pin $name is not placed"
      continue
    }
    lassign [box_microns [lindex [[lindex $pins 0] getBoxes] 0]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    dict set positions $name [list $x $y]
    set edge [dict get $edge_of $prefix]
    set along [expr {$edge in {north south} ? $x : $y}]
    set on_edge [dict get [list north [expr {abs($y1 - $side) < 0.001}] south [expr {abs($y0) < 0.001}] \
      east [expr {abs($x1 - $side) < 0.001}] west [expr {abs($x0) < 0.001}]] $edge]
    if {!$on_edge || ($prefix in {n e s w} && ($along < $side / 3 || $along > 2 * $side / 3))} {
      dict incr misplaced $prefix
    }
  }
  set off_edges [tcl::mathop::+ 0 {*}[dict values $misplaced]]
  puts "tile pins: [dict size $positions] link, local and APB pins, $off_edges off their edges"
  dict for {prefix count} $misplaced {
    fail "$count pins of ${prefix}_* are not on the [dict get $edge_of $prefix] edge[expr {$prefix in {n e s w} ? \
      "'s middle third" : ""}]"
  }
  foreach {first second index} {n s 0 w e 1} {
    set apart 0
    dict for {name position} $positions {
      if {![string match ${first}_* $name]} continue
      set partner [string map [list ${first}_rx_ ${second}_tx_ ${first}_tx_ ${second}_rx_] $name]
      if {![dict exists $positions $partner] ||
          abs([lindex $position $index] - [lindex [dict get $positions $partner] $index]) > 0.001} {
        incr apart
      }
    }
    if {$apart} {
      fail "$apart pins of ${first}_* are not at the places of their ${second}_* partners"
    }
  }

  # BOND TERMINALS
  # The window's sites lie on the bond grid, its columns half a pitch either side of the tile's north-south centre
  # line and its rows on one pitch. A site holds one M7 terminal of M7's table width: a bond port over its xp_vport
  # pin, with z_tx_* at the mirror site of its z_rx_* partner, or a supply terminal whose mirror site holds the
  # same supply.
  set tolerance 0.001
  set half_sites [expr {$bond_sites / 2}]
  set width_table [odb::dbStringProperty_find [$tech findLayer M7] LEF58_WIDTHTABLE]
  if {$width_table eq "NULL" || [lsearch -exact -real [lrange [$width_table getValue] 1 end-1] $bond_width] < 0} {
    fail "M7's width table does not hold $bond_width um"
  }

  # Nearest site {column row dx dy} of a centre, columns counted out from the centre line (west negative), or an
  # empty list outside the window
  proc nearest_site {x y} {
    global centre_x bond_grid bond_sites half_sites row_origin
    set offset [expr {abs($x - $centre_x) - $bond_grid / 2}]
    set column [expr {round($offset / $bond_grid)}]
    set row [expr {round(($y - $row_origin) / $bond_grid)}]
    if {$column < 0 || $column >= $half_sites || $row < 0 || $row >= $bond_sites} {
      return {}
    }
    list [expr {$x < $centre_x ? -$column - 1 : $column + 1}] $row \
      [expr {abs($offset - $column * $bond_grid)}] [expr {abs($y - $row_origin - $row * $bond_grid)}]
  }

  # Terminals {name {x y box}} of the bond ports, and of the supplies on M7
  set terminals [dict create]
  set wrong_shape {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match z_* $name]} continue
    set boxes [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]]
    if {[llength $boxes] != 1} {
      lappend wrong_shape $name
      continue
    }
    set box [lindex $boxes 0]
    lassign [box_microns $box] x0 y0 x1 y1
    if {[[$box getTechLayer] getName] ne "M7" || abs($x1 - $x0 - $bond_width) > $tolerance ||
        abs($y1 - $y0 - $bond_width) > $tolerance} {
      lappend wrong_shape $name
    }
    dict set terminals $name [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $box]
  }
  set supplies {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M7"} continue
        lassign [box_microns $box] x0 y0 x1 y1
        lappend supplies [list [[$bterm getNet] getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
          [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      }
    }
  }
  set count [dict size $terminals]
  puts "bond terminals: $count (expected $bond_terminals)"
  if {$count != $bond_terminals} {
    fail "$count bond terminals, not $bond_terminals"
  }
  if {[llength $wrong_shape]} {
    fail "[llength $wrong_shape] bond terminals are not single M7 squares of $bond_width um\
 ([join [lrange $wrong_shape 0 2] ", "])"
  }

  if {$count} {
    # The rows' origin is the commonest row place, so that one stray terminal does not move the rest.
    set phases [dict create]
    dict for {name terminal} $terminals {
      set y [lindex $terminal 1]
      dict incr phases [format %.3f [expr {$y - floor($y / $bond_grid) * $bond_grid}]]
    }
    set phase [lindex [lsort -stride 2 -index 1 -integer -decreasing $phases] 0]
    set lowest [tcl::mathfunc::min {*}[lmap terminal [dict values $terminals] {lindex $terminal 1}]]
    set row_origin [expr {$phase + round(($lowest - $phase) / $bond_grid) * $bond_grid}]

    # GRID
    set sites [dict create]
    set off_grid {}
    set outside {}
    set worst_x 0.0
    set worst_y 0.0
    dict for {name terminal} $terminals {
      lassign $terminal x y
      set site [nearest_site $x $y]
      if {![llength $site]} {
        lappend outside $name
        continue
      }
      lassign $site column row dx dy
      set worst_x [expr {max($worst_x, $dx)}]
      set worst_y [expr {max($worst_y, $dy)}]
      if {max($dx, $dy) > $tolerance} {
        lappend off_grid $name
      }
      if {[dict exists $sites [list $column $row]]} {
        fail "$name is nearest the site of [dict get $sites [list $column $row]]"
      }
      dict set sites [list $column $row] $name
    }
    puts [format "bond grid: columns at x = %.3f +- (%.1f + %.1f k) um, off by up to %.3f um; rows on a %.1f um\
 pitch, off by up to %.3f um" $centre_x [expr {$bond_grid / 2}] $bond_grid $worst_x $bond_grid $worst_y]
    if {[llength $outside]} {
      fail "[llength $outside] bond terminals are outside the $bond_sites x $bond_sites window\
 ([join [lrange $outside 0 2] ", "])"
    }
    if {[llength $off_grid]} {
      fail [format "%d bond terminals are more than %.3f um off their sites (%s)" [llength $off_grid] $tolerance \
        [join [lrange $off_grid 0 2] ", "]]
    }

    # MIRROR
    set unmirrored 0
    set worst_offset 0.0
    dict for {name terminal} $terminals {
      if {![string match z_rx_* $name]} continue
      set partner [string map {z_rx_ z_tx_} $name]
      if {![dict exists $terminals $partner]} {
        incr unmirrored
        continue
      }
      lassign $terminal x y
      lassign [dict get $terminals $partner] partner_x partner_y
      set offset [expr {max(abs($x + $partner_x - 2 * $centre_x) / 2, abs($y - $partner_y))}]
      set worst_offset [expr {max($worst_offset, $offset)}]
      if {$offset > $tolerance} {
        incr unmirrored
      }
    }
    puts [format "bond mirror: transmit terminals at most %.3f um from the mirror place of their receive partners" \
      $worst_offset]
    if {$unmirrored} {
      fail [format "%d z_rx_* terminals have no z_tx_* partner within %.3f um of their mirror place about\
 x = %.3f um (up to %.3f um off)" $unmirrored $tolerance $centre_x $worst_offset]
    }

    # VIA ROOM
    # A V6 cut centred on an M7 track must fit inside both the terminal and the M6 pin under it.
    set cut {}
    foreach via [$tech getVias] {
      if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} continue
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
          set cut [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
        }
      }
      if {[llength $cut]} break
    }
    set tracks {}
    foreach grid [$block getTrackGrids] {
      if {[[$grid getTechLayer] getName] eq "M7"} {
        set tracks [$grid getGridX]
      }
    }
    if {![llength $cut] || ![llength $tracks]} {
      fail "no M6 to M7 via or no M7 tracks to judge the bond vias by"
    } else {
      lassign $cut cut_width cut_height
      set no_room {}
      dict for {name terminal} $terminals {
        set box [lindex $terminal 2]
        set pins [lmap iterm [[[$block findBTerm $name] getNet] getITerms] {
          expr {[[[$iterm getInst] getMaster] getName] eq "xp_vport" ? $iterm : [continue]}
        }]
        set room 0
        foreach iterm $pins {
          set layers [concat {*}[lmap mpin [[$iterm getMTerm] getMPins] {
            lmap geometry [$mpin getGeometry] {[$geometry getTechLayer] getName}
          }]]
          if {[lsort -unique $layers] ne "M6"} continue
          set pin [$iterm getBBox]
          set x0 [expr {max([$box xMin], [$pin xMin]) + $cut_width / 2}]
          set x1 [expr {min([$box xMax], [$pin xMax]) - $cut_width / 2}]
          set height [expr {min([$box yMax], [$pin yMax]) - max([$box yMin], [$pin yMin])}]
          if {$height < $cut_height} continue
          foreach track $tracks {
            if {$track >= $x0 && $track <= $x1} {
              set room 1
              break
            }
          }
        }
        if {!$room} {
          lappend no_room $name
        }
      }
      puts "bond vias: [expr {$count - [llength $no_room]}] of $count terminals have room for a V6 cut on an M7 track\
 inside their xp_vport pin"
      if {[llength $no_room]} {
        fail "[llength $no_room] bond terminals have no room for a V6 cut on an M7 track inside both the terminal\
 and an M6 pin of xp_vport on their net ([join [lrange $no_room 0 2] ", "])"
      }
    }

    # SUPPLY TERMINALS
    set free_sites {}
    for {set row 0} {$row < $bond_sites} {incr row} {
      for {set column 1} {$column <= $half_sites} {incr column} {
        foreach site [list [list -$column $row] [list $column $row]] {
          if {![dict exists $sites $site]} {
            lappend free_sites $site
          }
        }
      }
    }
    set supply_sites [dict create]
    set stray 0
    foreach supply $supplies {
      lassign $supply net x y width height
      set site [nearest_site $x $y]
      if {![llength $site]} continue
      lassign $site column row dx dy
      set key [list $column $row]
      if {max($dx, $dy) > $tolerance || [dict exists $sites $key] || [dict exists $supply_sites $key] ||
          abs($width - $bond_width) > $tolerance || abs($height - $bond_width) > $tolerance} {
        incr stray
        continue
      }
      dict set supply_sites $key $net
    }
    set empty 0
    set unpaired 0
    foreach site $free_sites {
      if {![dict exists $supply_sites $site]} {
        incr empty
        continue
      }
      set mirror [list [expr {-[lindex $site 0]}] [lindex $site 1]]
      if {![dict exists $supply_sites $mirror] || [dict get $supply_sites $mirror] ne [dict get $supply_sites $site]} {
        incr unpaired
      }
    }
    set nets [lmap {site net} $supply_sites {set net}]
    puts "supply terminals: [llength $free_sites] free sites, [dict size $supply_sites] hold an M7 supply terminal\
 ([llength [lsearch -all $nets VDD]] VDD, [llength [lsearch -all $nets VSS]] VSS), $unpaired without the same supply\
 at the mirror site"
    if {[llength $free_sites] != $bond_sites * $bond_sites - $bond_terminals} {
      fail "[llength $free_sites] free sites in the bond window, not [expr {$bond_sites * $bond_sites - $bond_terminals}]"
    }
    if {$empty} {
      fail "$empty free sites of the bond window hold no supply terminal of $bond_width um on M7"
    }
    if {$unpaired} {
      fail "$unpaired supply terminals do not have the same supply at their mirror site"
    }
    if {$stray} {
      fail "$stray M7 supply shapes in the bond window are not terminals on free sites"
    }
  }
}

# VERDICT
if {[llength $failures]} {
  error "targets of $level: [llength $failures] failures"
}
puts "targets of $level: pass"
