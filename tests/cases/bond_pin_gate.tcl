read_db $env(IN)
set block [ord::get_db_block]

proc buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# z_rx_valid also meets the first gate behind its buffers
set bond_net [$block findNet z_rx_valid]
set net $bond_net
while {1} {
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set gate $iterm
      break
    }
  }
  if {![buffer [$gate getInst]]} break
  set net [[output_of [$gate getInst]] getNet]
}
[$gate getInst] setDoNotTouch 0
$gate disconnect
$gate connect $bond_net
puts "z_rx_valid now meets [[$gate getInst] getName]/[[$gate getMTerm] getName]"

# z_rx_credit[0] is driven by the gate in front of its port buffer
set bond_net [$block findNet {z_rx_credit[0]}]
set port_buffer [[lindex [$bond_net getITerms] 0] getInst]
set driver [lindex [lmap iterm [[[$port_buffer findITerm A] getNet] getITerms] {
  expr {[$iterm isOutputSignal] ? $iterm : [continue]}
}] 0]
$port_buffer setDoNotTouch 0
[$driver getInst] setDoNotTouch 0
[output_of $port_buffer] disconnect
$driver disconnect
$driver connect $bond_net
puts "z_rx_credit\[0\] now driven by [[$driver getInst] getName]/[[$driver getMTerm] getName]"

write_db $env(OUT)
