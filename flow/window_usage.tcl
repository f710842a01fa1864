source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] tile.tcl]

read_tile_stage tile_groute
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set layer [[ord::get_db_tech] findLayer $bond_layer]
lassign [bond_window] x0 y0 x1 y1 pitch

# GCELLS OF THE WINDOW
set columns {}
set x_edges [$grid getGridX]
for {set i 0} {$i < [llength $x_edges] - 1} {incr i} {
  set middle [microns [expr {([lindex $x_edges $i] + [lindex $x_edges [expr {$i + 1}]]) / 2}]]
  if {$middle > $x0 && $middle < $x1} {
    lappend columns $i
  }
}
set rows {}
set y_edges [$grid getGridY]
for {set j 0} {$j < [llength $y_edges] - 1} {incr j} {
  set middle [microns [expr {([lindex $y_edges $j] + [lindex $y_edges [expr {$j + 1}]]) / 2}]]
  if {$middle > $y0 && $middle < $y1} {
    lappend rows $j
  }
}
if {![llength $columns] || ![llength $rows]} {
  error "window usage: no gcell inside the bond window"
}

# USAGE BY GCELL ROW
# The router's capacity and usage of the bond layer in each gcell, summed across the window.
set report [open [file join $results reports tile_groute.window.txt] w]
set total_capacity 0
set total_usage 0
set full 0
set over 0
set worst_row {}
set map {}
foreach j [lreverse $rows] {
  set capacity 0
  set usage 0
  set line ""
  foreach i $columns {
    set cell_capacity [expr {int([$grid getCapacity $layer $i $j])}]
    set cell_usage [expr {int([$grid getUsage $layer $i $j])}]
    incr capacity $cell_capacity
    incr usage $cell_usage
    if {$cell_usage > $cell_capacity} {
      incr over
      append line "X"
    } elseif {$cell_capacity > 0 && $cell_usage == $cell_capacity} {
      incr full
      append line "#"
    } elseif {$cell_capacity == 0} {
      append line " "
    } else {
      append line [expr {min(9, int(10.0 * $cell_usage / $cell_capacity))}]
    }
  }
  incr total_capacity $capacity
  incr total_usage $usage
  set row_share [expr {$capacity ? double($usage) / $capacity : 0.0}]
  if {$worst_row eq "" || $row_share > [lindex $worst_row 1]} {
    set worst_row [list [microns [lindex $y_edges $j]] $row_share $usage $capacity]
  }
  lappend map $line
}

# FREE TRACKS
# Tracks of the bond layer that no terminal or supply wire blocks anywhere over the window, at the layer's spacing
# for wide and narrow shapes. A through route can only take these. Supply vias stand on the supply wires.
set blockers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend blockers [box_microns $box]
      }
    }
  }
}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      if {[$box getTechLayer] eq $layer} {
        lappend blockers [box_microns $box]
      }
    }
  }
}
set half_wire [expr {[microns [$layer getWidth]] / 2}]
set tracks 0
set free 0
foreach track [lsort -integer -unique [[$block findTrackGrid $layer] getGridX]] {
  set x [microns $track]
  if {$x < $x0 || $x > $x1} continue
  incr tracks
  set clear 1
  foreach box $blockers {
    lassign $box bx0 by0 bx1 by1
    if {$by1 < $y0 || $by0 > $y1} continue
    set spacing [expr {$bx1 - $bx0 > 0.033 && $by1 - $by0 > 0.033 ? 0.072 : [microns [$layer getSpacing]]}]
    if {$x > $bx0 - $spacing - $half_wire && $x < $bx1 + $spacing + $half_wire} {
      set clear 0
      break
    }
  }
  incr free $clear
}

# NETS THROUGH EACH ROW
# The router's usage counts the supply terminals and wires as used tracks. The nets whose guides on the bond layer
# cross a gcell row give the signal demand alone.
set crossing [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $layer} continue
    lassign [box_microns [$guide getBox]] gx0 gy0 gx1 gy1
    if {$gx1 <= $x0 || $gx0 >= $x1} continue
    foreach j $rows {
      set middle [microns [expr {([lindex $y_edges $j] + [lindex $y_edges [expr {$j + 1}]]) / 2}]]
      if {$middle > $gy0 && $middle < $gy1} {
        dict set crossing $j [$net getName] 1
      }
    }
  }
}
set most_nets 0
set fewest_nets {}
foreach j $rows {
  set count [expr {[dict exists $crossing $j] ? [dict size [dict get $crossing $j]] : 0}]
  set most_nets [expr {max($most_nets, $count)}]
  set fewest_nets [expr {$fewest_nets eq "" ? $count : min($fewest_nets, $count)}]
}

set lines [list \
  [format "%s over the bond window (%.3f %.3f to %.3f %.3f um), %d x %d gcells of %.2f um" [$layer getName] \
    $x0 $y0 $x1 $y1 [llength $columns] [llength $rows] [microns [expr {[lindex $x_edges 1] - [lindex $x_edges 0]}]]] \
  [format "  tracks used %d of %d (%.1f%%), %d gcells full, %d over" $total_usage $total_capacity \
    [expr {100.0 * $total_usage / $total_capacity}] $full $over] \
  [format "  fullest gcell row at %.2f um: %d of %d (%.1f%%)" [lindex $worst_row 0] [lindex $worst_row 2] \
    [lindex $worst_row 3] [expr {100.0 * [lindex $worst_row 1]}]] \
  [format "  %d of the %d tracks across the window are free over its whole height" $free $tracks] \
  [format "  signal nets on the bond layer through a gcell row: %d to %d, %.1f%% of the free tracks at most" \
    $fewest_nets $most_nets [expr {100.0 * $most_nets / max(1, $free)}]] \
  "  map, north up: tenths of capacity used, # full, X over, blank no capacity"]
foreach line $lines {
  puts $line
  puts $report $line
}
foreach line $map {
  puts $report "  |$line|"
}
close $report
