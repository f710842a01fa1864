source flow/common.tcl
source flow/tile.tcl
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

# scan_in[14] onto the south link's place of s_rx_flit[100], 0.128 um east of it
set link [lindex [[$block findBTerm s_rx_flit\[100\]] getBPins] 0]
set scan [lindex [[$block findBTerm scan_in\[14\]] getBPins] 0]
move_pin $block scan_in\[14\] [expr {[[$link getBBox] xMin] + $micron * 128 / 1000 - [[$scan getBBox] xMin]}]

# z_rx_flit[0] 0.5 um east, off its bond pin; z_tx_flit[0] 0.4 um east, where too little of the pin is left for a via
move_pin $block z_rx_flit\[0\] [expr {$micron / 2}]
move_pin $block z_tx_flit\[0\] [expr {$micron * 2 / 5}]

set faults [concat [pin_group_faults $pin_group_clearance] [bond_terminal_faults]]
foreach fault $faults {
  puts "pins: $fault"
}
if {[llength $faults]} {
  error "pins: [llength $faults] faults"
}
puts "pins: pass"
