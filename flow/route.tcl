source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage cts
# The kit's barred cells stay out of every repair. Scan flops are barred only from synthesis, so they may be sized.
set_dont_use [lsearch -all -inline -not $env(DONT_USE) SDF*]
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5
set shift_sdc [string map {_func.sdc _shift.sdc} $env(SDC)]
file mkdir [file join $results reports]

# GLOBAL ROUTE
set congestion_report [file join $results reports route.congestion.rpt]
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
estimate_parasitics -global_routing
set overflow 0
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {violation type} $line]} {
      incr overflow
    }
  }
  close $channel
}
set global_setup [worst_slack -max -corner ss]
set global_hold [worst_slack -min -corner ff]
puts [format "global route: %d congested gcells, setup at ss %.1f ps, hold at ff %.1f ps" \
  $overflow $global_setup $global_hold]
report_checks -corner ss -path_delay max -group_path_count 20 -format end > [file join $results reports route.global.txt]

# Detailed routing is not started on an overfull route, which it would only spread into DRC violations.
if {$overflow > 0} {
  error "global route: $overflow congested gcells, see $congestion_report"
}

# REPAIR ON GLOBAL ROUTES
# The tree stage's hold buffers were placed on estimates, and later sizing left some of them on input paths that
# no longer need them but miss setup by their delay. They are taken out, and hold is repaired afresh on the routes.
global_route -start_incremental
set hold_buffers [get_cells -quiet hold*]
if {[llength $hold_buffers]} {
  puts "removing [llength $hold_buffers] hold buffers"
  remove_buffers $hold_buffers
}
# A hold margin just under zero keeps the repair from padding ends that already meet hold, which cost the input
# ports 30 ps of setup. The room that extraction needs comes instead from 3 ps more hold uncertainty than the
# constraints give, set for the repair alone.
set hold_margin -0.1
set hold_uncertainty 13
repair_design
# Under the functional constraints scan_en is held low, so its nets are constant and repair_design passes them by,
# while sign-off times their slew. A level that asks for it repairs them once more with scan_en left open.
if {[info exists scan_enable_repair] && $scan_enable_repair} {
  set ::scan_free 1
  read_sdc $env(SDC)
  repair_design
  unset ::scan_free
  read_sdc $env(SDC)
}
repair_timing -setup
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]
repair_timing -hold -hold_margin $hold_margin
read_sdc $shift_sdc
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]
repair_timing -hold -hold_margin $hold_margin
read_sdc $env(SDC)
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
puts [format "after repair: setup at ss %.1f ps, hold at ff %.1f ps" \
  [worst_slack -max -corner ss] [worst_slack -min -corner ff]]

# ANTENNAS
# The kit's LEF has no antenna rules, so this is a check that finds nothing unless they are added.
set antenna_violations [check_antennas -report_file [file join $results reports route.antenna.rpt]]

# BOND PIN METAL
# The router reaches a bond pin with a short stub, which alone is under the M6 minimum area wherever the pin shape
# does not count as metal. Each bond pin gets a wire on its net before detailed routing, so that the router keeps
# its end-of-line and corner spacing to other nets. The wire stops half its width short of each end of the pin,
# because sign-off's checker extends a special wire by half its width at both ends. At full length it reached
# 16 nm past the pin, into the end-of-line keep-out of the next net on the track.
if {[info exists bond_layer]} {
  set layer [[ord::get_db_tech] findLayer $bond_layer]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          set inset [expr {[$box getDY] / 2}]
          set wire [odb::dbSWire_create [$bterm getNet] ROUTED]
          odb::dbSBox_create $wire $layer [expr {[$box xMin] + $inset}] [$box yMin] [expr {[$box xMax] - $inset}] \
            [$box yMax] NONE
        }
      }
    }
  }
}

# DETAILED ROUTE
set drc_report [file join $results reports route.drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
set drc_count 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {violation type} $line]} {
      incr drc_count
    }
  }
  close $channel
}

# FILL
# Every gap in the rows is filled, with the filler of each flavour's implant. Taps stay where they are.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# STAGE DATABASE
# The DEF and database are written before extraction, which drops the router's patches. The final files are the
# ECO stage's alone: when a change here left the route as it was, the ECO stage was not run again, and final files
# written here had replaced its layout.
write_stage route

# FIGURES
extract_parasitics -for_timing -ext_model_file $env(KIT)/rcx_patterns.rules
set stage route
source [file join [file dirname [info script]] figures.tcl]
set report [open [file join $results reports route.txt] a]
foreach line [list \
    [format "global route: %d congested gcells, setup at ss %.1f ps, hold at ff %.1f ps" \
      $overflow $global_setup $global_hold] \
    "antenna violations: $antenna_violations" \
    "router violations: $drc_count"] {
  puts $line
  puts $report $line
}
close $report
