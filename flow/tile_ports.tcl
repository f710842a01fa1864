# CELLS
# A strong buffer drives a run of about 100 um and the next buffer's input, a pin buffer a pin and the 10 fF
# outside. The budgets' Repeater stations section derives both.
set strong_buffer BUFx12f_ASAP7_75t_SL
set pin_buffer BUFx6f_ASAP7_75t_SL
set band_fill 0.3                        ;# share of a band's rows that its cells take

# PORTS
# Every switched signal port gets a buffer of the top's own, except the bond ports, which xp_vport buffers at its
# own level, and the clocks, whose trees start at their ports. scan_en's buffer is the root of its own tree. The scan
# ports of the top's own chains count although nothing meets them yet, since the stitch wires them after
# placement.
proc needs_port_buffer {bterm} {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(z_|clk$|pclk$)} $name]} {
    return 0
  }
  if {[regexp {^scan_(in|out)\[} $name]} {
    return 1
  }
  set net [$bterm getNet]
  expr {$net ne "NULL" && [llength [$net getITerms]] > 0}
}

# A buffer between a port and everything else on its net. For an input the cells move to the new inner net; for
# an output the port does, and the two nets then trade names, so that the port's net keeps the port's name: a
# netlist joins a net to the port of its name, and a port left on a net of another name shorted its buffer's
# output to its input (752 loops at sign-off). Trading names, not cells, keeps the nets' order in the database as
# it was in the routed run of this flow.
proc insert_port_buffer {bterm buffer inner} {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set port_name [$net getName]
    set inner_name [$inner getName]
    $net rename ${inner_name}_in
    $inner rename $port_name
  }
}

# A repeater on a net, which takes over the given loads of the net on a new net of its own
set repeaters 0
proc insert_repeater {net loads} {
  set block [ord::get_db_block]
  set index [incr ::repeaters]
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::strong_buffer] link_repeater_$index]
  set output [odb::dbNet_create $block link_net_$index]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $output
  return $repeater
}

proc port_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Edge of the die that a port lies on
proc port_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  lassign [port_point $bterm] x y
  set distances [list north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  lindex [lsort -integer -stride 2 -index 1 $distances] 0
}

# BUFFERS
# A buffer on every port that needs one. Inputs of the planar links, inputs that go into a partition and the
# cluster outputs, whose wire runs over u_port_n or u_port_w, get the strong buffer. Returns {port buffer ...}.
proc insert_port_buffers {} {
  set block [ord::get_db_block]
  set pairs {}
  set index 0
  foreach bterm [$block getBTerms] {
    if {![needs_port_buffer $bterm]} continue
    set name [$bterm getName]
    if {[$bterm getNet] eq "NULL"} {
      $bterm connect [odb::dbNet_create $block $name]
    }
    set strong 0
    if {[$bterm getIoType] eq "INPUT"} {
      set strong [regexp {^[nesw]_} $name]
      foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set strong 1
        }
      }
    } elseif {[string match clu_* $name]} {
      set strong 1
    }
    set master [[ord::get_db] findMaster [expr {$strong ? $::strong_buffer : $::pin_buffer}]]
    set buffer [odb::dbInst_create $block $master port_buffer_$index]
    insert_port_buffer $bterm $buffer [odb::dbNet_create $block port_net_$index]
    lappend pairs $bterm $buffer
    incr index
  }
  return $pairs
}

# LINK REPEATERS
# The north and south links get a station where they turn between the vertical run along the arm and the
# horizontal run to their partition's pins, a second one halfway along that run where it reaches a partition, and
# their outputs a third one beside those pins, so that the partition's own output buffer drives only a short wire. Returns
# {port {role repeater ...} ...} with the roles turn, middle and partition.
proc insert_link_repeaters {pairs prefix} {
  set stations {}
  foreach {bterm buffer} $pairs {
    if {![string match ${prefix}_* [$bterm getName]]} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set net [[$buffer findITerm Y] getNet]
      set loads [lmap iterm [$net getITerms] {
        if {$iterm eq [$buffer findITerm Y]} continue
        set iterm
      }]
      set turn [insert_repeater $net $loads]
      set partition_loads [lmap iterm $loads {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        set iterm
      }]
      if {![llength $partition_loads]} {
        dict set stations [$bterm getName] [list turn $turn]
        continue
      }
      set middle [insert_repeater [[$turn findITerm Y] getNet] $loads]
      dict set stations [$bterm getName] [list turn $turn middle $middle]
    } else {
      set input [$buffer findITerm A]
      set turn [insert_repeater [$input getNet] [list $input]]
      set input [$turn findITerm A]
      set middle [insert_repeater [$input getNet] [list $input]]
      set input [$middle findITerm A]
      set partition [insert_repeater [$input getNet] [list $input]]
      dict set stations [$bterm getName] [list turn $turn middle $middle partition $partition]
    }
  }
  return $stations
}

