source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] tile.tcl]

set ::clock_tree_built 1
read_tile_corners
read_db [file join $results tile_cts.odb]
read_sdc $env(SDC)
tile_limits
source $env(KIT)/setRC.tcl
# The kit's barred cells stay out of every repair. Scan flops are barred only from synthesis, so they may be sized.
set_dont_use [lsearch -all -inline -not $env(DONT_USE) SDF*]
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
# Settings of the layout tool that OpenROAD has no command for
source $env(TILE_SETTINGS)
file mkdir [file join $results reports]

# GLOBAL ROUTE
set congestion_report [file join $results reports tile_route.congestion.rpt]
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
estimate_parasitics -global_routing
# A bond terminal sits on the M7 track nearest its pin, and where that crosses a gcell edge the router counts an
# M6 step over xp_vport, which the detailed router makes as the one via within the overlap. Those are counted
# apart.
set overflow 0
set bond_overflow 0
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {srcs: (.*)} $line -> sources]} {
      if {[regexp {^(net:z_\S+\s*)+$} $sources]} {
        incr bond_overflow
      } else {
        incr overflow
      }
    }
  }
  close $channel
}
set global_setup [worst_slack -max -corner ss]
set global_tns [total_negative_slack -max -corner ss]
set global_hold [worst_slack -min -corner ff]
puts [format "global route: %d congested gcells and %d on bond nets, setup at ss %.1f ps (tns %.1f ps), hold at ff %.1f ps" \
  $overflow $bond_overflow $global_setup $global_tns $global_hold]
report_checks -corner ss -path_delay max -group_path_count 30 -format end > [file join $results reports tile_route.global.txt]
report_checks -corner ss -path_delay max -group_path_count 5 -fields {fanout cap slew} >> \
  [file join $results reports tile_route.global.txt]

# Detailed routing is not started on an overfull route, which it would only spread into DRC violations. One or
# two gcells at the west end of the north channel stay full whatever the rounds: a pin there jogs towards an M7
# column over u_port_n, where the channel has no horizontal track. Those few are left to the detailed router.
set overflow_allowed 2
if {$overflow > $overflow_allowed} {
  error "global route: $overflow congested gcells, see $congestion_report"
}

# REPAIR ON GLOBAL ROUTES
# The router's parasitics replace the placement estimates that the tree stage repaired against. Hold goes first:
# a setup repair that leaves hold worse is taken back whole, and it did so here while hold still failed.
global_route -start_incremental
repair_design
repair_tile_hold
repair_timing -setup
repair_tile_hold
detailed_placement
global_route -end_incremental
# The incremental route leaves the repair's new cells on crowded edges; a whole route spreads them again.
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
estimate_parasitics -global_routing
set repaired_setup [worst_slack -max -corner ss]
set repaired_tns [total_negative_slack -max -corner ss]
set repaired_hold [worst_slack -min -corner ff]
puts [format "after repair: setup at ss %.1f ps (tns %.1f ps), hold at ff %.1f ps" \
  $repaired_setup $repaired_tns $repaired_hold]
report_tile_paths [file join $results reports tile_route.loops.txt]

# LINK RUNS
# The link runs keep the straight guides that their length limits gave the global route, and the limits are
# dropped for the detailed router. Nets that never give way could not settle among themselves: 1,636 markers
# between link nets stayed after seven rounds.
set link_run_limits [dict create]
foreach inst [$block getInsts] {
  if {![string match link_repeater_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      dict set link_run_limits [string map {[ \\[ ] \\]} [[$iterm getNet] getName]] 0
    }
  }
}
source $env(LINK_ROUTING)

# DETAILED ROUTE
# Signals stay on M2 to M7, and M8 and M9 carry only the supply mesh. The router's result depends on its thread
# count, so that is fixed here: with 3 threads this route converged to 3 markers and the bond terminals' 654.
set drc_report [file join $results reports tile_route.drc.rpt]
set_thread_count 3
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set_thread_count $env(THREADS)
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

# BOND TERMINAL METAL
# Each bond terminal gets a wire of its own outline on its net, so that the terminal is drawn metal and not only
# a pin shape.
set layer [[ord::get_db_tech] findLayer $bond_layer]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        set wire [odb::dbSWire_create [$bterm getNet] ROUTED]
        odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
}

# FILL
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# TERMINAL COLUMNS
# The placement's M7 obstructions along the bond terminal columns served the routers only.
set vport_box [[lindex [partition_insts xp_vport] 0] getBBox]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $bond_layer && [$box xMin] >= [$vport_box xMin] &&
      [$box xMax] <= [$vport_box xMax] && [$box yMin] >= [$vport_box yMin] && [$box yMax] <= [$vport_box yMax]} {
    odb::dbObstruction_destroy $obstruction
  }
}

# ROUTED DATABASE
# The DEF and database are written before extraction, which drops the router's patches. The final files are the
# ECO stage's alone, so that a route stage run again never leaves its layout under their names.
write_stage tile_route

# FIGURES
extract_parasitics -for_timing -ext_model_file $env(KIT)/rcx_patterns.rules
set stage tile_route
source [file join [file dirname [info script]] figures.tcl]
report_tile_paths [file join $results reports tile_route.loops.txt]
set report [open [file join $results reports tile_route.txt] a]
foreach line [list \
    [format "global route: %d congested gcells and %d on bond nets, setup at ss %.1f ps (tns %.1f ps), hold at ff %.1f ps" \
      $overflow $bond_overflow $global_setup $global_tns $global_hold] \
    [format "after repair on global routes: setup at ss %.1f ps (tns %.1f ps), hold at ff %.1f ps" \
      $repaired_setup $repaired_tns $repaired_hold] \
    "router violations: $drc_count"] {
  puts $line
  puts $report $line
}
close $report
