read_db $env(IN)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# z_rx_vc[0] also reaches a buffer of the top
set bond_net [$block findNet {z_rx_vc[0]}]
foreach inst [$block getInsts] {
  if {[string match port_buffer_* [$inst getName]]} break
}
$inst setDoNotTouch 0
$bond_net setDoNotTouch 0
set input [$inst findITerm A]
[$input getNet] setDoNotTouch 0
$input disconnect
$input connect $bond_net
puts "z_rx_vc\[0\] now meets [$inst getName]/A"

# z_rx_valid has an M7 wire 2 um north from its terminal
set bond_net [$block findNet z_rx_valid]
set box [lindex [[lindex [[$block findBTerm z_rx_valid] getBPins] 0] getBoxes] 0]
set wire [odb::dbSWire_create $bond_net ROUTED]
odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [expr {[$box xMin] + 32}] \
  [expr {[$box yMax] + 2 * $micron}] STRIPE
puts "z_rx_valid now has an M7 wire to the north"

# z_rx_credit[1] has an M6 piece that starts on its bond pin and runs 0.2 um past the pin's east end
set bond_net [$block findNet {z_rx_credit[1]}]
set pin [[lindex [$bond_net getITerms] 0] getBBox]
set wire [odb::dbSWire_create $bond_net ROUTED]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M6] [expr {[$pin xMax] - 54}] [$pin yMin] \
  [expr {[$pin xMax] + $micron / 5}] [$pin yMax] STRIPE
puts "z_rx_credit\[1\] now has an M6 piece past its bond pin"

write_db $env(OUT)