# COLUMNS OVER XP_VPORT
# M7 tracks that run clear down the whole of xp_vport and the centre below it: away from the bond terminal
# columns, the window's supply tracks beside them and the M7 straps. Returns the given number of them nearest to
# the tile's centre line, in rising x, in database units.
proc free_columns {count} {
  set layer [[ord::get_db_tech] findLayer $::bond_layer]
  set keepouts {}
  set half [dbu [expr {$::window_track_clearance + $::window_track_width / 2}]]
  incr half [$layer getPitch]
  foreach x [lsort -real -unique [lmap pin [bond_pins] {lindex $pin 2}]] {
    lappend keepouts [list [expr {[dbu $x] - $half}] [expr {[dbu $x] + $half}]]
  }
  set half [dbu [expr {$::m7_strap_width / 2 + $::strap_pin_clearance}]]
  foreach x [m7_strap_centres] {
    lappend keepouts [list [expr {[dbu $x] - $half}] [expr {[dbu $x] + $half}]]
  }
  set die [[ord::get_db_block] getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  lassign [[[ord::get_db_block] findTrackGrid $layer] getGridPatternX 0] origin tracks step
  set free {}
  for {set index 0} {$index < $tracks} {incr index} {
    set x [expr {$origin + $index * $step}]
    set clear 1
    foreach span $keepouts {
      if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free [list $x [expr {abs($x - $centre)}]]
    }
  }
  set nearest [lrange [lsort -integer -index 1 $free] 0 [expr {$count - 1}]]
  if {[llength $nearest] < $count} {
    error "[llength $nearest] clear M7 columns over xp_vport for $count runs"
  }
  lsort -integer [lmap column $nearest {lindex $column 0}]
}

# ROWS
# Free spans of every row level, as a dict of y to {x0 x1} in database units, with the placed cells (taps) taken
# out, and the spans that the rows themselves cover
proc init_row_spans {} {
  set block [ord::get_db_block]
  set ::row_spans [dict create]
  set ::row_orients [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set ::row_orients [$box yMin] [$row getOrient]
    set ::site_width [[$row getSite] getWidth]
    set ::row_height [$box dy]
  }
  dict for {y spans} $::row_spans {
    dict set ::row_spans $y [lsort -integer -index 0 $spans]
  }
  set ::free_spans $::row_spans
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    take_span [$box yMin] [$box xMin] [$box xMax]
  }
  # Rows under a hard blockage are taken too.
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    dict for {y spans} $::row_spans {
      if {$y >= [$box yMin] && $y + $::row_height <= [$box yMax]} {
        take_span $y [$box xMin] [$box xMax]
      }
    }
  }
}

proc take_span {y x0 x1} {
  if {![dict exists $::free_spans $y]} return
  set kept {}
  foreach span [dict get $::free_spans $y] {
    lassign $span a b
    if {$b <= $x0 || $a >= $x1} {
      lappend kept $span
      continue
    }
    if {$a < $x0} {
      lappend kept [list $a $x0]
    }
    if {$b > $x1} {
      lappend kept [list $x1 $b]
    }
  }
  dict set ::free_spans $y $kept
}

# Row levels next to a line y, going away from it: the first level beyond the line whose rows overlap x0 to x1,
# and the levels that follow it without a gap, until their free width between x0 and x1 reaches the need and they
# reach the given depth from the line
proc row_levels {line direction x0 x1 need {depth 0}} {
  set levels [lsort -integer [dict keys $::row_spans]]
  if {$direction eq "down"} {
    set levels [lreverse $levels]
  }
  set found {}
  set free 0
  foreach y $levels {
    if {$direction eq "down" ? $y + $::row_height > $line : $y < $line} continue
    set covered 0
    foreach span [dict get $::row_spans $y] {
      if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
        set covered 1
      }
    }
    if {!$covered || ([llength $found] && abs($y - [lindex $found end]) != $::row_height)} {
      if {[llength $found]} break
      continue
    }
    lappend found $y
    foreach span [dict get $::free_spans $y] {
      incr free [expr {max(0, min([lindex $span 1], $x1) - max([lindex $span 0], $x0))}]
    }
    if {$free >= $need && abs($y - [lindex $found 0]) + $::row_height >= $depth} break
  }
  return $found
}

