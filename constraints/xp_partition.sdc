# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# TEST MODE
if {$mode eq "shift"} {
  # Scan shift: every flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
} elseif {[info exists ::scan_free] && $::scan_free} {
  # A layout flow may leave scan_en open in functional mode, so that the shift paths get hold repair. This also
  # releases the value of scan shift constraints read earlier in the same session.
  unset_case_analysis [get_ports scan_en]
} else {
  # Functional mode: scan_en is low
  set_case_analysis 0 [get_ports scan_en]
}
if {[llength $wrapper_selects]} {
  # The die wrapper's test selects are held, since each would otherwise join an input budget to a bond output
  # budget through one mux. Functional mode passes the bond nets, and scan shift times the paths through the
  # update flops at the tester's clock.
  set_case_analysis [expr {$mode eq "shift"}] [get_ports $wrapper_selects]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register file macros have a typical view only, so their arcs carry 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
# Timing views are written with skip_driving_cells set, because the driver would count into every arc of the view.
if {![info exists ::skip_driving_cells] || !$::skip_driving_cells} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
if {[llength $link_outputs]} {
  set_load 10 [get_ports $link_outputs]
}

# Scan shift holds every port to 60% of its period: half outside the tile and a tenth for the top's wiring.
proc port_budget {func_ps} {
  if {$::mode eq "shift"} {
    return [expr {0.60 * $::clk_period}]
  }
  return $func_ps
}

# The crossbar data and the grant reach a register through one gate, so a
# minimum of 0 ps left no window between setup at SS and hold at FF. Their
# earliest arrival is a top register's clock to output (about 25 ps at FF),
# a gate of the crossbar or arbiter and the wire from the centre, taken as
# 45 ps in both modes, since it does not depend on the mode. Flat timing
# holds it at FF.
set top_floor 45

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# CROSSBAR
# The second budget moves 20 ps of the crossbar path from the sending partition to the receiving one: after the
# routed runs on the 45 ps floor the sending side kept 30 to 39 ps of its 443.8 ps and the receiving side missed
# by up to 16 ps (the budget record, section "Second budgets"). The top's share stays 321.2 ps.
set crossbar_inputs {xb_in_valid xb_in_vc}
set_input_delay {*}$outside -max [port_budget 450] [get_ports $crossbar_inputs]
set_input_delay {*}$outside -max [port_budget 745] [get_ports xb_in_flit]
set_input_delay {*}$outside -min $top_floor [get_ports [concat $crossbar_inputs xb_in_flit]]
set_output_delay {*}$outside -max [port_budget 440] [get_ports xb_out_flit]
set_output_delay {*}$outside -min 0 [get_ports xb_out_flit]

# ALLOCATOR
set requests {sa_req_valid sa_req_vc sa_req_port}
set_output_delay {*}$outside -max [port_budget 740] [get_ports $requests]
set_output_delay {*}$outside -min 0 [get_ports $requests]
set_input_delay {*}$outside -max [port_budget 775] [get_ports sa_grant]
set_input_delay {*}$outside -max [port_budget 280] [get_ports sa_credit_ok]
set_input_delay {*}$outside -min $top_floor [get_ports {sa_grant sa_credit_ok}]

# CONFIGURATION AND ERRORS
set configuration [get_ports cfg_*]
set_input_delay {*}$outside -max [port_budget 250] $configuration
set_input_delay {*}$outside -min 0 $configuration
set errors {err_parity err_illegal}
set_output_delay {*}$outside -max [port_budget 650] [get_ports $errors]
set_output_delay {*}$outside -min 0 [get_ports $errors]

# RESET
# rst_n comes from the top's reset synchronizer and is used synchronously.
set_input_delay {*}$outside -max [port_budget 450] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SCAN
set_input_delay {*}$outside -max [port_budget 655] [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max [port_budget 715] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
