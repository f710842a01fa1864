read_db $env(IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set pitch [expr {round(2.4 * $micron)}]
set half_width [expr {round(0.208 * $micron)}]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]

proc place_terminal {bterm x y} {
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer [expr {$x - $::half_width}] [expr {$y - $::half_width}] \
    [expr {$x + $::half_width}] [expr {$y + $::half_width}]
}

proc centre_of {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Rows through the lowest receive terminal
set lowest ""
foreach bterm [$block getBTerms] {
  if {![string match z_rx_* [$bterm getName]]} continue
  set y [lindex [centre_of $bterm] 1]
  if {$lowest eq "" || $y < $lowest} {
    set lowest $y
  }
}

# Every receive terminal on its nearest site, and its transmit partner on the mirror site
set taken {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match z_rx_* $name]} continue
  lassign [centre_of $bterm] x y
  set column [expr {round((double($centre - $x) - $pitch / 2) / $pitch)}]
  set row [expr {round(double($y - $lowest) / $pitch)}]
  set site_x [expr {$centre - $pitch / 2 - $column * $pitch}]
  set site_y [expr {$lowest + $row * $pitch}]
  place_terminal $bterm $site_x $site_y
  place_terminal [$block findBTerm [string map {z_rx_ z_tx_} $name]] [expr {2 * $centre - $site_x}] $site_y
  lappend taken "$column $row"
}

# Supply terminals on the free sites, VDD and VSS in turn on the west half and mirrored on the east
set supplies [list [$block findBTerm VDD] [$block findBTerm VSS]]
set layer [[ord::get_db_tech] findLayer M7]
set index 0
for {set row 0} {$row < 26} {incr row} {
  for {set column 0} {$column < 13} {incr column} {
    if {"$column $row" in $taken} continue
    set bterm [lindex $supplies [expr {[incr index] % 2}]]
    set x [expr {$centre - $pitch / 2 - $column * $pitch}]
    set y [expr {$lowest + $row * $pitch}]
    foreach site_x [list $x [expr {2 * $centre - $x}]] {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [expr {$site_x - $half_width}] [expr {$y - $half_width}] \
        [expr {$site_x + $half_width}] [expr {$y + $half_width}]
      $pin setPlacementStatus FIRM
    }
  }
}
puts "supply terminals added: [expr {2 * $index}]"

write_db $env(OUT)