# The free slot nearest to a point over the given levels, taken for a cell, as {x y}
proc take_slot {levels x y width} {
  set best {}
  foreach level [lsort -integer -command [list apply {{y a b} {expr {abs($a - $y) - abs($b - $y)}}} $y] $levels] {
    set rise [expr {abs($level - $y)}]
    if {[llength $best] && $rise >= [lindex $best 0]} break
    foreach span [dict get $::free_spans $level] {
      lassign $span a b
      if {$b - $a < $width} continue
      set slot [expr {min(max($x, $a), $b - $width)}]
      set slot [expr {$a + round(double($slot - $a) / $::site_width) * $::site_width}]
      if {$slot + $width > $b} {
        incr slot -$::site_width
      }
      set cost [expr {abs($slot - $x) + $rise}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $slot $level]
      }
    }
  }
  if {![llength $best]} {
    return {}
  }
  lassign $best cost slot level
  take_span $level $slot [expr {$slot + $width}]
  list $slot $level
}

proc place_fixed {inst x y} {
  $inst setOrient [dict get $::row_orients $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# BANDS
# Cells along a line, each with one of its pins {inst x pin} over the point x, so that the wire on that pin keeps
# its column: the band takes row levels until the cells would fill band_fill of their free width over the points'
# span, or the given depth in um, and the cells take the levels in turn in the order of their points, so that
# neighbours stand staggered. With a deep end (west or east) they step instead from the line at the other end to
# the far level at that end. Returns the largest distance from a point to its cell's pin, in um.
proc place_band {cells line direction {depth 0} {deep_end {}}} {
  set cells [lsort -integer -index 1 $cells]
  set x0 [lindex $cells 0 1]
  set x1 [lindex $cells end 1]
  set width 0
  foreach cell $cells {
    incr width [[[lindex $cell 0] getMaster] getWidth]
  }
  if {$x1 - $x0 < [dbu 1]} {
    set x1 [expr {$x0 + [dbu 1]}]
  }
  set levels [row_levels $line $direction $x0 $x1 [expr {$width / $::band_fill}] [dbu $depth]]
  if {![llength $levels]} {
    error "no rows beside the line at [microns $line] um for [llength $cells] cells"
  }
  set reach 0
  set turn 0
  foreach cell $cells {
    lassign $cell inst x pin
    set master [$inst getMaster]
    set box [[$master findMTerm $pin] getBBox]
    set offset [expr {([$box xMin] + [$box xMax]) / 2}]
    set step [expr {$turn % [llength $levels]}]
    if {$deep_end ne ""} {
      set step [expr {$turn * [llength $levels] / [llength $cells]}]
      if {$deep_end eq "west"} {
        set step [expr {[llength $levels] - 1 - $step}]
      }
    }
    set aim [lindex $levels $step]
    set slot [take_slot $levels [expr {$x - $offset}] $aim [$master getWidth]]
    if {![llength $slot]} {
      error "no room for [$inst getName] in [llength $levels] rows from [microns [lindex $levels 0]] um"
    }
    place_fixed $inst {*}$slot
    set reach [expr {max($reach, abs([lindex $slot 0] + $offset - $x) + abs([lindex $slot 1] - $line))}]
    incr turn
  }
  microns $reach
}

# Cells each at their own point {inst x y}, with the pin's centre over x, in the free slot of the rows round y
# nearest to the point. Returns the largest distance from a point to its cell, in um.
proc place_points {cells pin} {
  set reach 0
  foreach cell $cells {
    lassign $cell inst x y
    set master [$inst getMaster]
    set box [[$master findMTerm $pin] getBBox]
    set offset [expr {([$box xMin] + [$box xMax]) / 2}]
    set levels [lmap level [dict keys $::row_spans] {
      if {abs($level + $::row_height / 2 - $y) > 6 * $::row_height} continue
      set level
    }]
    set slot [take_slot $levels [expr {$x - $offset}] [expr {$y - $::row_height / 2}] [$master getWidth]]
    if {![llength $slot]} {
      error "no room for [$inst getName] near ([microns $x], [microns $y]) um"
    }
    place_fixed $inst {*}$slot
    set reach [expr {max($reach, abs([lindex $slot 0] + $offset - $x) + abs([lindex $slot 1] + $::row_height / 2 - $y))}]
  }
  microns $reach
}

# Cells of the ports on the west or east edge, each in the row of its pin or a neighbour, as near the edge as
# there is room
proc place_side {cells edge} {
  set die [[ord::get_db_block] getDieArea]
  set reach 0
  foreach cell [lsort -integer -index 2 $cells] {
    lassign $cell inst x y
    set width [[$inst getMaster] getWidth]
    set levels [lmap level [dict keys $::row_spans] {
      if {abs($level + $::row_height / 2 - $y) > 4 * $::row_height} continue
      set level
    }]
    set aim [expr {$edge eq "west" ? [$die xMin] : [$die xMax] - $width}]
    set slot [take_slot $levels $aim [expr {$y - $::row_height / 2}] $width]
    if {![llength $slot]} {
      error "no room for [$inst getName] beside its pin on the $edge edge"
    }
    place_fixed $inst {*}$slot
    set reach [expr {max($reach, abs([lindex $slot 0] - $aim) + abs([lindex $slot 1] - $y))}]
  }
  microns $reach
}

# TERMINAL COLUMNS
# M7 obstructions over xp_vport along each column of bond terminals, between the terminals and as wide as them,
# so that the global router sees the tracks that the terminals take from the detailed router. They stand two
# pitches off each terminal: one pitch broke the wide-metal spacing (0.072 um) on every terminal. Returns the
# obstructions.
proc block_terminal_columns {box layer} {
  set block [ord::get_db_block]
  set spacing [expr {2 * [$layer getPitch]}]
  set terminals {}
  foreach bterm [$block getBTerms] {
    if {![string match z_* [$bterm getName]]} continue
    foreach pin [$bterm getBPins] {
      set pin_box [$pin getBBox]
      lappend terminals [list [$pin_box xMin] [$pin_box yMin] [$pin_box yMax] [$pin_box xMax]]
    }
  }
  set columns {}
  set column {}
  foreach terminal [lsort -integer -index 0 $terminals] {
    if {[llength $column] && [lindex $terminal 0] > [lindex $column end 3]} {
      lappend columns $column
      set column {}
    }
    lappend column $terminal
  }
  lappend columns $column
  set obstructions {}
  foreach pins $columns {
    set x0 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]]
    set x1 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]]
    set low [$box yMin]
    foreach pin [lsort -integer -index 1 $pins] {
      set high [expr {[lindex $pin 1] - $spacing}]
      if {$high > $low} {
        lappend obstructions [odb::dbObstruction_create $block $layer $x0 $low $x1 $high]
      }
      set low [expr {[lindex $pin 2] + $spacing}]
    }
    if {[$box yMax] > $low} {
      lappend obstructions [odb::dbObstruction_create $block $layer $x0 $low $x1 [$box yMax]]
    }
  }
  return $obstructions
}

