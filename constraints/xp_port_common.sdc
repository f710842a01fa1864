set link_inputs {rx_valid rx_vc rx_flit}
set link_outputs {rx_credit tx_valid tx_vc tx_flit}
set wrapper_selects {}
source [file join [file dirname [info script]] xp_partition.sdc]

# LINK
set_input_delay {*}$outside -max [port_budget 720] [get_ports $link_inputs]
set_input_delay {*}$outside -min 0 [get_ports $link_inputs]
set_output_delay {*}$outside -max [port_budget 690] [get_ports $link_outputs]
set_output_delay {*}$outside -min 0 [get_ports $link_outputs]
