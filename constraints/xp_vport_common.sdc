set bond_inputs {z_rx_valid z_rx_vc z_rx_flit z_tx_credit}
set bond_outputs {z_rx_credit z_tx_valid z_tx_vc z_tx_flit}
set link_outputs {}
set wrapper_selects {wrp_intest wrp_extest}
source [file join [file dirname [info script]] xp_partition.sdc]

# BOND
# The bond nets reach the terminals above through one via, so they keep the tile's own share in both modes.
set bond_budget [expr {0.50 * $clk_period}]
set_input_delay {*}$outside -max $bond_budget [get_ports $bond_inputs]
# Flat timing of the release layout read hold at FF 4.1 ps short at the bond inputs' capture cells, whose clock comes
# about 20 ps after the tile's mean arrival, while the partition alone met it. Their minimum is taken 10 ps before
# the tile's edge, so the partition keeps that margin.
set bond_hold_margin 10
set_input_delay {*}$outside -min [expr {-$bond_hold_margin}] [get_ports $bond_inputs]
set_output_delay {*}$outside -max $bond_budget [get_ports $bond_outputs]
set_output_delay {*}$outside -min 0 [get_ports $bond_outputs]

# CREDITS TO THE TOP
set_output_delay {*}$outside -max [port_budget 595] [get_ports tx_credit]
set_output_delay {*}$outside -min 0 [get_ports tx_credit]

# DIE WRAPPER
set wrapper_inputs {wrp_shift wrp_capture wrp_update wrp_intest wrp_extest wrp_si}
set_input_delay {*}$outside -max [port_budget 550] [get_ports $wrapper_inputs]
set_input_delay {*}$outside -min 0 [get_ports $wrapper_inputs]
set_output_delay {*}$outside -max [port_budget 615] [get_ports wrp_so]
set_output_delay {*}$outside -min 0 [get_ports wrp_so]