# CHAINS
# The stitch wires a scan port to its chain's end after placement, past the port's buffer. The input's chain moves
# to the buffer's output, and the output's chain end drives the buffer, whose old input net (a tie cell of the
# RTL) goes. The port's net keeps the port's name. A kept buffer cannot be rewired, so it is let go meanwhile.
proc reattach_port_buffers {pairs} {
  set block [ord::get_db_block]
  set moved 0
  foreach {bterm buffer} $pairs {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
      set inner [[$buffer findITerm Y] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $inner
        incr moved
      }
      continue
    }
    set output [[$buffer findITerm Y] getNet]
    if {$net eq $output} continue
    set kept [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
      set rest [$old getITerms]
      if {[llength $rest] == [llength [lmap iterm $rest {
            if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} continue
            set iterm}]]} {
        foreach iterm $rest {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
    $bterm disconnect
    $input connect $net
    $bterm connect $output
    set chain_name [$net getName]
    if {$chain_name eq [$bterm getName]} {
      $net rename ${chain_name}_chain
    }
    $output rename [$bterm getName]
    $buffer setDoNotTouch $kept
    incr moved
  }
  return $moved
}

# CHECK
# Every port that needs a buffer meets exactly one cell, a buffer of the top's own on its input (A) or output (Y)
# pin, fixed and kept from the repairs. Counts by edge are printed, and any port that fails stops the stage.
proc check_port_buffers {} {
  set block [ord::get_db_block]
  set counts [dict create north 0 south 0 west 0 east 0]
  set failures {}
  foreach bterm [$block getBTerms] {
    if {![needs_port_buffer $bterm]} continue
    set name [$bterm getName]
    set net [$bterm getNet]
    set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    if {[llength $iterms] != 1} {
      lappend failures "$name meets [llength $iterms] cell pins"
      continue
    }
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    set pin [expr {[$bterm getIoType] eq "INPUT" ? "A" : "Y"}]
    if {![string match BUF* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne $pin} {
      lappend failures "$name meets [$inst getName]/[[$iterm getMTerm] getName], not a buffer's $pin"
    } elseif {![$inst isDoNotTouch] || [$inst getPlacementStatus] ne "FIRM"} {
      lappend failures "$name: its buffer [$inst getName] is not fixed and kept"
    } else {
      dict incr counts [port_edge $bterm]
    }
  }
  puts "port buffers by edge: [join [lmap {edge count} $counts {string cat "$edge $count"}] {, }]"
  if {[llength $failures]} {
    error "[llength $failures] ports without a buffer of their own: [join [lrange $failures 0 9] {; }]"
  }
  return $counts
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}
