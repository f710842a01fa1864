source [file join [file dirname [info script]] common.tcl]

set corner $env(CORNER)
file mkdir [file join $results reports]

# ONE CORNER
# The partitions come in as their own views of this corner. With several corners in one session, every view would
# get the slow clock-to-output.
foreach lib [concat $env(LIBS) $env(PART_VIEWS)] {
  read_liberty $lib
}
read_db [file join $results final.odb]

set ::clock_tree_built 1
set ::skip_driving_cells 1
read_sdc $env(SDC)
source $env(KIT)/setRC.tcl

# A short or an open only warns in this extraction, and the nets at it are timed on approximate parasitics.
extract_parasitics -for_timing -ext_model_file $env(KIT)/rcx_patterns.rules

# TIMING VIEW
write_timing_model -library_name xp_top_$corner [file join $results xp_top_$corner.lib]

# REPORT
set lines [list [format "%s: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]]

# ABSTRACT
# M1 to M9 are closed over the outline, and the signal pins and bond terminals stay as placed. The M8 and M9
# straps become supply pins, where the die joins the mesh from above and across the tile's edges.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set straps [dict create M8 0 M9 0]
  set strap_boxes {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [lindex [$net getBTerms] 0]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set layer [$wire getTechLayer]
        if {[$layer getName] ni {M8 M9}} continue
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        $pin setPlacementStatus FIRM
        dict incr straps [$layer getName]
        lappend strap_boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }

  # Openings over the bond terminals, each the terminal grown by the M8 spacing on every side. The via stack from
  # a terminal to the bond surface is drawn by die integration, so the mesh must leave this room clear. A supply
  # terminal's stack meets its own rail, whose M8 patch joins it, so it gets no opening.
  set spacing [[[ord::get_db_tech] findLayer M8] getSpacing]
  set openings {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M7"} continue
        if {[$box xMin] <= [$die xMin] || [$box yMin] <= [$die yMin] || [$box xMax] >= [$die xMax] ||
            [$box yMax] >= [$die yMax]} continue
        lappend openings [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
          [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
      }
    }
  }
  if {![llength $openings]} {
    error "tile abstract: no bond terminal inside the outline"
  }
  set covered 0
  foreach strap $strap_boxes {
    lassign $strap sx0 sy0 sx1 sy1
    foreach opening $openings {
      lassign $opening ox0 oy0 ox1 oy1
      if {$sx0 < $ox1 && $ox0 < $sx1 && $sy0 < $oy1 && $oy0 < $sy1} {
        incr covered
      }
    }
  }
  if {$covered} {
    error "tile abstract: M8 or M9 straps cover $covered bond terminal openings"
  }

  set lef [file join $results xp_top.lef]
  write_abstract_lef -bloat_occupied_layers $lef

  # The outline on M8 and M9, less the openings, as rectangles in bands between the openings' edges
  set edges [list [$die yMin] [$die yMax]]
  foreach opening $openings {
    lappend edges [lindex $opening 1] [lindex $opening 3]
  }
  set edges [lsort -integer -unique $edges]
  set rectangles ""
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set cuts {}
    foreach opening $openings {
      lassign $opening ox0 oy0 ox1 oy1
      if {$oy0 <= $bottom && $oy1 >= $top} {
        lappend cuts [list $ox0 $ox1]
      }
    }
    set x [$die xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut x0 x1
      if {$x0 > $x} {
        append rectangles [format "     RECT  %s %s %s %s ;\n" [microns $x] [microns $bottom] [microns $x0] [microns $top]]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} {
      append rectangles [format "     RECT  %s %s %s %s ;\n" [microns $x] [microns $bottom] [microns [$die xMax]] \
        [microns $top]]
    }
  }

  set channel [open $lef]
  set text [read $channel]
  close $channel
  foreach layer {M8 M9} {
    if {[regsub "\n    LAYER $layer ;\n     RECT \[^\n\]*;\n" $text "\n    LAYER $layer ;\n$rectangles" text] != 1} {
      error "tile abstract: no single obstruction on $layer to open"
    }
  }
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel

  lappend lines [format "abstract: %d M8 and %d M9 strap pins, %d openings over bond terminals, %.3f um spacing" \
    [dict get $straps M8] [dict get $straps M9] [llength $openings] [microns $spacing]]
}

set report [open [file join $results reports views_$corner.txt] w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
report_clock_skew >> [file join $results reports views_$corner.txt]
