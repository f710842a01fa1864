source [file join [file dirname [info script]] common.tcl]

read_db [file join $results place.odb]
set block [ord::get_db_block]
set die [$block getDieArea]
set failures {}

# EDGE PINS
# Every pin but the bond pins lies on the bottom edge, on a vertical layer. Bits of every bus rise from west to
# east, so that in each placement of the tile (R0, MY, R180, MX) they rise toward the vertical arm.
set bond_names {}
if {[info exists bond_receive]} {
  foreach bterm [$block getBTerms] {
    foreach bus [concat $bond_receive $bond_transmit] {
      if {[regexp "^$bus\(\\\[\\d+\\\]\)?\$" [$bterm getName]]} {
        lappend bond_names [$bterm getName]
      }
    }
  }
}
set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $bond_names || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMin] != [$die yMin] || $layer ni $pin_layers} {
    lappend failures "pin $name is on $layer at ([microns [$box xMin]], [microns [$box yMin]]), not on the bottom edge"
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $bit [$box xMin]]
  }
}
dict for {bus bits} $buses {
  set order [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
  if {$order ne [lsort -integer $order]} {
    lappend failures "bus $bus does not rise from west to east"
  }
}

# BOND PINS
# On the bond layer under a site of the window, each transmit bit at the mirror site of its receive bit, and
# clear of the supply straps
if {[info exists bond_receive]} {
  lassign [bond_window_origin] window_x window_y
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $bond_layer} {
          lappend straps $wire
        }
      }
    }
  }
  set centres {}
  foreach name $bond_names {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    dict set centres $name [list $x $y]
    set column [expr {($x - $window_x) / $bond_pitch - 0.5}]
    if {[[$box getTechLayer] getName] ne $bond_layer || abs($column - round($column)) > 0.01 ||
        round($column) < 0 || round($column) > $bond_sites - 1} {
      lappend failures "bond pin $name is not under a site of the window"
    }
    foreach strap $straps {
      if {[$box xMin] < [$strap xMax] && [$strap xMin] < [$box xMax] &&
          [$box yMin] < [$strap yMax] && [$strap yMin] < [$box yMax]} {
        lappend failures "bond pin $name touches a supply strap"
      }
    }
  }
  set axis [expr {[microns [$die xMin]] + [microns [$die xMax]]}]
  foreach receive $bond_receive transmit $bond_transmit {
    dict for {name centre} $centres {
      if {[string match "$receive*" $name]} {
        set partner [string map [list $receive $transmit] $name]
        if {![dict exists $centres $partner]} {
          lappend failures "bond pin $name has no partner $partner"
          continue
        }
        lassign $centre x y
        lassign [dict get $centres $partner] partner_x partner_y
        if {abs($x + $partner_x - $axis) > 0.002 || abs($y - $partner_y) > 0.002} {
          lappend failures "bond pins $name and $partner are not mirrored about the vertical centre line"
        }
      }
    }
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[i] through SI and QN of its flops, across buffers, to scan_out[i]. Every flop is
# a scan flop on scan_en and lies on exactly one chain of at most 1,000.
proc next_flop {net seen} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && ![dict exists $seen [$inst getName]]} {
        return $inst
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return NULL
}
proc reaches_port {net port} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
      return 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    lappend failures "flop [$inst getName] ($master) was not swapped"
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
    if {[[$inst findITerm SE] getNet] eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} {
      lappend failures "scan flop [$inst getName] has SE or SI open"
    }
  }
}
set seen [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {$net ne "NULL"} {
    set flop [next_flop $net $seen]
    if {$flop eq "NULL"} {
      break
    }
    dict set seen [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
    lappend failures "chain $chain does not end on scan_out\[$chain\]"
  }
  if {$length > 1000} {
    lappend failures "chain $chain holds $length flops"
  }
  puts "chain $chain: $length flops"
}
if {[dict size $seen] != $scan_flops} {
  lappend failures "[expr {$scan_flops - [dict size $seen]}] of $scan_flops scan flops are on no chain"
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "floorplan and scan checks: [llength $failures] failures"
}
puts "floorplan and scan checks: pass"
