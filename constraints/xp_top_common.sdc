# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000.0 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST MODE
if {$mode eq "shift"} {
  # Scan shift: flops take their scan inputs, the reset synchronizers are bypassed and the clock gates are open
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
  # The tester holds both resets inactive while it shifts.
  set_case_analysis 1 [get_ports {rst_n presetn}]
} else {
  # Functional mode: scan_mode is low
  set_case_analysis 0 [get_ports scan_mode]
  # The resets are free in functional mode, also after scan shift constraints were read in the same session.
  unset_case_analysis [get_ports {rst_n presetn}]
  if {[info exists ::scan_free] && $::scan_free} {
    # A layout flow may leave scan_en open, so that the shift paths get hold repair.
    unset_case_analysis [get_ports scan_en]
  } else {
    # Functional mode: scan_en is low
    set_case_analysis 0 [get_ports scan_en]
  }
}
# The die wrapper's test selects are held, since each would otherwise join an input budget to a bond output budget
# through one mux. Functional mode passes the bond nets, and scan shift times the paths through the update flops
# at the tester's clock.
set_case_analysis [expr {$mode eq "shift"}] [get_ports {wrp_intest wrp_extest}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT GROUPS
foreach link {n e s w z loc} {
  set link_inputs($link) [list ${link}_rx_valid ${link}_rx_vc ${link}_rx_flit ${link}_tx_credit]
  set link_outputs($link) [list ${link}_rx_credit ${link}_tx_valid ${link}_tx_vc ${link}_tx_flit]
}
set cluster_inputs {clu_req_in clu_rdata_in}
set cluster_outputs {clu_req_out clu_rdata_out}
set apb_inputs {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb apb_pprot}
set apb_outputs {apb_prdata apb_pready apb_pslverr}
# Chain 30 runs on pclk, every other chain on clk.
set apb_chain 30
set test_inputs {scan_en scan_mode wrp_shift wrp_capture wrp_update wrp_intest wrp_extest wrp_si}
set test_outputs {wrp_so}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend test_inputs scan_in\[$chain\]
  lappend test_outputs scan_out\[$chain\]
}

# DRIVERS AND LOADS
# Timing views are written with skip_driving_cells set, because the driver would count into every arc of the view.
if {![info exists ::skip_driving_cells] || !$::skip_driving_cells} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 10 [get_ports [concat $link_outputs(n) $link_outputs(e) $link_outputs(s) $link_outputs(w) $cluster_outputs]]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# LINKS
foreach {link portion} [list n $share(planar) e $share(planar) s $share(planar) w $share(planar) \
                            z $share(bond) loc $share(local)] {
  set link_budget [expr {$portion * $clk_period}]
  set_input_delay {*}$outside -max $link_budget [get_ports $link_inputs($link)]
  set_input_delay {*}$outside -min 0 [get_ports $link_inputs($link)]
  set_output_delay {*}$outside -max $link_budget [get_ports $link_outputs($link)]
  set_output_delay {*}$outside -min 0 [get_ports $link_outputs($link)]
}

# CLUSTER BUSES
set cluster_budget [expr {$share(cluster) * $clk_period}]
set_input_delay {*}$outside -max $cluster_budget [get_ports $cluster_inputs]
set_input_delay {*}$outside -min 0 [get_ports $cluster_inputs]
set_output_delay {*}$outside -max $cluster_budget [get_ports $cluster_outputs]
set_output_delay {*}$outside -min 0 [get_ports $cluster_outputs]

# SCAN AND DIE WRAPPER
set test_budget [expr {$share(test) * $clk_period}]
set_input_delay {*}$outside -max $test_budget [get_ports $test_inputs]
set_input_delay {*}$outside -min 0 [get_ports $test_inputs]
set_output_delay {*}$outside -max $test_budget [get_ports $test_outputs]
set_output_delay {*}$outside -min 0 [get_ports $test_outputs]
set apb_test_budget [expr {$share(test) * 10000.0}]
set_input_delay {*}$apb_outside -max $apb_test_budget [get_ports scan_in\[$apb_chain\]]
set_input_delay {*}$apb_outside -min 0 [get_ports scan_in\[$apb_chain\]]
set_output_delay {*}$apb_outside -max $apb_test_budget [get_ports scan_out\[$apb_chain\]]
set_output_delay {*}$apb_outside -min 0 [get_ports scan_out\[$apb_chain\]]

# APB
set apb_budget [expr {$share(apb) * 10000.0}]
set_input_delay {*}$apb_outside -max $apb_budget [get_ports $apb_inputs]
set_input_delay {*}$apb_outside -min 0 [get_ports $apb_inputs]
set_output_delay {*}$apb_outside -max $apb_budget [get_ports $apb_outputs]
set_output_delay {*}$apb_outside -min 0 [get_ports $apb_outputs]

# RESETS
if {$mode eq "func"} {
  # rst_n and presetn are asserted asynchronously and released through the reset synchronizers, so they have no
  # budget. Their paths, the assertion through each synchronizer's clear arc included, are bounded to one period
  # of their clock. The bound ignores the capture clock's latency, so the launch counts from the port's own edge
  # and not from the clock's mean arrival.
  set_input_delay -clock clk 0 [get_ports rst_n]
  set_input_delay -clock pclk 0 [get_ports presetn]
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
  set_max_delay -ignore_clock_latency -from [get_ports presetn] 10000.0
  # Hold on the asynchronous resets is not checked, but their bounds above stay.
  set_false_path -hold -from [get_ports {rst_n presetn}]
} else {
  set_input_delay {*}$outside -max $test_budget [get_ports rst_n]
  set_input_delay {*}$outside -min 0 [get_ports rst_n]
  set_input_delay {*}$apb_outside -max $apb_test_budget [get_ports presetn]
  set_input_delay {*}$apb_outside -min 0 [get_ports presetn]
}

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Every crossing goes through a two-flop synchronizer or is held data behind a
# synchronized strobe, so the data path is bounded to one clk period instead of timed between the two clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
# Hold between the asynchronous clocks is not checked, but the bounds above stay.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
