read_db $env(IN)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc move_pin {block name dx} {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer [expr {$x0 + $dx}] $y0 [expr {$x1 + $dx}] $y1
}

# u_port_e without its mirror: its pins still face the arm, but its buses rise away from the vertical arm
set port [$block findInst u_port_e]
$port setPlacementStatus PLACED
$port setOrient R0
$port setPlacementStatus LOCKED

# n_rx_valid 60 um west, out of the middle third of the north edge
move_pin $block n_rx_valid [expr {-60 * $micron}]

# z_tx_valid 0.1 um east, off its bond pin's mirror place and off the grid
move_pin $block z_tx_valid [expr {$micron / 10}]

write_db $env(OUT)
