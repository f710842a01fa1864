read_db $env(IN)
set block [ord::get_db_block]
set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set layer [[ord::get_db_tech] findLayer M7]

# One VDD terminal east of the centre line turned into VSS, so its mirror pair joins VDD to VSS
set vss [$block findBTerm VSS]
foreach pin [[$block findBTerm VDD] getBPins] {
  set box [lindex [$pin getBoxes] 0]
  if {[$box getTechLayer] ne $layer || [$box xMin] < $centre} continue
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create $vss]
  odb::dbBox_create $pin $layer {*}$corners
  $pin setPlacementStatus FIRM
  puts "VDD terminal at ([lindex $corners 0], [lindex $corners 1]) now VSS"
  break
}

# z_rx_valid's terminal 0.5 um wide, the plan's first size, which M7's width table does not allow
set pin [lindex [[$block findBTerm z_rx_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$x0 - 42}] [expr {$y0 - 42}] [expr {$x1 + 42}] [expr {$y1 + 42}]

write_db $env(OUT)
