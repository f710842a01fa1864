source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow tile.tcl]
source [file join [file dirname [info script]] .. .. flow tile_ports.tcl]
read_db $env(IN)
set block [ord::get_db_block]

# e_rx_flit[0] meets u_port_e's pin beside its buffer
set net [[$block findBTerm {e_rx_flit[0]}] getNet]
set pin [[$block findInst u_port_e] findITerm {rx_flit[0]}]
$net setDoNotTouch 0
[$pin getNet] setDoNotTouch 0
$pin disconnect
$pin connect $net

# loc_tx_valid is driven straight by its buffer's input net, the buffer left dangling
set port [$block findBTerm loc_tx_valid]
set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
set input [[$buffer findITerm A] getNet]
[$port getNet] setDoNotTouch 0
$input setDoNotTouch 0
$port disconnect
$port connect $input

check_port_buffers
