source [file join [file dirname [info script]] common.tcl]

set database $env(DATABASE)
read_db $database
set block [ord::get_db_block]
set failures {}
puts "bond ports of $level on $database"

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# Faults by kind, each with a few of the ports that show it
set faults [dict create]
proc fault {kind port} {
  dict lappend ::faults $kind $port
}

proc report_faults {} {
  dict for {kind ports} $::faults {
    set examples [join [lrange $ports 0 2] ", "]
    fail "[llength $ports] bond ports: $kind ($examples[expr {[llength $ports] > 3 ? ", ..." : ""}])"
  }
}

proc inside {inner outer} {
  lassign $inner x0 y0 x1 y1
  lassign $outer ox0 oy0 ox1 oy1
  expr {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1}
}

proc rect {shape} {
  list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

set ports [lmap bterm [$block getBTerms] {
  expr {[string match z_* [$bterm getName]] ? $bterm : [continue]}
}]
set bond_ports 654
puts "bond ports: [llength $ports] (expected $bond_ports)"
if {[llength $ports] != $bond_ports} {
  fail "[llength $ports] z_* ports, not $bond_ports"
}
if {$level ni {xp_top xp_vport}} {
  fail "$level has no bond ports to judge"
}

# Longest extra wire on each layer, in microns
set extra_wires [dict create]
proc note_wire {name box} {
  lassign $box x0 y0 x1 y1
  set length [microns [expr {max($x1 - $x0, $y1 - $y0)}]]
  if {![dict exists $::extra_wires $name] || [dict get $::extra_wires $name] < $length} {
    dict set ::extra_wires $name $length
  }
}

# TILE
# Each z_* port is one net: its own terminal and one bond pin of xp_vport of the same name, joined by a single
# M6 to M7 via that stands inside both, with no metal outside the terminal and the pin. The terminal may also be
# drawn as a special wire of its own size.
if {$level eq "xp_top"} {
  set vias 0
  set pin_pieces 0
  foreach bterm $ports {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      fault "no net" $name
      continue
    }
    if {[llength [$net getBTerms]] != 1} {
      fault "more than one port on the net" $name
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      fault "not exactly one cell or partition pin on the net" $name
      continue
    }
    set iterm [lindex $iterms 0]
    if {[[[$iterm getInst] getMaster] getName] ne "xp_vport" || [[$iterm getMTerm] getName] ne $name} {
      fault "the net's pin is not the xp_vport bond pin of the same name" $name
      continue
    }

    set terminal_boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend terminal_boxes [rect $box]
      }
    }
    if {[llength $terminal_boxes] != 1} {
      fault "not one terminal shape" $name
      continue
    }
    set terminal [lindex $terminal_boxes 0]
    set pin_layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend pin_layers [[$geometry getTechLayer] getName]
      }
    }
    if {[lsort -unique $pin_layers] ne "M6"} {
      fault "the bond pin is not on M6 alone" $name
    }
    if {[llength $pin_layers] != 1} {
      fault "the bond pin is not one rectangle" $name
    }
    # The router lands the via on the pin with a short M6 piece that lies wholly on the pin's own metal. Such a
    # piece reaches nothing beyond the pin, so it counts as the pin's metal; any M6 outside the pin is a wire.
    set pin_box [rect [$iterm getBBox]]

    # Wires of the net
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      fault "not routed" $name
      continue
    }
    set bond_vias {}
    set others 0
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
          lappend bond_vias [list $via [rect $shape]]
          continue
        }
      }
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M6" && [inside [rect $shape] $pin_box]} {
        incr pin_pieces
        note_wire pin [rect $shape]
        continue
      }
      incr others
      note_wire [expr {[$shape isVia] ? "vias" : [[$shape getTechLayer] getName]}] [rect $shape]
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [inside [rect $box] $pin_box]} {
          incr pin_pieces
          note_wire pin [rect $box]
          continue
        }
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" || ![inside [rect $box] $terminal]} {
          incr others
          note_wire [expr {[$box isVia] ? "vias" : [[$box getTechLayer] getName]}] [rect $box]
        }
      }
    }
    if {$others} {
      fault "wire beside the one via" $name
    }
    if {[llength $bond_vias] != 1} {
      fault "[llength $bond_vias] M6 to M7 vias, not one" $name
      continue
    }
    incr vias

    # The via's cut inside the terminal and the bond pin
    lassign [lindex $bond_vias 0] via extent
    lassign $extent vx0 vy0 vx1 vy1
    set x [expr {($vx0 + $vx1) / 2}]
    set y [expr {($vy0 + $vy1) / 2}]
    set cut {}
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getType] eq "CUT"} {
        set cut [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
          [expr {$y + [$box yMax]}]]
      }
    }
    set on_pin 0
    if {[llength $cut] && [inside $cut $terminal] && [inside $cut $pin_box]} {
      set on_pin 1
    }
    if {!$on_pin} {
      fault "the via's cut is not inside both the terminal and the bond pin" $name
    }
  }
  puts "bond ports joined by one via: $vias"
  puts "M6 pieces of the router wholly on a bond pin: $pin_pieces"
  dict for {layer length} $extra_wires {
    if {$layer eq "pin"} {
      puts [format "M6 pieces on a bond pin: the longest %.3f um" $length]
    } else {
      puts [format "shapes beside the via on %s: the longest %.3f um" $layer $length]
    }
  }
}

# PARTITION
# Inside xp_vport each bond pin's net meets exactly one cell, the port buffer that the partition flow inserted
# (input* or output*): an input port the buffer's input, an output port its output. A hold buffer, a boundary
# cell of the die wrapper or any other gate on the net fails.
if {$level eq "xp_vport"} {
  set buffers [dict create]
  foreach bterm $ports {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      fault "no net" $name
      continue
    }
    if {[llength [$net getBTerms]] != 1} {
      fault "more than one port on the net" $name
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      fault "[llength $iterms] cell pins on the net, not one" $name
      continue
    }
    set iterm [lindex $iterms 0]
    set master [[$iterm getInst] getMaster]
    set signals [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getIoType] : [continue]}
    }]
    set buffer [expr {[regexp {^BUF} [$master getName]] && [lsort $signals] eq {INPUT OUTPUT}}]
    if {!$buffer} {
      fault "the pin meets a cell that is not a buffer" $name
      continue
    }
    if {![regexp {^(input|output)\d+$} [[$iterm getInst] getName]]} {
      fault "the pin meets [[$iterm getInst] getName], not its port buffer" $name
      continue
    }
    if {[$iterm getIoType] ne [$bterm getIoType]} {
      fault "the pin meets the buffer's [string tolower [$iterm getIoType]], not its\
 [string tolower [$bterm getIoType]]" $name
      continue
    }
    regsub {\d+$} [[$iterm getInst] getName] "" kind
    dict incr buffers "[string tolower [$bterm getIoType]]s, ${kind}* [$master getName]"
  }
  dict for {kind count} $buffers {
    puts "bond pins on one buffer: $count $kind"
  }
}

# VERDICT
report_faults
if {[llength $failures]} {
  error "bond ports of $level: [llength $failures] failures"
}
puts "bond ports of $level: pass"
